// -----------------------------------------------------------------------------
// bank_queue.sv
// Per-bank update queue with two enqueues a cycle
// -----------------------------------------------------------------------------

module bank_queue #(
    parameter int QUEUE_DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        primary_valid,
    input  logic [7:0]  primary_word,
    input  logic [63:0] primary_mask,
    input  logic        secondary_valid,
    input  logic [7:0]  secondary_word,
    input  logic [63:0] secondary_mask,
    input  logic        remote_request,
    input  logic [7:0]  remote_word,
    input  logic [63:0] remote_mask,
    output logic        room_one,
    output logic        room_two,

    output logic        bus_valid,
    output logic [7:0]  bus_word,
    output logic [63:0] bus_mask,

    output logic        queue_empty
);

    localparam int DEPTH       = QUEUE_DEPTH;
    localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

    logic                   bus_valid_q;
    logic [DEPTH-1:0]       entry_valid_q;
    logic [7:0]             entry_word_q [DEPTH];
    logic [63:0]            entry_mask_q [DEPTH];
    logic [DEPTH-1:0]       head_q;
    logic [DEPTH-1:0]       tail_q;
    logic [COUNT_WIDTH-1:0] count_q;
    logic [1:0]             arrival_valid_q;
    logic [7:0]             arrival_word_q [2];
    logic [63:0]            arrival_mask_q [2];
    logic                   stored;

    assign stored = count_q != '0;

    // -------------------------------------------------------------------------
    // Direct remote path
    // -------------------------------------------------------------------------

    // A remote update that finds the whole queue idle goes straight to the bus
    // register, which keeps the remote latency at four cycles. The crossbar
    // grants the remote lane whenever the queue is idle, so this needs only
    // the bank decode and no arbitration.
    logic quiet;
    logic direct;

    assign quiet  = ~bus_valid_q & ~stored & (arrival_valid_q == 2'b00);
    assign direct = quiet & remote_request;

    // -------------------------------------------------------------------------
    // Arrival registers
    // -------------------------------------------------------------------------

    // Granted updates wait here for one cycle, so the merge compare starts
    // from registers and not from the crossbar arbitration.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            arrival_valid_q <= 2'b00;
        end else begin
            arrival_valid_q <= {secondary_valid & ~direct, primary_valid};
        end
    end

    always_ff @(posedge clk) begin
        arrival_word_q[0] <= primary_word;
        arrival_mask_q[0] <= primary_mask;
        arrival_word_q[1] <= secondary_word;
        arrival_mask_q[1] <= secondary_mask;
    end

    // Two arrivals for one word are joined, so the storage never holds two
    // entries of one word and at most one entry matches an arrival.
    logic        same_word;
    logic        first_valid;
    logic [7:0]  first_word;
    logic [63:0] first_mask;
    logic        second_valid;
    logic [7:0]  second_word;
    logic [63:0] second_mask;

    assign same_word    = (arrival_valid_q == 2'b11) & (arrival_word_q[0] == arrival_word_q[1]);
    assign first_valid  = arrival_valid_q[0];
    assign first_word   = arrival_word_q[0];
    assign first_mask   = arrival_mask_q[0] | ({64{same_word}} & arrival_mask_q[1]);
    assign second_valid = arrival_valid_q[1] & ~same_word;
    assign second_word  = arrival_word_q[1];
    assign second_mask  = arrival_mask_q[1];

    // -------------------------------------------------------------------------
    // Send, pop and bypass
    // -------------------------------------------------------------------------

    // The bank takes one update every second cycle (read, then write), so an
    // update is sent only when the bus was idle in the cycle before.
    logic pop;
    logic bypass_first;
    logic bypass_second;
    logic send;

    assign pop           = ~bus_valid_q & stored;
    assign bypass_first  = ~bus_valid_q & ~stored & first_valid;
    assign bypass_second = ~bus_valid_q & ~stored & ~first_valid & second_valid;
    assign send          = pop | bypass_first | bypass_second | direct;

    // -------------------------------------------------------------------------
    // Merge and append
    // -------------------------------------------------------------------------

    // The entry that leaves in this cycle takes no merge. An update of its
    // word becomes a new entry instead.
    logic [DEPTH-1:0] open_entry;
    logic [DEPTH-1:0] first_hit;
    logic [DEPTH-1:0] second_hit;
    logic             append_first;
    logic             append_second;
    logic [DEPTH-1:0] second_slot;
    logic [DEPTH-1:0] write_first;
    logic [DEPTH-1:0] write_second;

    assign open_entry = entry_valid_q & ~({DEPTH{pop}} & head_q);

    always_comb begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            first_hit[entry]  = first_valid & open_entry[entry] & (entry_word_q[entry] == first_word);
            second_hit[entry] = second_valid & open_entry[entry] & (entry_word_q[entry] == second_word);
        end
    end

    assign append_first  = first_valid & (first_hit == '0) & ~bypass_first;
    assign append_second = second_valid & (second_hit == '0) & ~bypass_second;
    assign second_slot   = append_first ? {tail_q[DEPTH-2:0], tail_q[DEPTH-1]} : tail_q;
    assign write_first   = {DEPTH{append_first}} & tail_q;
    assign write_second  = {DEPTH{append_second}} & second_slot;

    // Each entry bit takes the first arrival, the second arrival or its own
    // value, ORed together, which maps onto one AND-OR cell per bit.
    logic [DEPTH-1:0] take_first;
    logic [DEPTH-1:0] take_second;
    logic [DEPTH-1:0] keep_entry;

    assign take_first  = write_first | first_hit;
    assign take_second = write_second | second_hit;
    assign keep_entry  = ~(write_first | write_second);

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            entry_word_q[entry] <= ({8{write_first[entry]}} & first_word) | ({8{write_second[entry]}} & second_word) | ({8{keep_entry[entry]}} & entry_word_q[entry]);
            entry_mask_q[entry] <= ({64{take_first[entry]}} & first_mask) | ({64{take_second[entry]}} & second_mask) | ({64{keep_entry[entry]}} & entry_mask_q[entry]);
        end
    end

    // -------------------------------------------------------------------------
    // Pointers, count and room
    // -------------------------------------------------------------------------

    logic [COUNT_WIDTH-1:0] count_next;
    logic [COUNT_WIDTH-1:0] count_bound;
    logic [DEPTH-1:0]       head_next;
    logic [DEPTH-1:0]       tail_next;

    assign count_next = count_q + COUNT_WIDTH'(append_first) + COUNT_WIDTH'(append_second) - COUNT_WIDTH'(pop);
    assign head_next  = pop ? {head_q[DEPTH-2:0], head_q[DEPTH-1]} : head_q;

    // Room counts every arrival and every granted update as an entry, also one
    // that will merge or leave at once. The flags are then low by a few
    // entries for a cycle, which keeps the merge compare out of their path.
    assign count_bound = count_q + COUNT_WIDTH'(arrival_valid_q[0]) + COUNT_WIDTH'(arrival_valid_q[1]) - COUNT_WIDTH'(pop)
                       + COUNT_WIDTH'(primary_valid) + COUNT_WIDTH'(secondary_valid);

    always_comb begin
        tail_next = tail_q;
        if (append_first && append_second) begin
            tail_next = {tail_q[DEPTH-3:0], tail_q[DEPTH-1:DEPTH-2]};
        end else if (append_first || append_second) begin
            tail_next = {tail_q[DEPTH-2:0], tail_q[DEPTH-1]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid_q <= '0;
            head_q        <= DEPTH'(1);
            tail_q        <= DEPTH'(1);
            count_q       <= '0;
            room_one      <= 1'b1;
            room_two      <= 1'b1;
        end else begin
            entry_valid_q <= open_entry | write_first | write_second;
            head_q        <= head_next;
            tail_q        <= tail_next;
            count_q       <= count_next;
            room_one      <= count_bound <= COUNT_WIDTH'(DEPTH - 1);
            room_two      <= count_bound <= COUNT_WIDTH'(DEPTH - 2);
        end
    end

    // -------------------------------------------------------------------------
    // Bus launch register
    // -------------------------------------------------------------------------

    logic [7:0]  head_word;
    logic [63:0] head_mask;

    always_comb begin
        head_word = 8'd0;
        head_mask = 64'd0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            head_word = head_word | ({8{head_q[entry]}} & entry_word_q[entry]);
            head_mask = head_mask | ({64{head_q[entry]}} & entry_mask_q[entry]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bus_valid_q <= 1'b0;
        end else begin
            bus_valid_q <= send;
        end
    end

    always_ff @(posedge clk) begin
        if (send) begin
            bus_word <= ({8{pop}} & head_word) | ({8{bypass_first}} & first_word) | ({8{bypass_second}} & second_word) | ({8{direct}} & remote_word);
            bus_mask <= ({64{pop}} & head_mask) | ({64{bypass_first}} & first_mask) | ({64{bypass_second}} & second_mask) | ({64{direct}} & remote_mask);
        end
    end

    assign bus_valid   = bus_valid_q;
    assign queue_empty = quiet;

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

    queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
        ((write_first | write_second) & entry_valid_q) == '0);

    single_match: assert property (@(posedge clk) disable iff (!rst_n)
        $onehot0(first_hit) && $onehot0(second_hit));

    direct_is_secondary: assert property (@(posedge clk) disable iff (!rst_n)
        direct |-> secondary_valid && secondary_word == remote_word && secondary_mask == remote_mask);

    depth_range: assert property (@(posedge clk) QUEUE_DEPTH >= 4 && QUEUE_DEPTH <= 12);

endmodule
