// -----------------------------------------------------------------------------
// level_sweep.sv
// Command sequencer for the sweep and clear passes
// -----------------------------------------------------------------------------

module level_sweep #(
    parameter int OUTPUT_CREDITS = 9
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        cmd_clear,
    input  logic        cmd_sweep,
    input  logic [6:0]  source_count,

    input  logic        front_idle,
    input  logic        ingress_empty,
    input  logic [7:0]  queue_empty,
    input  logic [7:0]  bank_empty,

    output logic        accept_new_segments,
    output logic        remote_close,
    output logic        idle,
    output logic        busy,
    output logic        clear_start,

    output logic [7:0]  sweep_read,
    output logic        clear_write,
    output logic [7:0]  command_word,
    output logic [6:0]  pass_source_count,

    output logic        issue_valid,
    output logic [10:0] issue_index,
    input  logic        record_sent,
    input  logic        record_dropped
);

    localparam int CREDIT_WIDTH = $clog2(OUTPUT_CREDITS + 1);

    typedef enum logic [1:0] {
        IDLE  = 2'd0,
        DRAIN = 2'd1,
        CLOSE = 2'd2,
        RUN   = 2'd3
    } state_t;

    // -------------------------------------------------------------------------
    // Command state
    // -------------------------------------------------------------------------

    state_t                  state_q;
    logic                    clear_pass_q;
    logic [11:0]             counter_q;
    logic [CREDIT_WIDTH-1:0] credit_q;
    logic                    path_empty;
    logic                    issue_done;
    logic                    issue;
    logic                    sweep_issue;

    assign path_empty  = front_idle & ingress_empty & (queue_empty == 8'hFF) & (bank_empty == 8'hFF);
    assign issue_done  = clear_pass_q ? counter_q[8] : counter_q[11];
    assign issue       = (state_q == RUN) & ~issue_done & (clear_pass_q | (credit_q != '0));
    assign sweep_issue = issue & ~clear_pass_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state_q      <= IDLE;
            clear_pass_q <= 1'b0;
        end else begin
            case (state_q)
                IDLE: begin
                    if (cmd_clear || cmd_sweep) begin
                        state_q      <= DRAIN;
                        clear_pass_q <= cmd_clear;
                    end
                end
                DRAIN: begin
                    if (path_empty) begin
                        state_q <= CLOSE;
                    end
                end
                CLOSE: begin
                    if (path_empty) begin
                        state_q <= RUN;
                    end
                end
                RUN: begin
                    if (issue_done && (clear_pass_q || (credit_q == CREDIT_WIDTH'(OUTPUT_CREDITS)))) begin
                        state_q <= IDLE;
                    end
                end
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Pass counter and source count
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            counter_q <= 12'd0;
        end else if (state_q == CLOSE) begin
            counter_q <= 12'd0;
        end else if (issue) begin
            counter_q <= counter_q + 12'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pass_source_count <= 7'd0;
        end else if (state_q == CLOSE) begin
            pass_source_count <= source_count;
        end
    end

    // -------------------------------------------------------------------------
    // Output credits
    // -------------------------------------------------------------------------

    // One credit stands for one slot of the output FIFO or the output register.
    // A read takes one, and it comes back when the record leaves the block or
    // when the result is zero and no record is made.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_q <= CREDIT_WIDTH'(OUTPUT_CREDITS);
        end else begin
            credit_q <= credit_q - CREDIT_WIDTH'(sweep_issue) + CREDIT_WIDTH'(record_sent) + CREDIT_WIDTH'(record_dropped);
        end
    end

    // -------------------------------------------------------------------------
    // Issue registers
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sweep_read  <= 8'h00;
            clear_write <= 1'b0;
            clear_start <= 1'b0;
            issue_valid <= 1'b0;
        end else begin
            sweep_read  <= {8{sweep_issue}} & (8'h01 << counter_q[2:0]);
            clear_write <= issue & clear_pass_q;
            clear_start <= issue & clear_pass_q & (counter_q[7:0] == 8'd0);
            issue_valid <= sweep_issue;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            command_word <= clear_pass_q ? counter_q[7:0] : counter_q[10:3];
            issue_index  <= counter_q[10:0];
        end
    end

    // -------------------------------------------------------------------------
    // Status and input control
    // -------------------------------------------------------------------------

    // The close is taken from the DRAIN exit condition, so ri_ready is low
    // from the edge that enters CLOSE and the check made in CLOSE sees the
    // last record that the port could take.
    assign accept_new_segments = state_q == IDLE;
    assign remote_close        = ((state_q == DRAIN) & path_empty) | (state_q == CLOSE) | (state_q == RUN);
    assign busy                = state_q != IDLE;
    assign idle                = (state_q == IDLE) & path_empty;

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

    credit_range: assert property (@(posedge clk) disable iff (!rst_n)
        credit_q <= CREDIT_WIDTH'(OUTPUT_CREDITS));

    credit_underflow: assert property (@(posedge clk) disable iff (!rst_n)
        !(sweep_issue && credit_q == '0));

    command_while_busy: assert property (@(posedge clk) disable iff (!rst_n)
        (cmd_clear || cmd_sweep) |-> (state_q == IDLE) && !(cmd_clear && cmd_sweep));

endmodule
