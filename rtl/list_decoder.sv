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

  localparam int QUEUE_BYTES = 40;
  localparam int APPEND_LIMIT = QUEUE_BYTES - 16;
  localparam int VIEW_BYTES = 20;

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
  // Byte queue
  // ---------------------------------------------------------------------------
  // Every byte carries its own valid bit, so the boundary search reads flops
  // and never compares against the fill count.
  logic [QUEUE_BYTES-1:0][7:0] queue;
  logic [QUEUE_BYTES-1:0]      queue_valid;
  logic [5:0]                  fill;
  logic                        segment_end;
  logic                        segment_malformed;
  logic                        flushing;
  logic [1:0]                  segment_tag;

  logic                        window_valid;
  logic [127:0]                head_window;
  logic [4:0]                  head_bytes;
  logic                        head_last;
  logic                        head_malformed;
  logic                        append;
  logic [QUEUE_BYTES-1:0][7:0] placed;
  logic [QUEUE_BYTES-1:0]      placed_valid;
  logic [QUEUE_BYTES-1:0][7:0] extended;
  logic [QUEUE_BYTES-1:0]      extended_valid;

  assign window_valid = (window_count != 2'd0);
  assign head_window = window_data[window_head];
  assign head_bytes = window_bytes[window_head];
  assign head_last = window_last[window_head];
  assign head_malformed = window_malformed[window_head];
  assign append = window_valid & ~flushing & ~segment_end & (fill <= 6'(APPEND_LIMIT));
  assign window_pop = window_valid & (flushing | (~segment_end & (fill <= 6'(APPEND_LIMIT))));
  assign placed = (QUEUE_BYTES * 8)'(head_window) << {fill, 3'b000};
  assign placed_valid = ((QUEUE_BYTES)'(1) << head_bytes) - (QUEUE_BYTES)'(1) << fill;

  always_comb begin
    for (int j = 0; j < QUEUE_BYTES; j++) begin
      if (append && !queue_valid[j]) begin
        extended[j] = placed[j];
        extended_valid[j] = placed_valid[j];
      end
      else begin
        extended[j] = queue[j];
        extended_valid[j] = queue_valid[j];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tokenizer state
  // ---------------------------------------------------------------------------
  field_t          field;
  logic [13:0]     remain;
  logic            first_pair;
  logic            first_residual;

  // tokenizer output register
  logic                 token_valid;
  logic [1:0]           token_tag;
  logic                 token_mask_valid;
  logic [63:0]          token_mask;
  logic                 token_error;
  logic [3:0][1:0]      token_kind;
  logic [3:0]           token_absolute;
  logic [3:0][4:0][7:0] token_bytes;
  logic                 token_taken;
  logic                 token_free;

  assign token_free = ~token_valid | token_taken;

  // ---------------------------------------------------------------------------
  // Terminators and token boundaries
  // ---------------------------------------------------------------------------
  logic [VIEW_BYTES-1:0]      stop_bit;
  logic [VIEW_BYTES-1:0]      terminator;
  logic [VIEW_BYTES-1:0]      run_of_five;
  logic [VIEW_BYTES-1:0]      stop_within_five;
  logic [VIEW_BYTES-1:0][3:0] below;
  logic [3:0][VIEW_BYTES-1:0] end_hot;
  logic [4:0][VIEW_BYTES:0]   start_hot;
  logic [3:0]                 slot_found;
  logic [3:0]                 slot_long;
  logic [3:0]                 slot_ready;
  logic [3:0][4:0][7:0]       slot_bytes;
  logic [VIEW_BYTES-1:0]      allowed;

  // thermometer count merge, saturating at four
  function automatic logic [3:0] merge_count(input logic [3:0] low, input logic [3:0] high);
    logic [3:0] sum;
    sum[0] = low[0] | high[0];
    sum[1] = low[1] | high[1] | (low[0] & high[0]);
    sum[2] = low[2] | high[2] | (low[1] & high[0]) | (low[0] & high[1]);
    sum[3] = low[3] | high[3] | (low[2] & high[0]) | (low[1] & high[1]) | (low[0] & high[2]);
    return sum;
  endfunction

  always_comb begin
    for (int i = 0; i < VIEW_BYTES; i++) begin
      stop_bit[i] = ~queue[i][7] & queue_valid[i];
      terminator[i] = stop_bit[i] & allowed[i];
    end
    for (int i = 0; i < VIEW_BYTES; i++) begin
      stop_within_five[i] = 1'b0;
      for (int m = 0; m < 5; m++) begin
        if (i + m < VIEW_BYTES) begin
          stop_within_five[i] = stop_within_five[i] | stop_bit[i+m];
        end
      end
      if (i + 4 < VIEW_BYTES) begin
        run_of_five[i] = queue_valid[i+4] & ~stop_bit[i] & ~stop_bit[i+1] & ~stop_bit[i+2] & ~stop_bit[i+3] & ~stop_bit[i+4];
      end
      else begin
        run_of_five[i] = 1'b0;
      end
    end
  end

  // prefix count of terminators below each byte
  for (genvar level = 0; level < 6; level++) begin : g_prefix
    logic [VIEW_BYTES-1:0][3:0] total;
    for (genvar i = 0; i < VIEW_BYTES; i++) begin : g_byte
      if (level == 0) begin : g_leaf
        assign total[i] = {3'b000, terminator[i]};
      end
      else if (i >= (1 << (level - 1))) begin : g_merge
        assign total[i] = merge_count(g_prefix[level-1].total[i-(1<<(level-1))], g_prefix[level-1].total[i]);
      end
      else begin : g_pass
        assign total[i] = g_prefix[level-1].total[i];
      end
    end
  end

  always_comb begin
    below[0] = 4'b0000;
    for (int i = 1; i < VIEW_BYTES; i++) begin
      below[i] = g_prefix[5].total[i-1];
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < VIEW_BYTES; i++) begin
        if (n == 0) begin
          end_hot[n][i] = terminator[i] & ~below[i][0];
        end
        else begin
          end_hot[n][i] = terminator[i] & below[i][n-1] & ~below[i][n];
        end
      end
    end
    for (int n = 1; n < 5; n++) begin
      start_hot[n] = {end_hot[n-1], 1'b0};
    end
    for (int n = 0; n < 4; n++) begin
      slot_found[n] = |end_hot[n];
      slot_long[n] = |(start_hot[n][VIEW_BYTES-1:0] & run_of_five);
      // a token is complete and short when a stop bit lies within five bytes of its start
      slot_ready[n] = |(start_hot[n][VIEW_BYTES-1:0] & stop_within_five);
    end
  end

  // token bytes from their start positions
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int m = 0; m < 5; m++) begin
        slot_bytes[n][m] = 8'd0;
        for (int i = 0; i < VIEW_BYTES; i++) begin
          slot_bytes[n][m] = slot_bytes[n][m] | (queue[i+m] & {8{start_hot[n][i]}});
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // List header at a list start
  // ---------------------------------------------------------------------------
  // The tokenizer counts the tokens left (remain) until the next count or the
  // list end. A cycle takes at most that many tokens, ends on a count and
  // keeps interval pairs whole, so the loop only picks a token count.
  field_t      entry_field;
  logic [13:0] entry_remain;
  logic [2:0]  entry_small;
  logic        entry_first_pair;
  logic        entry_first_residual;
  logic        entry_stop;
  logic        mask_take;
  logic        mask_wait;
  logic        mask_truncated;
  logic        finish_clean;
  logic        interval_count_single;
  logic        residual_count_single;
  logic [2:0]  interval_count_small;
  logic [2:0]  residual_count_small;

  assign interval_count_single = ~queue[8][7];
  assign residual_count_single = ~queue[9][7];
  assign interval_count_small = (queue[8][6:3] != 4'd0) ? 3'd7 : queue[8][2:0];
  assign residual_count_small = (queue[9][6:3] != 4'd0) ? 3'd7 : queue[9][2:0];

  always_comb begin
    start_hot[0] = '0;
    start_hot[0][0] = 1'b1;
    allowed = '1;
    entry_field = field;
    entry_remain = remain;
    entry_small = (remain[13:3] != 11'd0) ? 3'd7 : remain[2:0];
    entry_first_pair = first_pair;
    entry_first_residual = first_residual;
    entry_stop = 1'b0;
    mask_take = 1'b0;
    mask_wait = 1'b0;
    mask_truncated = 1'b0;
    finish_clean = 1'b0;

    if (field == FIELD_MASK) begin
      entry_stop = 1'b1;
      if (!queue_valid[0]) begin
        finish_clean = segment_end;
        mask_wait = ~segment_end;
      end
      else if (!queue_valid[8] || (interval_count_single && (interval_count_small == 3'd0) && !queue_valid[9])) begin
        mask_truncated = segment_end;
        mask_wait = ~segment_end;
      end
      else begin
        mask_take = 1'b1;
        start_hot[0] = '0;
        entry_stop = 1'b0;
        if (!interval_count_single) begin
          entry_field = FIELD_INTERVAL_COUNT;
          entry_remain = 14'd1;
          entry_small = 3'd1;
          start_hot[0][8] = 1'b1;
          allowed[7:0] = '0;
        end
        else if (interval_count_small != 3'd0) begin
          entry_field = FIELD_PAIR;
          entry_remain = {6'd0, queue[8][6:0], 1'b1};
          entry_small = (interval_count_small >= 3'd3) ? 3'd7 : {interval_count_small[1:0], 1'b1};
          entry_first_pair = 1'b1;
          start_hot[0][9] = 1'b1;
          allowed[8:0] = '0;
        end
        else if (!residual_count_single) begin
          entry_field = FIELD_RESIDUAL_COUNT;
          entry_remain = 14'd1;
          entry_small = 3'd1;
          start_hot[0][9] = 1'b1;
          allowed[8:0] = '0;
        end
        else if (residual_count_small != 3'd0) begin
          entry_field = FIELD_RESIDUAL;
          entry_remain = {7'd0, queue[9][6:0]};
          entry_small = residual_count_small;
          entry_first_residual = 1'b1;
          start_hot[0][10] = 1'b1;
          allowed[9:0] = '0;
        end
        else begin
          // empty list: mask and two zero counts
          entry_stop = 1'b1;
          start_hot[0][10] = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tokens taken this cycle
  // ---------------------------------------------------------------------------
  logic [4:0]      ready_run;
  logic            run;
  logic [4:0]      taken_hot;
  logic [2:0]      taken;
  logic            count_taken;
  logic [1:0]      count_slot;
  logic            want_valid;
  logic [1:0]      want;
  logic [3:0][1:0] chain_kind;
  logic [3:0]      chain_absolute;

  always_comb begin
    run = 1'b1;
    for (int n = 0; n < 5; n++) begin
      ready_run[n] = run;
      if (n < 4) begin
        run = run & slot_ready[n];
      end
    end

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

    // the first missing token that was wanted
    want_valid = 1'b0;
    want = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (!entry_stop && ready_run[k] && !slot_ready[k] && (entry_small > 3'(k))) begin
        want_valid = 1'b1;
        want = 2'(k);
      end
    end

    // roles of the taken tokens
    count_taken = 1'b0;
    count_slot = 2'd0;
    chain_kind = '0;
    chain_absolute = '0;
    for (int n = 0; n < 4; n++) begin
      if (3'(n) < taken) begin
        case (entry_field)
          FIELD_PAIR: begin
            if (entry_remain == 14'(n + 1)) begin
              count_taken = 1'b1;
              count_slot = 2'(n);
            end
            else if (n % 2 == 0) begin
              chain_kind[n] = KIND_START;
              chain_absolute[n] = entry_first_pair & (n == 0);
            end
            else begin
              chain_kind[n] = KIND_LENGTH;
            end
          end
          FIELD_RESIDUAL: begin
            chain_kind[n] = KIND_RESIDUAL;
            chain_absolute[n] = entry_first_residual & (n == 0);
          end
          default: begin
            count_taken = 1'b1;
            count_slot = 2'(n);
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Count decode and next list state
  // ---------------------------------------------------------------------------
  logic [34:0] count_value;
  logic        count_more;
  logic        count_overflow;
  logic        count_zero;
  logic [12:0] count_clamped;
  field_t      chain_field;
  logic [13:0] chain_remain;
  logic        chain_first_pair;
  logic        chain_first_residual;

  always_comb begin
    count_more = 1'b1;
    for (int m = 0; m < 5; m++) begin
      count_value[7*m +: 7] = slot_bytes[count_slot][m][6:0] & {7{count_more}};
      count_more = count_more & slot_bytes[count_slot][m][7];
    end
    count_overflow = count_taken & (count_value[34:32] != 3'd0);
    count_zero = (count_value == 35'd0);
    count_clamped = (count_value[34:13] != 22'd0) ? 13'h1FFF : count_value[12:0];

    chain_field = entry_field;
    chain_remain = entry_remain - {11'd0, taken};
    chain_first_pair = entry_first_pair & (taken == 3'd0);
    chain_first_residual = entry_first_residual & (taken == 3'd0);
    if (entry_stop) begin
      chain_field = FIELD_MASK;
    end
    else if (count_taken) begin
      if ((entry_field == FIELD_INTERVAL_COUNT) && !count_zero) begin
        chain_field = FIELD_PAIR;
        chain_remain = {count_clamped, 1'b1};
        chain_first_pair = 1'b1;
      end
      else if (entry_field == FIELD_INTERVAL_COUNT) begin
        chain_field = FIELD_RESIDUAL_COUNT;
        chain_remain = 14'd1;
      end
      else if (!count_zero) begin
        chain_field = FIELD_RESIDUAL;
        chain_remain = {1'b0, count_clamped};
        chain_first_residual = 1'b1;
      end
      else begin
        chain_field = FIELD_MASK;
      end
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
  logic                 step_shift;
  logic [VIEW_BYTES:0]  shift_hot;
  logic [4:0]           consumed;
  logic                 segment_done;
  logic                 flush_start;
  logic                 segment_over;

  always_comb begin
    chain_error = want_valid & (slot_long[want] | (segment_end & ~slot_found[want] & ~queue_valid[VIEW_BYTES]));
    step = token_free & ~flushing & ~mask_wait;
    step_error = mask_truncated | count_overflow | chain_error;
    step_emit = step & (mask_take | (chain_kind != '0) | step_error | (finish_clean & segment_malformed));
    step_shift = step & ~finish_clean & ~mask_truncated;
    shift_hot = '0;
    for (int n = 0; n < 5; n++) begin
      shift_hot = shift_hot | (start_hot[n] & {(VIEW_BYTES + 1){taken_hot[n]}});
    end
    if (!step_shift) begin
      shift_hot = (VIEW_BYTES + 1)'(1);
    end
    consumed = 5'd0;
    for (int i = 0; i <= VIEW_BYTES; i++) begin
      consumed = consumed | (5'(i) & {5{shift_hot[i]}});
    end
    segment_over = segment_end | (append & head_last);
    segment_done = step & (finish_clean | (step_error & segment_over));
    flush_start = step & step_error & ~segment_over;
  end

  // ---------------------------------------------------------------------------
  // Byte queue and tokenizer registers
  // ---------------------------------------------------------------------------
  logic [5:0]                  appended_bytes;
  logic [QUEUE_BYTES-1:0][7:0] shifted;
  logic [QUEUE_BYTES-1:0]      shifted_valid;

  assign appended_bytes = append ? {1'b0, head_bytes} : 6'd0;

  always_comb begin
    for (int i = 0; i < QUEUE_BYTES; i++) begin
      shifted[i] = 8'd0;
      shifted_valid[i] = 1'b0;
      for (int j = 0; j <= VIEW_BYTES; j++) begin
        if (i + j < QUEUE_BYTES) begin
          shifted[i] = shifted[i] | (extended[i+j] & {8{shift_hot[j]}});
          shifted_valid[i] = shifted_valid[i] | (extended_valid[i+j] & shift_hot[j]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    queue <= shifted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      fill <= 6'd0;
      segment_end <= 1'b0;
      segment_malformed <= 1'b0;
      flushing <= 1'b0;
      segment_tag <= 2'd0;
      field <= FIELD_MASK;
      remain <= 14'd0;
      first_pair <= 1'b0;
      first_residual <= 1'b0;
    end
    else begin
      if (step & step_error) begin
        queue_valid <= '0;
        fill <= 6'd0;
      end
      else begin
        queue_valid <= shifted_valid;
        fill <= fill + appended_bytes - {1'b0, consumed};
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

      if (segment_done | (flushing & window_valid & head_last)) begin
        segment_tag <= segment_tag + 2'd1;
      end

      if (step) begin
        if (step_error) begin
          field <= FIELD_MASK;
        end
        else if (!finish_clean && !(field == FIELD_MASK && !mask_take)) begin
          field <= chain_field;
          remain <= chain_remain;
          first_pair <= chain_first_pair;
          first_residual <= chain_first_residual;
        end
      end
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

  always_ff @(posedge clk) begin
    if (token_free & step_emit) begin
      token_tag <= segment_tag;
      token_mask_valid <= mask_take;
      token_mask <= queue[7:0];
      token_error <= step_error | (finish_clean & segment_malformed);
      token_kind <= chain_kind;
      token_absolute <= chain_absolute;
      token_bytes <= slot_bytes;
    end
  end

  // ---------------------------------------------------------------------------
  // Value decode
  // ---------------------------------------------------------------------------
  logic [3:0][31:0] value;
  logic [3:0]       value_overflow;
  logic [3:0]       slot_bad;
  logic [3:0]       slot_usable;
  logic             usable;
  logic             interval0;
  logic             interval1;
  logic [3:0][31:0] residual_gap;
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
    residual_absolute = 1'b0;
    residual_gap = '0;
    for (int n = 0; n < 4; n++) begin
      if ((token_kind[n] == KIND_RESIDUAL) && slot_usable[n]) begin
        residual_gap[residual_count[1:0]] = value[n];
        if (residual_count == 3'd0) begin
          residual_absolute = token_absolute[n];
        end
        residual_count = residual_count + 3'd1;
      end
    end

    bound1 = interval0 ? {2'b00, value[1]} : 34'd0;
    bound2 = bound1 + (interval1 ? {2'b00, value[3]} : 34'd0);
  end

  // ---------------------------------------------------------------------------
  // Interval expander
  // ---------------------------------------------------------------------------
  logic             current_valid;
  logic [1:0]       current_tag;
  logic [63:0]      current_mask;
  logic             current_error;
  logic [31:0]      current_gap0;
  logic [31:0]      current_gap1;
  logic [31:0]      current_span0;
  logic [31:0]      current_span1;
  logic             current_absolute0;
  logic [3:0][31:0] current_residual;
  logic             current_residual_absolute;
  logic [33:0]      remain1;
  logic [33:0]      remain2;
  logic [2:0]       current_residuals;
  logic             first_cycle;
  logic             second_started;

  logic             advance;
  logic             current_done;
  logic             current_kill;
  logic             current_load;
  logic             incoming_dropped;
  logic             emit;

  logic             drop_active;
  logic [1:0]       drop_tag;
  logic             abort_valid;
  logic [1:0]       abort_tag;

  logic [3:0]       lane_first;
  logic [3:0]       lane_second;
  logic [3:0]       lane_live;
  logic [3:0][31:0] lane_delta;
  logic             lane_zero_base;
  logic             lane_split;
  logic [1:0]       lane_split_at;
  logic             lane_probe0;
  logic             lane_probe1;

  function automatic logic above(input logic [33:0] bound, input logic [1:0] lane);
    return (bound[33:2] != 32'd0) || (bound[1:0] > lane);
  endfunction

  function automatic logic [33:0] step_down(input logic [33:0] bound);
    return (bound[33:2] != 32'd0) ? bound - 34'd4 : 34'd0;
  endfunction

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_first[k] = above(remain1, 2'(k));
      lane_second[k] = ~lane_first[k] & above(remain2, 2'(k));
      lane_live[k] = above(remain2, 2'(k)) | ((remain2[33:2] == 32'd0) & (({1'b0, remain2[1:0]} + current_residuals) > 3'(k)));
      if (lane_first[k]) begin
        lane_delta[k] = (first_cycle && (k == 0)) ? current_gap0 : 32'd1;
      end
      else if (lane_second[k]) begin
        lane_delta[k] = (!second_started && (remain1[1:0] == 2'(k))) ? current_gap1 : 32'd1;
      end
      else if (lane_live[k]) begin
        lane_delta[k] = current_residual[2'(k) - remain2[1:0]];
      end
      else begin
        lane_delta[k] = 32'd0;
      end
    end
    lane_split = 1'b0;
    lane_split_at = remain2[1:0];
    if (current_residual_absolute && (remain2[33:2] == 32'd0) && (current_residuals != 3'd0)) begin
      lane_split = (remain2[1:0] != 2'd0);
    end
    // interval starts in this group, checked whole against the ID range
    lane_probe0 = first_cycle & (remain1 != 34'd0);
    lane_probe1 = ~second_started & (remain1[33:2] == 32'd0) & (remain2 != remain1);
    lane_zero_base = (first_cycle & current_absolute0) | (current_residual_absolute & (remain2 == 34'd0) & (current_residuals != 3'd0));
  end

  assign current_done = (remain2[33:3] == 31'd0) && (({1'b0, remain2[2:0]} + {1'b0, current_residuals}) <= 4'd4);
  assign current_kill = current_valid & abort_valid & (abort_tag == current_tag);
  assign emit = current_valid & advance & ~current_kill;
  assign current_load = token_valid & (~current_valid | current_kill | (emit & current_done));
  assign token_taken = current_load;
  assign incoming_dropped = drop_active & (token_tag == drop_tag);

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
    if (current_load) begin
      current_tag <= token_tag;
      current_error <= token_error | decode_bad;
      current_gap0 <= value[0];
      current_gap1 <= value[2];
      current_span0 <= value[1] - 32'd1;
      current_span1 <= value[3] - 32'd1;
      current_absolute0 <= token_absolute[0];
      current_residual <= residual_gap;
      current_residual_absolute <= residual_absolute;
      remain1 <= bound1;
      remain2 <= bound2;
      current_residuals <= residual_count;
      first_cycle <= 1'b1;
      second_started <= 1'b0;
      if (token_mask_valid) begin
        current_mask <= token_mask;
      end
    end
    else if (emit) begin
      remain1 <= step_down(remain1);
      remain2 <= step_down(remain2);
      first_cycle <= 1'b0;
      if (remain1[33:2] == 32'd0) begin
        second_started <= 1'b1;
      end
    end
  end

  // segment drop after an error, so a runaway interval stops expanding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_active <= 1'b0;
      drop_tag <= 2'd0;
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
  logic [1:0]       expand_tag;
  logic [63:0]      expand_mask;
  logic             expand_error;
  logic [3:0]       expand_live;
  logic [31:0]      expand_delta0;
  logic [31:0]      expand_delta2;
  logic [32:0]      expand_pair_low;
  logic [32:0]      expand_pair_high;
  logic             expand_zero_base;
  logic [3:0]       expand_part;
  logic [3:0]       lane_part;
  logic [32:0]      pair_low;
  logic [32:0]      pair_high;

  // first half of the prefix sum: lanes 0+1 and 2+3 within one part
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_part[k] = lane_split & (2'(k) >= lane_split_at);
    end
    pair_low = {1'b0, lane_delta[1]} + ((lane_part[0] == lane_part[1]) ? {1'b0, lane_delta[0]} : 33'd0);
    pair_high = {1'b0, lane_delta[3]} + ((lane_part[2] == lane_part[3]) ? {1'b0, lane_delta[2]} : 33'd0);
  end
  logic             expand_probe0;
  logic             expand_probe1;
  logic [1:0]       expand_probe1_at;
  logic [31:0]      expand_span0;
  logic [31:0]      expand_span1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expand_valid <= 1'b0;
    end
    else if (advance) begin
      expand_valid <= emit & ((|lane_live) | (current_done & current_error));
    end
  end

  always_ff @(posedge clk) begin
    if (advance & emit) begin
      expand_tag <= current_tag;
      expand_mask <= current_mask;
      expand_error <= current_done & current_error;
      expand_live <= lane_live;
      expand_delta0 <= lane_delta[0];
      expand_delta2 <= lane_delta[2];
      expand_pair_low <= pair_low;
      expand_pair_high <= pair_high;
      expand_zero_base <= lane_zero_base;
      expand_part <= lane_part;
      expand_probe0 <= lane_probe0;
      expand_probe1 <= lane_probe1;
      expand_probe1_at <= remain1[1:0];
      expand_span0 <= current_span0;
      expand_span1 <= current_span1;
    end
  end

  // ---------------------------------------------------------------------------
  // Gap prefix sum, split at the first residual
  // ---------------------------------------------------------------------------
  logic             sum_valid;
  logic [1:0]       sum_tag;
  logic [63:0]      sum_mask;
  logic             sum_error;
  logic [3:0]       sum_live;
  logic [3:0][33:0] sum_value;
  logic [3:0]       sum_use_base;
  logic             sum_probe0;
  logic             sum_probe1;
  logic [1:0]       sum_probe1_at;
  logic [31:0]      sum_span0;
  logic [31:0]      sum_span1;
  logic [3:0][33:0] prefix_value;
  logic [3:0]       prefix_use_base;

  always_comb begin
    prefix_value[0] = {2'b00, expand_delta0};
    prefix_value[1] = {1'b0, expand_pair_low};
    prefix_value[2] = {2'b00, expand_delta2} + ((expand_part[1] == expand_part[2]) ? {1'b0, expand_pair_low} : 34'd0);
    prefix_value[3] = {1'b0, expand_pair_high} + ((expand_part[1] == expand_part[3]) ? {1'b0, expand_pair_low} : 34'd0);
    for (int k = 0; k < 4; k++) begin
      prefix_use_base[k] = ~expand_zero_base & ~expand_part[k];
    end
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
      sum_use_base <= prefix_use_base;
      sum_probe0 <= expand_probe0;
      sum_probe1 <= expand_probe1;
      sum_probe1_at <= expand_probe1_at;
      sum_span0 <= expand_span0;
      sum_span1 <= expand_span1;
    end
  end

  // ---------------------------------------------------------------------------
  // Running vertex base
  // ---------------------------------------------------------------------------
  // The base register closes the one single-cycle loop: a 32-bit add of the
  // group's last prefix sum and a select between that sum, the sum alone
  // (reload) and the held base.
  logic [31:0]      base;
  logic [3:0][33:0] full_id;
  logic [3:0]       id_overflow;
  logic [3:0]       interval_overflow;
  logic             last0_over;
  logic             last1_over;

  function automatic logic past_range(input logic [33:0] first_id, input logic [31:0] span);
    return ({1'b0, first_id} + {3'b000, span}) > 35'h0_FFFF_FFFF;
  endfunction
  logic [3:0]       good_lane;
  logic             good;
  logic             group_bad;
  logic             sum_dropped;
  logic             sum_accept;
  logic             base_drop_active;
  logic [1:0]       base_drop_tag;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      full_id[k] = (sum_use_base[k] ? {2'b00, base} : 34'd0) + sum_value[k];
      id_overflow[k] = sum_live[k] & (full_id[k][33:32] != 2'd0);
    end
    // an interval whose last ID passes the range is dropped whole
    last0_over = past_range(full_id[0], sum_span0);
    last1_over = past_range(full_id[sum_probe1_at], sum_span1);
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= 32'd0;
      base_drop_active <= 1'b0;
      base_drop_tag <= 2'd0;
      abort_valid <= 1'b0;
      abort_tag <= 2'd0;
      decode_error <= 1'b0;
      group_valid <= 1'b0;
    end
    else begin
      abort_valid <= advance & sum_valid & (sum_dropped | group_bad);
      abort_tag <= sum_tag;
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
                        ~queue_valid[0] & ~segment_end & ~flushing & (field == FIELD_MASK) &
                        ~token_valid & ~current_valid & ~expand_valid & ~sum_valid & ~group_valid;

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (fill <= 6'(QUEUE_BYTES));
      assert (queue_valid == ((QUEUE_BYTES)'(1) << fill) - (QUEUE_BYTES)'(1));
      assert (!(window_push && (window_count_after == 2'd2)));
      assert (!(token_valid && (token_kind[1] == KIND_START)));
      assert (!(token_valid && (token_kind[3] == KIND_START)));
    end
  end

endmodule
