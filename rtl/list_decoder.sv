// -----------------------------------------------------------------------------
// list_decoder.sv
// Neighbour-list decoder with four ID lanes
// -----------------------------------------------------------------------------

module list_decoder (
  input  logic         clk,
  input  logic         rst_n,

  // segment buffers
  input  logic [1:0]   stored,
  input  logic [17:0]  stored_windows,
  input  logic [9:0]   stored_last_bytes,
  input  logic [1:0]   stored_malformed,
  output logic         read_enable,
  output logic         read_buffer,
  output logic [7:0]   read_address,
  input  logic [127:0] read_data,
  output logic         release_enable,
  output logic         release_buffer,
  input  logic         ingress_idle,

  // decoded lane groups, lane k ID in [32k+31:32k]
  output logic         group_valid,
  output logic [3:0]   group_lane_valid,
  output logic [127:0] group_id,
  output logic [63:0]  group_mask,
  input  logic         group_ready,

  output logic         decode_error,
  output logic         decoder_idle
);

  localparam int RING_SLOTS   = 3;
  localparam int RING_BYTES   = 16 * RING_SLOTS;
  localparam int QUEUE_BYTES  = 40;
  localparam int APPEND_LIMIT = QUEUE_BYTES - 16;
  localparam int VIEW_BYTES   = 20;
  localparam int READ_BYTES   = VIEW_BYTES + 4;

  typedef enum logic [2:0] {
    FIELD_MASK,
    FIELD_INTERVAL_COUNT,
    FIELD_PAIR,
    FIELD_RESIDUAL_COUNT,
    FIELD_RESIDUAL
  } field_t;

  typedef enum logic [1:0] {
    KIND_NONE,
    KIND_START,
    KIND_LENGTH,
    KIND_RESIDUAL
  } kind_t;

  // After an error found at the base stage, the next token taken can belong
  // to the fifth segment on, when those between are one-token segments. Tags
  // must differ over that span, or the drop for the failed segment takes the
  // later one.
  typedef logic [2:0] tag_t;

  // Wide sums are written as a Sklansky carry tree, because synthesis builds
  // a ripple chain wherever its estimate still shows room, and the layout
  // then has none.
  function automatic logic [35:0] tree_sum(input logic [35:0] a, input logic [35:0] b);
    logic [35:0] carry_generate;
    logic [35:0] carry_propagate;
    carry_generate = a & b;
    carry_propagate = a ^ b;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < 36; i++) begin
        if (((i >> level) & 1) == 1) begin
          carry_generate[i] = carry_generate[i] |
                              (carry_propagate[i] & carry_generate[((i >> level) << level) - 1]);
          carry_propagate[i] = carry_propagate[i] & carry_propagate[((i >> level) << level) - 1];
        end
      end
    end
    return a ^ b ^ {carry_generate[34:0], 1'b0};
  endfunction

  // a + b + c - 1, through two carry-save rows, the second against all ones
  function automatic logic [35:0] tree_sum_less_one(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    logic [35:0] row_sum;
    logic [35:0] row_carry;
    row_sum = a ^ b ^ c;
    row_carry = {(a[34:0] & b[34:0]) | (a[34:0] & c[34:0]) | (b[34:0] & c[34:0]), 1'b0};
    return tree_sum(~(row_sum ^ row_carry), {row_sum[34:0] | row_carry[34:0], 1'b0});
  endfunction

  // ---------------------------------------------------------------------------
  // Window reader
  // ---------------------------------------------------------------------------
  logic        reader_active;
  logic        reader_buffer;
  logic [7:0]  reader_next;
  logic [8:0]  reader_windows;
  logic [4:0]  reader_last_bytes;
  logic        reader_malformed;
  logic        inflight;
  logic        inflight_last;
  logic        inflight_buffer;
  logic        reader_start;
  logic        reader_issue;
  logic        reader_empty;
  logic        issue_last;

  logic [1:0][127:0] window_data;
  logic [1:0][4:0]   window_bytes;
  logic [1:0]        window_last;
  logic [1:0]        window_malformed;
  logic              window_head;
  logic              window_tail;
  logic [1:0]        window_count;
  logic [1:0]        window_count_after;
  logic              window_push;
  logic              window_pop;
  logic [4:0]        push_bytes;

  assign window_count_after = window_count - {1'b0, window_pop};
  assign reader_start = ~reader_active & stored[reader_buffer];
  assign issue_last = ({1'b0, reader_next} == reader_windows - 9'd1);
  assign reader_issue = reader_active & (reader_windows != 9'd0) & ({1'b0, window_count_after} + {2'b00, inflight} < 3'd2);
  assign reader_empty = reader_active & (reader_windows == 9'd0) & ~inflight & (window_count < 2'd2);

  assign read_enable = reader_issue;
  assign read_buffer = reader_buffer;
  assign read_address = reader_next;
  assign release_enable = (inflight & inflight_last) | reader_empty;
  assign release_buffer = reader_empty ? reader_buffer : inflight_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
      reader_buffer <= 1'b0;
      inflight <= 1'b0;
    end
    else begin
      inflight <= reader_issue;
      if (reader_start) begin
        reader_active <= 1'b1;
      end
      else if ((reader_issue & issue_last) | reader_empty) begin
        reader_active <= 1'b0;
        reader_buffer <= ~reader_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reader_start) begin
      reader_next <= 8'd0;
      reader_windows <= reader_buffer ? stored_windows[17:9] : stored_windows[8:0];
      reader_last_bytes <= reader_buffer ? stored_last_bytes[9:5] : stored_last_bytes[4:0];
      reader_malformed <= stored_malformed[reader_buffer];
    end
    else if (reader_issue) begin
      reader_next <= reader_next + 8'd1;
    end
    if (reader_issue) begin
      inflight_last <= issue_last;
      inflight_buffer <= reader_buffer;
    end
  end

  // ---------------------------------------------------------------------------
  // Window FIFO
  // ---------------------------------------------------------------------------
  assign window_push = inflight | reader_empty;

  always_comb begin
    if (reader_empty) begin
      push_bytes = 5'd0;
    end
    else if (inflight_last) begin
      push_bytes = reader_last_bytes;
    end
    else begin
      push_bytes = 5'd16;
    end
  end

  always_ff @(posedge clk) begin
    if (window_push) begin
      window_data[window_tail] <= read_data;
      window_bytes[window_tail] <= push_bytes;
      window_last[window_tail] <= inflight_last | reader_empty;
      window_malformed[window_tail] <= reader_malformed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_head <= 1'b0;
      window_tail <= 1'b0;
      window_count <= 2'd0;
    end
    else begin
      window_head <= window_head ^ window_pop;
      window_tail <= window_tail ^ window_push;
      window_count <= window_count_after + {1'b0, window_push};
    end
  end

  // ---------------------------------------------------------------------------
  // Byte ring
  // ---------------------------------------------------------------------------
  // A window is written whole into the next 16-byte slot, and the tokenizer
  // reads a view rotated by the head pointer, so the bytes taken in a cycle
  // only move the pointer. The pointers return to zero at every segment end
  // and flush, which keeps the slots aligned to windows because only the last
  // window of a segment is short.
  logic [RING_SLOTS-1:0][127:0] ring;
  logic [1:0]                   ring_tail;
  logic [5:0]                   head;
  logic [5:0]                   fill;
  logic                         segment_end;
  logic                         segment_malformed;
  logic                         flushing;
  tag_t                         segment_tag;
  logic                         segment_closed;

  logic                         window_valid;
  logic [127:0]                 head_window;
  logic [4:0]                   head_bytes;
  logic                         head_last;
  logic                         head_malformed;
  logic                         append;
  logic [READ_BYTES-1:0][7:0]   view;
  logic [VIEW_BYTES:0]          view_valid;

  assign window_valid = (window_count != 2'd0);
  assign head_window = window_data[window_head];
  assign head_bytes = window_bytes[window_head];
  assign head_last = window_last[window_head];
  assign head_malformed = window_malformed[window_head];
  assign append = window_valid & ~flushing & ~segment_end & (fill <= 6'(APPEND_LIMIT));
  assign window_pop = window_valid & (flushing | (~segment_end & (fill <= 6'(APPEND_LIMIT))));

  // view rotator: whole slots first, then 8, 4, 2 and 1 bytes
  logic [2*RING_BYTES-1:0][7:0] ring_twice;
  logic [READ_BYTES+14:0][7:0]  by_slot;
  logic [READ_BYTES+6:0][7:0]   by_eight;
  logic [READ_BYTES+2:0][7:0]   by_four;
  logic [READ_BYTES:0][7:0]     by_two;

  assign ring_twice = {ring, ring};

  always_comb begin
    for (int i = 0; i < READ_BYTES + 15; i++) begin
      by_slot[i] = head[5] ? ring_twice[i+32] : (head[4] ? ring_twice[i+16] : ring_twice[i]);
    end
    for (int i = 0; i < READ_BYTES + 7; i++) begin
      by_eight[i] = head[3] ? by_slot[i+8] : by_slot[i];
    end
    for (int i = 0; i < READ_BYTES + 3; i++) begin
      by_four[i] = head[2] ? by_eight[i+4] : by_eight[i];
    end
    for (int i = 0; i < READ_BYTES + 1; i++) begin
      by_two[i] = head[1] ? by_four[i+2] : by_four[i];
    end
    for (int i = 0; i < READ_BYTES; i++) begin
      view[i] = head[0] ? by_two[i+1] : by_two[i];
    end
  end

  always_comb begin
    for (int i = 0; i <= VIEW_BYTES; i++) begin
      view_valid[i] = (6'(i) < fill);
    end
  end

  // The boundary search needs only bit 7 of each byte, and the header only
  // whether its count bytes are zero below bit 7 and their values. These are
  // rotated apart from the data, by copies of the head, so the select fan-out
  // of the wide data rotator stays off the loop.
  logic [5:0]                   head_stops;
  logic [5:0]                   head_counts;
  logic [2*RING_BYTES-1:0][1:0] key_twice;
  logic [VIEW_BYTES+15:0][1:0]  key_by_slot;
  logic [VIEW_BYTES+7:0][1:0]   key_by_eight;
  logic [VIEW_BYTES+3:0][1:0]   key_by_four;
  logic [VIEW_BYTES+1:0][1:0]   key_by_two;
  logic [VIEW_BYTES:0][1:0]     view_key;
  logic [VIEW_BYTES:0]          view_high;
  logic [1:0]                   counts_zero;
  logic [16:0][7:0]        counts_by_slot;
  logic [8:0][7:0]         counts_by_eight;
  logic [4:0][7:0]         counts_by_four;
  logic [2:0][7:0]         counts_by_two;
  logic [1:0][7:0]         view_counts;

  always_comb begin
    for (int b = 0; b < 2 * RING_BYTES; b++) begin
      key_twice[b] = {(ring_twice[b][6:0] == 7'd0), ring_twice[b][7]};
    end
    for (int i = 0; i < VIEW_BYTES + 16; i++) begin
      key_by_slot[i] = head_stops[5] ? key_twice[i+32] : (head_stops[4] ? key_twice[i+16] : key_twice[i]);
    end
    for (int i = 0; i < VIEW_BYTES + 8; i++) begin
      key_by_eight[i] = head_stops[3] ? key_by_slot[i+8] : key_by_slot[i];
    end
    for (int i = 0; i < VIEW_BYTES + 4; i++) begin
      key_by_four[i] = head_stops[2] ? key_by_eight[i+4] : key_by_eight[i];
    end
    for (int i = 0; i < VIEW_BYTES + 2; i++) begin
      key_by_two[i] = head_stops[1] ? key_by_four[i+2] : key_by_four[i];
    end
    for (int i = 0; i <= VIEW_BYTES; i++) begin
      view_key[i] = head_stops[0] ? key_by_two[i+1] : key_by_two[i];
      view_high[i] = view_key[i][0];
    end
    counts_zero = {view_key[9][1], view_key[8][1]};

    for (int i = 0; i < 17; i++) begin
      counts_by_slot[i] = head_counts[5] ? ring_twice[i+40] : (head_counts[4] ? ring_twice[i+24] : ring_twice[i+8]);
    end
    for (int i = 0; i < 9; i++) begin
      counts_by_eight[i] = head_counts[3] ? counts_by_slot[i+8] : counts_by_slot[i];
    end
    for (int i = 0; i < 5; i++) begin
      counts_by_four[i] = head_counts[2] ? counts_by_eight[i+4] : counts_by_eight[i];
    end
    for (int i = 0; i < 3; i++) begin
      counts_by_two[i] = head_counts[1] ? counts_by_four[i+2] : counts_by_four[i];
    end
    for (int i = 0; i < 2; i++) begin
      view_counts[i] = head_counts[0] ? counts_by_two[i+1] : counts_by_two[i];
    end
  end

  always_ff @(posedge clk) begin
    if (append) begin
      ring[ring_tail] <= head_window;
    end
  end

  // ---------------------------------------------------------------------------
  // Tokenizer state
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        zero;
    logic [12:0] clamped;
  } count_t;

  function automatic count_t count_decode(input logic [4:0][7:0] bytes);
    count_t      count;
    logic [34:0] raw;
    logic        more;
    more = 1'b1;
    for (int m = 0; m < 5; m++) begin
      raw[7*m +: 7] = bytes[m][6:0] & {7{more}};
      more = more & bytes[m][7];
    end
    count.zero = (raw == 35'd0);
    count.clamped = (raw[34:13] != 22'd0) ? 13'h1FFF : raw[12:0];
    return count;
  endfunction

  // a value above 32 bits: four continued bytes and a fifth above bit 3
  function automatic logic varint_overflow(input logic [4:0][7:0] bytes);
    return bytes[0][7] & bytes[1][7] & bytes[2][7] & bytes[3][7] & (bytes[4][6:4] != 3'd0);
  endfunction

  field_t          field;
  logic [13:0]     remain;
  logic            first_pair;
  logic            first_residual;
  logic            count_pending;
  logic            count_intervals;
  logic [4:0][7:0] count_bytes;

  // A count taken in the last step is decoded here, at the start of the next
  // one, so the varint decode stays out of the loop through the token chain.
  field_t          list_field;
  logic [13:0]     list_remain;
  logic            list_first_pair;
  logic            list_first_residual;
  count_t          pending_count;

  always_comb begin
    pending_count = count_decode(count_bytes);
    list_field = field;
    list_remain = remain;
    list_first_pair = first_pair;
    list_first_residual = first_residual;
    if (count_pending) begin
      list_first_pair = 1'b0;
      list_first_residual = 1'b0;
      if (count_intervals && pending_count.zero) begin
        list_field = FIELD_RESIDUAL_COUNT;
        list_remain = 14'd1;
      end
      else if (count_intervals) begin
        list_field = FIELD_PAIR;
        list_remain = {pending_count.clamped, 1'b1};
        list_first_pair = 1'b1;
      end
      else if (pending_count.zero) begin
        list_field = FIELD_MASK;
      end
      else begin
        list_field = FIELD_RESIDUAL;
        list_remain = {1'b0, pending_count.clamped};
        list_first_residual = 1'b1;
      end
    end
  end

  // tokenizer output register
  logic                 token_valid;
  tag_t                 token_tag;
  logic                 token_mask_valid;
  logic [63:0]          token_mask;
  logic                 token_error;
  logic [3:0][1:0]      token_kind;
  logic                 token_absolute;
  logic [3:0][4:0][7:0] token_bytes;
  logic                 token_taken;
  logic                 token_free;

  assign token_free = ~token_valid | token_taken;

  // ---------------------------------------------------------------------------
  // Token ends in the view
  // ---------------------------------------------------------------------------
  // A token is ready when a stop byte lies within five bytes of its start and
  // inside the view. token_end[i] marks where a token that starts at byte i
  // ends, one-hot over the next five bytes, and is zero when it is not ready.
  logic [VIEW_BYTES-1:0]      stop_bit;
  logic [VIEW_BYTES-1:0][4:0] token_end;
  logic [VIEW_BYTES-1:0]      run_of_five;

  always_comb begin
    for (int i = 0; i < VIEW_BYTES; i++) begin
      stop_bit[i] = ~view_high[i] & view_valid[i];
    end
    for (int i = 0; i < VIEW_BYTES; i++) begin
      logic open;
      open = 1'b1;
      for (int m = 0; m < 5; m++) begin
        token_end[i][m] = 1'b0;
        if (i + m < VIEW_BYTES) begin
          token_end[i][m] = open & stop_bit[i+m];
          open = open & ~stop_bit[i+m];
        end
      end
      run_of_five[i] = 1'b0;
      if (i + 4 < VIEW_BYTES) begin
        run_of_five[i] = open & view_valid[i+4];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // List header at a list start
  // ---------------------------------------------------------------------------
  // The tokenizer counts the tokens left (remain) until the next count or the
  // list end. A cycle takes at most that many tokens, ends on a count and
  // keeps interval pairs whole, so the loop only picks a token count.
  field_t              entry_field;
  logic [13:0]         entry_remain;
  logic [2:0]          entry_small;
  logic                entry_first_pair;
  logic                entry_first_residual;
  logic                entry_stop;
  logic [VIEW_BYTES:0] entry_start;
  logic                mask_take;
  logic                mask_wait;
  logic                mask_truncated;
  logic                finish_clean;
  logic                interval_count_single;
  logic                residual_count_single;
  logic                interval_count_zero;
  logic                residual_count_zero;
  logic [2:0]          interval_count_small;
  logic [2:0]          residual_count_small;

  assign interval_count_single = ~view_high[8];
  assign residual_count_single = ~view_high[9];
  assign interval_count_zero = counts_zero[0];
  assign residual_count_zero = counts_zero[1];
  assign interval_count_small = (view_counts[0][6:3] != 4'd0) ? 3'd7 : view_counts[0][2:0];
  assign residual_count_small = (view_counts[1][6:3] != 4'd0) ? 3'd7 : view_counts[1][2:0];

  always_comb begin
    entry_start = (VIEW_BYTES + 1)'(1);
    entry_field = list_field;
    entry_remain = list_remain;
    entry_small = (list_remain[13:3] != 11'd0) ? 3'd7 : list_remain[2:0];
    entry_first_pair = list_first_pair;
    entry_first_residual = list_first_residual;
    entry_stop = 1'b0;
    mask_take = 1'b0;
    mask_wait = 1'b0;
    mask_truncated = 1'b0;
    finish_clean = 1'b0;

    if (list_field == FIELD_MASK) begin
      entry_stop = 1'b1;
      if (!view_valid[0]) begin
        finish_clean = segment_end;
        mask_wait = ~segment_end;
      end
      else if (!view_valid[8] || (interval_count_single && interval_count_zero && !view_valid[9])) begin
        mask_truncated = segment_end;
        mask_wait = ~segment_end;
      end
      else begin
        mask_take = 1'b1;
        entry_stop = 1'b0;
        if (!interval_count_single) begin
          entry_field = FIELD_INTERVAL_COUNT;
          entry_remain = 14'd1;
          entry_small = 3'd1;
          entry_start = (VIEW_BYTES + 1)'(1 << 8);
        end
        else if (!interval_count_zero) begin
          entry_field = FIELD_PAIR;
          entry_remain = {6'd0, view_counts[0][6:0], 1'b1};
          entry_small = (interval_count_small >= 3'd3) ? 3'd7 : {interval_count_small[1:0], 1'b1};
          entry_first_pair = 1'b1;
          entry_start = (VIEW_BYTES + 1)'(1 << 9);
        end
        else if (!residual_count_single) begin
          entry_field = FIELD_RESIDUAL_COUNT;
          entry_remain = 14'd1;
          entry_small = 3'd1;
          entry_start = (VIEW_BYTES + 1)'(1 << 9);
        end
        else if (!residual_count_zero) begin
          entry_field = FIELD_RESIDUAL;
          entry_remain = {7'd0, view_counts[1][6:0]};
          entry_small = residual_count_small;
          entry_first_residual = 1'b1;
          entry_start = (VIEW_BYTES + 1)'(1 << 10);
        end
        else begin
          // empty list: mask and two zero counts
          entry_stop = 1'b1;
          entry_start = (VIEW_BYTES + 1)'(1 << 10);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Token chain
  // ---------------------------------------------------------------------------
  // Each token starts one byte after the end of the one before, so the chain
  // stops at the first token that is not ready and ready_run counts the
  // leading ready tokens. pair_end[i] is where the token after the one at
  // byte i ends, so tokens 2 to 4 are two steps from the entry instead of
  // four.
  logic [VIEW_BYTES-1:0][VIEW_BYTES:0] pair_end;
  logic [4:0][VIEW_BYTES:0]            start_hot;
  logic [4:0]                          ready_run;
  logic [3:0][4:0][7:0]                slot_bytes;

  function automatic logic [VIEW_BYTES:0] next_start(input logic [VIEW_BYTES:0] start,
                                                     input logic [VIEW_BYTES-1:0][VIEW_BYTES:0] step);
    logic [VIEW_BYTES:0] result;
    result = '0;
    for (int i = 0; i < VIEW_BYTES; i++) begin
      result = result | (step[i] & {(VIEW_BYTES + 1){start[i]}});
    end
    return result;
  endfunction

  logic [VIEW_BYTES-1:0][VIEW_BYTES:0] single_end;
  logic [VIEW_BYTES-1:0]               single_ready;
  logic [VIEW_BYTES-1:0]               pair_ready;

  always_comb begin
    for (int i = 0; i < VIEW_BYTES; i++) begin
      single_end[i] = '0;
      for (int m = 0; m < 5; m++) begin
        if (i + m < VIEW_BYTES) begin
          single_end[i][i+m+1] = token_end[i][m];
        end
      end
    end
    for (int i = 0; i < VIEW_BYTES; i++) begin
      pair_end[i] = '0;
      for (int m = 0; m < 5; m++) begin
        if (i + m + 1 < VIEW_BYTES) begin
          pair_end[i] = pair_end[i] | (single_end[i+m+1] & {(VIEW_BYTES + 1){token_end[i][m]}});
        end
      end
    end
    for (int i = 0; i < VIEW_BYTES; i++) begin
      single_ready[i] = |token_end[i];
      pair_ready[i] = |pair_end[i];
    end
    start_hot[0] = entry_start;
    start_hot[1] = next_start(entry_start, single_end);
    start_hot[2] = next_start(entry_start, pair_end);
    start_hot[3] = next_start(start_hot[1], pair_end);
    start_hot[4] = next_start(start_hot[2], pair_end);
    ready_run[0] = 1'b1;
    ready_run[1] = |(entry_start[VIEW_BYTES-1:0] & single_ready);
    ready_run[2] = |(entry_start[VIEW_BYTES-1:0] & pair_ready);
    ready_run[3] = |(start_hot[1][VIEW_BYTES-1:0] & pair_ready);
    ready_run[4] = |(start_hot[2][VIEW_BYTES-1:0] & pair_ready);
  end

  // token bytes from their start positions
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int m = 0; m < 5; m++) begin
        slot_bytes[n][m] = 8'd0;
        for (int i = 0; i < VIEW_BYTES; i++) begin
          slot_bytes[n][m] = slot_bytes[n][m] | (view[i+m] & {8{start_hot[n][i]}});
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tokens taken this cycle
  // ---------------------------------------------------------------------------
  logic [4:0]      taken_hot;
  logic [2:0]      taken;
  logic            count_taken;
  logic            want_valid;
  logic            want_long;
  logic [3:0][1:0] chain_kind;
  logic            chain_absolute;

  always_comb begin
    // largest allowed count of leading ready tokens
    taken_hot = 5'b00001;
    if (!entry_stop) begin
      for (int k = 1; k < 5; k++) begin
        if (ready_run[k] && (entry_small >= 3'(k)) &&
            ((entry_field != FIELD_PAIR) || (k[0] == 1'b0) || (entry_small == 3'(k)))) begin
          taken_hot = 5'(1 << k);
        end
      end
    end

    taken = 3'd0;
    for (int k = 0; k < 5; k++) begin
      if (taken_hot[k]) begin
        taken = 3'(k);
      end
    end

    // the first token that was wanted and is not ready, with five bytes and no stop
    want_valid = 1'b0;
    want_long = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (!entry_stop && ready_run[k] && !ready_run[k+1] && (entry_small > 3'(k))) begin
        want_valid = 1'b1;
        want_long = |(start_hot[k][VIEW_BYTES-1:0] & run_of_five);
      end
    end

    // roles of the taken tokens
    count_taken = 1'b0;
    chain_kind = '0;
    chain_absolute = 1'b0;
    for (int n = 0; n < 4; n++) begin
      if (3'(n) < taken) begin
        case (entry_field)
          FIELD_PAIR: begin
            if (entry_remain == 14'(n + 1)) begin
              count_taken = 1'b1;
            end
            else if (n % 2 == 0) begin
              chain_kind[n] = KIND_START;
              chain_absolute = chain_absolute | (entry_first_pair & (n == 0));
            end
            else begin
              chain_kind[n] = KIND_LENGTH;
            end
          end
          FIELD_RESIDUAL: begin
            chain_kind[n] = KIND_RESIDUAL;
            chain_absolute = chain_absolute | (entry_first_residual & (n == 0));
          end
          default: begin
            count_taken = 1'b1;
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Count decode and next list state
  // ---------------------------------------------------------------------------
  // A count is token 2 only in a pair field with three tokens left, and token
  // 0 otherwise, so both are checked before the token count is known.
  logic            count_at_two;
  logic            count_overflow;
  logic            list_update;
  logic [4:0][13:0] remain_after;
  field_t          chain_field;
  logic [13:0]     chain_remain;
  logic            chain_first_pair;
  logic            chain_first_residual;

  always_comb begin
    count_at_two = (entry_field == FIELD_PAIR) && (entry_remain == 14'd3);
    count_overflow = count_taken & (count_at_two ? varint_overflow(slot_bytes[2]) : varint_overflow(slot_bytes[0]));

    chain_remain = 14'd0;
    for (int k = 0; k < 5; k++) begin
      remain_after[k] = entry_remain - 14'(k);
      chain_remain = chain_remain | (remain_after[k] & {14{taken_hot[k]}});
    end
    chain_field = entry_field;
    chain_first_pair = entry_first_pair & (taken == 3'd0);
    chain_first_residual = entry_first_residual & (taken == 3'd0);
    if (entry_stop) begin
      chain_field = FIELD_MASK;
    end
    else if ((entry_field == FIELD_RESIDUAL) && (entry_remain == {11'd0, taken})) begin
      chain_field = FIELD_MASK;
    end
  end

  // ---------------------------------------------------------------------------
  // Tokenizer step
  // ---------------------------------------------------------------------------
  logic                 step;
  logic                 chain_error;
  logic                 step_error;
  logic                 step_emit;
  logic                 segment_done;
  logic                 flush_start;
  logic                 segment_over;

  always_comb begin
    chain_error = want_valid & (want_long | (segment_end & ~view_valid[VIEW_BYTES]));
    step = token_free & ~flushing & ~mask_wait;
    step_error = mask_truncated | count_overflow | chain_error;
    list_update = step & ~finish_clean & ~((list_field == FIELD_MASK) & ~mask_take);
    step_emit = step & (mask_take | (chain_kind != '0) | step_error | (finish_clean & segment_malformed));
    segment_over = segment_end | (append & head_last);
    segment_done = step & (finish_clean | (step_error & segment_over));
    flush_start = step & step_error & ~segment_over;
  end

  // ---------------------------------------------------------------------------
  // Byte ring and tokenizer registers
  // ---------------------------------------------------------------------------
  // The head and fill for every token count are formed beside the chain, so
  // the late token count only selects one of them. A header that is not taken
  // leaves the start at byte 0, so only a step moves the head.
  logic [5:0]                 appended_bytes;
  logic [5:0]                 fill_appended;
  logic [VIEW_BYTES:0][5:0]   head_after;
  logic [VIEW_BYTES:0][5:0]   fill_after;
  logic [4:0][5:0]            head_at;
  logic [4:0][5:0]            fill_at;
  logic [5:0]                 head_next;
  logic [5:0]                 fill_next;

  assign appended_bytes = append ? {1'b0, head_bytes} : 6'd0;
  assign fill_appended = fill + appended_bytes;

  always_comb begin
    for (int i = 0; i <= VIEW_BYTES; i++) begin
      head_after[i] = (7'(head) + 7'(i) >= 7'(RING_BYTES)) ? 6'(7'(head) + 7'(i) - 7'(RING_BYTES)) : 6'(head + 6'(i));
      fill_after[i] = fill_appended - 6'(i);
    end
    for (int n = 0; n < 5; n++) begin
      head_at[n] = 6'd0;
      fill_at[n] = 6'd0;
      for (int i = 0; i <= VIEW_BYTES; i++) begin
        head_at[n] = head_at[n] | (head_after[i] & {6{start_hot[n][i]}});
        fill_at[n] = fill_at[n] | (fill_after[i] & {6{start_hot[n][i]}});
      end
    end
    head_next = head;
    fill_next = fill_appended;
    if (step) begin
      head_next = 6'd0;
      fill_next = 6'd0;
      for (int n = 0; n < 5; n++) begin
        head_next = head_next | (head_at[n] & {6{taken_hot[n]}});
        fill_next = fill_next | (fill_at[n] & {6{taken_hot[n]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 6'd0;
      head_stops <= 6'd0;
      head_counts <= 6'd0;
      ring_tail <= 2'd0;
      fill <= 6'd0;
      segment_end <= 1'b0;
      segment_malformed <= 1'b0;
      flushing <= 1'b0;
      segment_tag <= '0;
      segment_closed <= 1'b0;
      field <= FIELD_MASK;
      remain <= 14'd0;
      first_pair <= 1'b0;
      first_residual <= 1'b0;
      count_pending <= 1'b0;
    end
    else begin
      if ((step & step_error) | segment_done) begin
        head <= 6'd0;
        head_stops <= 6'd0;
        head_counts <= 6'd0;
        ring_tail <= 2'd0;
      end
      else begin
        head <= head_next;
        head_stops <= head_next;
        head_counts <= head_next;
        if (append) begin
          ring_tail <= (ring_tail == 2'(RING_SLOTS - 1)) ? 2'd0 : ring_tail + 2'd1;
        end
      end

      if (step & step_error) begin
        fill <= 6'd0;
      end
      else begin
        fill <= fill_next;
      end

      if (segment_done) begin
        segment_end <= 1'b0;
      end
      else if (append & head_last) begin
        segment_end <= 1'b1;
      end

      if (append) begin
        segment_malformed <= head_malformed;
      end

      if (flush_start) begin
        flushing <= 1'b1;
      end
      else if (flushing & window_valid & head_last) begin
        flushing <= 1'b0;
      end

      // The tag counts a cycle after the segment ends, to keep it off the
      // tokenizer loop. No token can be formed in that cycle, because the
      // next segment's first window is appended in it at the earliest.
      segment_closed <= segment_done | (flushing & window_valid & head_last);
      if (segment_closed) begin
        segment_tag <= segment_tag + tag_t'(1);
      end

      if (step & step_error) begin
        field <= FIELD_MASK;
        count_pending <= 1'b0;
      end
      else if (list_update) begin
        field <= chain_field;
        remain <= chain_remain;
        first_pair <= chain_first_pair;
        first_residual <= chain_first_residual;
        count_pending <= count_taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (list_update) begin
      count_intervals <= (entry_field == FIELD_INTERVAL_COUNT);
      count_bytes <= count_at_two ? slot_bytes[2] : slot_bytes[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end
    else if (token_free) begin
      token_valid <= step_emit;
    end
  end

  // The token fields load whenever the register is free, because they are
  // read only with token_valid, and step_emit is among the latest signals.
  always_ff @(posedge clk) begin
    if (token_free) begin
      token_tag <= segment_tag;
      token_mask_valid <= mask_take;
      token_mask <= view[7:0];
      token_error <= step_error | (finish_clean & segment_malformed);
      token_kind <= chain_kind;
      token_absolute <= chain_absolute;
      token_bytes <= slot_bytes;
    end
  end

  // ---------------------------------------------------------------------------
  // Value decode
  // ---------------------------------------------------------------------------
  // A group holds either interval pairs or residuals, and residuals always
  // fill the slots from slot 0, so the expander keeps the four values as they
  // are: gap0, length0, gap1 and length1, or residuals 0 to 3.
  logic [3:0][31:0] value;
  logic [3:0]       value_overflow;
  logic [3:0]       slot_bad;
  logic [3:0]       slot_usable;
  logic             usable;
  logic             interval0;
  logic             interval1;
  logic [2:0]       residual_count;
  logic             residual_absolute;
  logic             decode_bad;
  logic [33:0]      bound1;
  logic [33:0]      bound2;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic        more;
      logic [34:0] raw;
      more = 1'b1;
      for (int m = 0; m < 5; m++) begin
        raw[7*m +: 7] = token_bytes[n][m][6:0] & {7{more}};
        more = more & token_bytes[n][m][7];
      end
      value[n] = raw[31:0];
      value_overflow[n] = (raw[34:32] != 3'd0);
      slot_bad[n] = (token_kind[n] != KIND_NONE) & (value_overflow[n] | ((token_kind[n] == KIND_LENGTH) & (raw[31:0] == 32'd0)));
    end

    // every slot after the first bad one is dropped
    usable = 1'b1;
    for (int n = 0; n < 4; n++) begin
      usable = usable & ~slot_bad[n];
      slot_usable[n] = usable;
    end
    decode_bad = |slot_bad;

    interval0 = (token_kind[0] == KIND_START) & slot_usable[1];
    interval1 = (token_kind[2] == KIND_START) & slot_usable[3];

    residual_count = 3'd0;
    for (int n = 0; n < 4; n++) begin
      if ((token_kind[n] == KIND_RESIDUAL) && slot_usable[n]) begin
        residual_count = residual_count + 3'd1;
      end
    end
    residual_absolute = (token_kind[0] == KIND_RESIDUAL) & slot_usable[0] & token_absolute;

    bound1 = interval0 ? {2'b00, value[1]} : 34'd0;
    bound2 = 34'(tree_sum(36'(bound1), interval1 ? 36'(value[3]) : 36'd0));
  end

  // ---------------------------------------------------------------------------
  // Interval expander
  // ---------------------------------------------------------------------------
  // The lane roles of a group depend only on the expander state, so they are
  // worked out from the next state and registered beside it. Lane k steps by
  // one or takes value j (take[k][j]): a gap or a residual.
  typedef struct packed {
    logic [3:0]      live;
    logic [3:0]      one;
    logic [3:0][3:0] take;
    logic [3:0]      part;
    logic            probe0;
    logic            probe1;
    logic            zero_base;
    logic            done;
  } roles_t;

  function automatic roles_t lane_roles(input logic [33:0] remain1, input logic [33:0] remain2,
                                        input logic first_cycle, input logic second_started,
                                        input logic [2:0] residuals, input logic residual_restart,
                                        input logic gap_restart);
    roles_t     roles;
    logic       long1;
    logic       long2;
    logic       split;
    logic [3:0] first;
    logic [3:0] second;
    logic [3:0] before_residuals;
    long1 = (remain1[33:2] != 32'd0);
    long2 = (remain2[33:2] != 32'd0);
    roles = '0;
    for (int k = 0; k < 4; k++) begin
      first[k] = long1 | (remain1[1:0] > 2'(k));
      before_residuals[k] = long2 | (remain2[1:0] > 2'(k));
      second[k] = ~first[k] & before_residuals[k];
      roles.live[k] = before_residuals[k] | (~long2 & (({1'b0, remain2[1:0]} + residuals) > 3'(k)));
      if (first[k]) begin
        if (first_cycle && (k == 0)) begin
          roles.take[0][0] = 1'b1;
        end
        else begin
          roles.one[k] = 1'b1;
        end
      end
      else if (second[k]) begin
        if (!second_started && (remain1[1:0] == 2'(k))) begin
          roles.take[k][2] = 1'b1;
        end
        else begin
          roles.one[k] = 1'b1;
        end
      end
      else if (roles.live[k]) begin
        roles.take[k][2'(k) - remain2[1:0]] = 1'b1;
      end
    end
    split = residual_restart & ~long2 & (residuals != 3'd0) & (remain2[1:0] != 2'd0);
    for (int k = 0; k < 4; k++) begin
      roles.part[k] = split & (2'(k) >= remain2[1:0]);
    end
    // interval starts in this group, checked whole against the ID range
    roles.probe0 = first_cycle & (remain1 != 34'd0);
    roles.probe1 = ~second_started & ~long1 & (remain2 != remain1);
    roles.zero_base = (first_cycle & gap_restart) | (residual_restart & (remain2 == 34'd0) & (residuals != 3'd0));
    roles.done = (remain2[33:3] == 31'd0) && (({1'b0, remain2[2:0]} + {1'b0, residuals}) <= 4'd4);
    return roles;
  endfunction

  function automatic logic [33:0] step_down(input logic [33:0] bound);
    return (bound[33:2] != 32'd0) ? 34'(tree_sum(36'(bound), 36'h3_FFFF_FFFC)) : 34'd0;
  endfunction

  logic             current_valid;
  tag_t             current_tag;
  logic [63:0]      current_mask;
  logic             current_error;
  logic [3:0][31:0] current_value;
  logic             current_absolute0;
  logic             current_residual_absolute;
  logic [33:0]      remain1;
  logic [33:0]      remain2;
  logic [2:0]       current_residuals;
  logic             first_cycle;
  logic             second_started;
  roles_t           roles;

  logic [33:0]      next_remain1;
  logic [33:0]      next_remain2;
  logic             next_first_cycle;
  logic             next_second_started;
  logic [2:0]       next_residuals;
  logic             next_residual_absolute;
  logic             next_absolute0;

  logic             advance;
  logic             current_done;
  logic             current_kill;
  logic             current_load;
  logic             incoming_dropped;
  logic             emit;

  logic             drop_active;
  tag_t             drop_tag;
  logic             abort_valid;
  tag_t             abort_tag;
  logic             abort_current;

  assign current_done = roles.done;
  // The abort is matched against the expander's next tag a cycle ahead, so
  // the kill, which steers the lane roles, waits on no tag compare.
  assign current_kill = current_valid & abort_valid & abort_current;
  assign emit = current_valid & advance & ~current_kill;
  assign current_load = token_valid & (~current_valid | current_kill | (emit & current_done));
  assign token_taken = current_load;
  assign incoming_dropped = drop_active & (token_tag == drop_tag);

  always_comb begin
    next_remain1 = remain1;
    next_remain2 = remain2;
    next_first_cycle = first_cycle;
    next_second_started = second_started;
    next_residuals = current_residuals;
    next_residual_absolute = current_residual_absolute;
    next_absolute0 = current_absolute0;
    if (current_load) begin
      next_remain1 = bound1;
      next_remain2 = bound2;
      next_first_cycle = 1'b1;
      next_second_started = 1'b0;
      next_residuals = residual_count;
      next_residual_absolute = residual_absolute;
      next_absolute0 = token_absolute;
    end
    else if (emit) begin
      next_remain1 = step_down(remain1);
      next_remain2 = step_down(remain2);
      next_first_cycle = 1'b0;
      next_second_started = second_started | (remain1[33:2] == 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end
    else if (current_load) begin
      current_valid <= ~incoming_dropped;
    end
    else if (current_kill | (emit & current_done)) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    remain1 <= next_remain1;
    remain2 <= next_remain2;
    first_cycle <= next_first_cycle;
    second_started <= next_second_started;
    current_residuals <= next_residuals;
    current_residual_absolute <= next_residual_absolute;
    current_absolute0 <= next_absolute0;
    roles <= lane_roles(next_remain1, next_remain2, next_first_cycle, next_second_started,
                        next_residuals, next_residual_absolute, next_absolute0);
    if (current_load) begin
      current_tag <= token_tag;
      current_error <= token_error | decode_bad;
      current_value <= value;
      if (token_mask_valid) begin
        current_mask <= token_mask;
      end
    end
  end

  // segment drop after an error, so a runaway interval stops expanding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_active <= 1'b0;
      drop_tag <= '0;
    end
    else if (abort_valid) begin
      drop_active <= 1'b1;
      drop_tag <= abort_tag;
    end
    else if (emit & current_done & current_error) begin
      drop_active <= 1'b1;
      drop_tag <= current_tag;
    end
    else if (current_load & ~incoming_dropped) begin
      drop_active <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Expander output register
  // ---------------------------------------------------------------------------
  logic             expand_valid;
  tag_t             expand_tag;
  logic [63:0]      expand_mask;
  logic             expand_error;
  logic [3:0]       expand_live;
  logic [31:0]      expand_delta0;
  logic [31:0]      expand_delta2;
  logic [32:0]      expand_pair_low;
  logic [32:0]      expand_pair_high;
  logic [3:0]       expand_use_base;
  logic             expand_join2;
  logic             expand_join3;
  logic             expand_probe0;
  logic             expand_probe1;
  logic [1:0]       expand_probe1_at;
  logic [31:0]      expand_length0;
  logic [31:0]      expand_length1;
  logic [3:0][31:0] lane_delta;
  logic [32:0]      pair_low;
  logic [32:0]      pair_high;

  // first half of the prefix sum: lanes 0+1 and 2+3 within one part
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_delta[k] = {31'd0, roles.one[k]};
      for (int j = 0; j < 4; j++) begin
        lane_delta[k] = lane_delta[k] | (current_value[j] & {32{roles.take[k][j]}});
      end
    end
    pair_low = 33'(tree_sum(36'(lane_delta[1]), (roles.part[0] == roles.part[1]) ? 36'(lane_delta[0]) : 36'd0));
    pair_high = 33'(tree_sum(36'(lane_delta[3]), (roles.part[2] == roles.part[3]) ? 36'(lane_delta[2]) : 36'd0));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expand_valid <= 1'b0;
    end
    else if (advance) begin
      expand_valid <= emit & ((|roles.live) | (current_done & current_error));
    end
  end

  always_ff @(posedge clk) begin
    if (advance & emit) begin
      expand_tag <= current_tag;
      expand_mask <= current_mask;
      expand_error <= current_done & current_error;
      expand_live <= roles.live;
      expand_delta0 <= lane_delta[0];
      expand_delta2 <= lane_delta[2];
      expand_pair_low <= pair_low;
      expand_pair_high <= pair_high;
      expand_use_base <= ~roles.part & ~{4{roles.zero_base}};
      expand_join2 <= (roles.part[1] == roles.part[2]);
      expand_join3 <= (roles.part[1] == roles.part[3]);
      expand_probe0 <= roles.probe0;
      expand_probe1 <= roles.probe1;
      expand_probe1_at <= remain1[1:0];
      expand_length0 <= current_value[1];
      expand_length1 <= current_value[3];
    end
  end

  // ---------------------------------------------------------------------------
  // Gap prefix sum, split at the first residual
  // ---------------------------------------------------------------------------
  // The last ID of each interval that starts in the group is summed here
  // relative to the base, so the base stage only adds the base to it.
  logic             sum_valid;
  tag_t             sum_tag;
  logic [63:0]      sum_mask;
  logic             sum_error;
  logic [3:0]       sum_live;
  logic [3:0][33:0] sum_value;
  logic [3:0]       sum_use_base;
  logic             sum_probe0;
  logic             sum_probe1;
  logic [1:0]       sum_probe1_at;
  logic [34:0]      sum_last0;
  logic [34:0]      sum_last1;
  logic [3:0][33:0] prefix_value;
  logic [33:0]      probe_term;
  logic [32:0]      probe_low;
  logic [34:0]      prefix_last0;
  logic [34:0]      prefix_last1;

  always_comb begin
    prefix_value[0] = {2'b00, expand_delta0};
    prefix_value[1] = {1'b0, expand_pair_low};
    prefix_value[2] = 34'(tree_sum(36'(expand_delta2), expand_join2 ? 36'(expand_pair_low) : 36'd0));
    prefix_value[3] = 34'(tree_sum(36'(expand_pair_high), expand_join3 ? 36'(expand_pair_low) : 36'd0));

    // prefix_value of the second interval start, as two terms
    case (expand_probe1_at)
      2'd0: probe_term = {2'b00, expand_delta0};
      2'd1: probe_term = 34'd0;
      2'd2: probe_term = {2'b00, expand_delta2};
      default: probe_term = {1'b0, expand_pair_high};
    endcase
    probe_low = 33'd0;
    if ((expand_probe1_at == 2'd1) || ((expand_probe1_at == 2'd2) && expand_join2) ||
        ((expand_probe1_at == 2'd3) && expand_join3)) begin
      probe_low = expand_pair_low;
    end
    prefix_last0 = 35'(tree_sum_less_one(36'(expand_delta0), 36'(expand_length0), 36'd0));
    prefix_last1 = 35'(tree_sum_less_one(36'(probe_term), 36'(probe_low), 36'(expand_length1)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end
    else if (advance) begin
      sum_valid <= expand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & expand_valid) begin
      sum_tag <= expand_tag;
      sum_mask <= expand_mask;
      sum_error <= expand_error;
      sum_live <= expand_live;
      sum_value <= prefix_value;
      sum_use_base <= expand_use_base;
      sum_probe0 <= expand_probe0;
      sum_probe1 <= expand_probe1;
      sum_probe1_at <= expand_probe1_at;
      sum_last0 <= prefix_last0;
      sum_last1 <= prefix_last1;
    end
  end

  // ---------------------------------------------------------------------------
  // Running vertex base
  // ---------------------------------------------------------------------------
  // The base register closes the one single-cycle loop: a 32-bit add of the
  // group's last prefix sum and a select between that sum, the sum alone
  // (reload) and the held base.
  logic [31:0]      base;
  logic [3:0][31:0] base_term;
  logic [3:0][33:0] full_id;
  logic [3:0]       id_overflow;
  logic [3:0]       interval_overflow;
  logic             last0_over;
  logic             last1_over;
  logic [3:0]       good_lane;
  logic             good;
  logic             group_bad;
  logic             sum_dropped;
  logic             sum_accept;
  logic             base_drop_active;
  tag_t             base_drop_tag;
  logic             base_drop_clear;

  // carry out of the base plus an interval's last ID relative to it
  function automatic logic past_range(input logic [31:0] base_part, input logic [34:0] last);
    return (tree_sum(36'(base_part), 36'(last)) >> 32) != 36'd0;
  endfunction

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      base_term[k] = sum_use_base[k] ? base : 32'd0;
      full_id[k] = 34'(tree_sum(36'(base_term[k]), 36'(sum_value[k])));
      id_overflow[k] = sum_live[k] & (full_id[k][33:32] != 2'd0);
    end
    // an interval whose last ID passes the range is dropped whole
    last0_over = past_range(base_term[0], sum_last0);
    last1_over = past_range(base_term[sum_probe1_at], sum_last1);
    for (int k = 0; k < 4; k++) begin
      interval_overflow[k] = ((k == 0) & sum_probe0 & last0_over) |
                             (sum_probe1 & (sum_probe1_at == 2'(k)) & last1_over);
    end
    good = 1'b1;
    for (int k = 0; k < 4; k++) begin
      good = good & sum_live[k] & ~id_overflow[k] & ~interval_overflow[k];
      good_lane[k] = good;
    end
    group_bad = sum_error | (|id_overflow) | (|interval_overflow);
  end

  assign sum_dropped = base_drop_active & (sum_tag == base_drop_tag);
  assign sum_accept = advance & sum_valid & ~sum_dropped;
  assign advance = ~group_valid | group_ready;

  // A segment whose lists hold no IDs sends no group here, so the drop also
  // ends once the failed segment has left the expander and no abort is due.
  // Waiting for the next group instead can take a later segment whose tag has
  // come round again.
  assign base_drop_clear = ~abort_valid & ~sum_valid & ~expand_valid &
                           ~(current_valid & (current_tag == base_drop_tag));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= 32'd0;
      base_drop_active <= 1'b0;
      base_drop_tag <= '0;
      abort_valid <= 1'b0;
      abort_tag <= '0;
      abort_current <= 1'b0;
      decode_error <= 1'b0;
      group_valid <= 1'b0;
    end
    else begin
      abort_valid <= advance & sum_valid & (sum_dropped | group_bad);
      abort_tag <= sum_tag;
      abort_current <= current_load ? (sum_tag == token_tag) : (sum_tag == current_tag);
      decode_error <= sum_accept & group_bad;
      if (sum_accept) begin
        base <= full_id[3][31:0];
        if (group_bad) begin
          base_drop_active <= 1'b1;
          base_drop_tag <= sum_tag;
        end
        else begin
          base_drop_active <= 1'b0;
        end
      end
      else if (base_drop_clear) begin
        base_drop_active <= 1'b0;
      end
      if (advance) begin
        group_valid <= sum_accept & good_lane[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_accept) begin
      group_lane_valid <= good_lane;
      group_mask <= sum_mask;
      for (int k = 0; k < 4; k++) begin
        group_id[32*k +: 32] <= full_id[k][31:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------
  assign decoder_idle = ingress_idle & ~reader_active & ~inflight & (window_count == 2'd0) &
                        (fill == 6'd0) & ~segment_end & ~flushing & (list_field == FIELD_MASK) &
                        ~token_valid & ~current_valid & ~expand_valid & ~sum_valid & ~group_valid;

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (fill <= 6'(QUEUE_BYTES));
      assert (head < 6'(RING_BYTES));
      assert (ring_tail < 2'(RING_SLOTS));
      assert (!append || (7'(head) + 7'(fill) == 7'(ring_tail) * 7'd16) ||
              (7'(head) + 7'(fill) == 7'(ring_tail) * 7'd16 + 7'(RING_BYTES)));
      assert ((head_stops == head) && (head_counts == head));
      assert (!(step && count_taken) || (count_at_two == (taken == 3'd3)));
      assert (!(window_push && (window_count_after == 2'd2)));
      assert (!(token_valid && (token_kind[1] == KIND_START)));
      assert (!(token_valid && (token_kind[3] == KIND_START)));
      assert (!(segment_closed && token_free && step_emit));
    end
  end

endmodule
