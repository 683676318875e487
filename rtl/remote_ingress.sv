// -----------------------------------------------------------------------------
// remote_ingress.sv
// Remote-in port register, skid and crossbar lane
// -----------------------------------------------------------------------------

module remote_ingress (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [95:0] ri_data,
    input  logic        ri_valid,
    output logic        ri_ready,

    input  logic [31:11] range_base,
    input  logic        remote_close,

    output logic        remote_valid,
    output logic [10:0] remote_index,
    output logic [63:0] remote_mask,
    input  logic        remote_taken,

    output logic        remote_received,
    output logic        remote_error,
    output logic        ingress_empty
);

    // -------------------------------------------------------------------------
    // Input register at the pins
    // -------------------------------------------------------------------------

    logic        ready_q;
    logic        input_valid_q;
    logic        input_local_q;
    logic [10:0] input_index_q;
    logic [63:0] input_mask_q;
    logic        transfer;

    assign transfer = ri_valid & ready_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid_q <= 1'b0;
        end else begin
            input_valid_q <= transfer;
        end
    end

    // The local test is made before the register, because the path from this
    // register to the bank bus launch is the tight one.
    always_ff @(posedge clk) begin
        if (transfer) begin
            input_local_q <= (ri_data[31:11] == range_base);
            input_index_q <= ri_data[10:0];
            input_mask_q  <= ri_data[95:32];
        end
    end

    // -------------------------------------------------------------------------
    // Two-entry skid
    // -------------------------------------------------------------------------

    logic        input_pass;
    logic [1:0]  skid_count_q;
    logic [1:0]  skid_count_next;
    logic [10:0] skid_index_q [2];
    logic [63:0] skid_mask_q  [2];
    logic        skid_push;
    logic        skid_pop;
    logic        push_slot;

    assign input_pass = input_valid_q & input_local_q;
    assign skid_pop   = (skid_count_q != 2'd0) & remote_taken;
    assign skid_push  = input_pass & ((skid_count_q != 2'd0) | ~remote_taken);
    assign push_slot  = skid_count_q[1] | (skid_count_q[0] & ~skid_pop);

    assign skid_count_next = skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_count_q <= 2'd0;
        end else begin
            skid_count_q <= skid_count_next;
        end
    end

    always_ff @(posedge clk) begin
        if (skid_pop) begin
            skid_index_q[0] <= skid_index_q[1];
            skid_mask_q[0]  <= skid_mask_q[1];
        end
        if (skid_push) begin
            skid_index_q[push_slot] <= input_index_q;
            skid_mask_q[push_slot]  <= input_mask_q;
        end
    end

    // -------------------------------------------------------------------------
    // Ready register
    // -------------------------------------------------------------------------

    // Ready is raised only when the skid is empty, so the two records that can
    // still arrive after a stall always find room.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= ~remote_close & (skid_count_next == 2'd0);
        end
    end

    assign ri_ready = ready_q;

    // -------------------------------------------------------------------------
    // Crossbar lane and status
    // -------------------------------------------------------------------------

    assign remote_valid    = (skid_count_q != 2'd0) | input_pass;
    assign remote_index    = (skid_count_q != 2'd0) ? skid_index_q[0] : input_index_q;
    assign remote_mask     = (skid_count_q != 2'd0) ? skid_mask_q[0] : input_mask_q;

    assign remote_received = input_valid_q;
    assign remote_error    = input_valid_q & ~input_local_q;
    assign ingress_empty   = ~input_valid_q & (skid_count_q == 2'd0);

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

    skid_overflow: assert property (@(posedge clk) disable iff (!rst_n)
        skid_push |-> (skid_count_q != 2'd2) || skid_pop);

endmodule
