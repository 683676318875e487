// -----------------------------------------------------------------------------
// frontier_merge.sv
// Return-bus merge, output FIFO and frontier-out register
// -----------------------------------------------------------------------------

module frontier_merge #(
    parameter int FIFO_DEPTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [7:0][63:0] bank_result,
    input  logic             issue_valid,
    input  logic [10:0]      issue_index,
    input  logic [31:0]      level,
    input  logic [31:11]     range_base,

    output logic [127:0]     fr_data,
    output logic             fr_valid,
    input  logic             fr_ready,

    output logic             frontier_sent,
    output logic             record_dropped
);

    localparam int POINTER_WIDTH = $clog2(FIFO_DEPTH);
    localparam int COUNT_WIDTH   = $clog2(FIFO_DEPTH + 1);

    // -------------------------------------------------------------------------
    // Index pipeline
    // -------------------------------------------------------------------------

    // The index follows its read through the bank (SRAM read, result register)
    // and the return station, three cycles behind the issue register.
    logic [2:0]  tag_valid_q;
    logic [10:0] tag_index_q [3];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_valid_q <= 3'b000;
        end else begin
            tag_valid_q <= {tag_valid_q[1:0], issue_valid};
        end
    end

    always_ff @(posedge clk) begin
        tag_index_q[0] <= issue_index;
        tag_index_q[1] <= tag_index_q[0];
        tag_index_q[2] <= tag_index_q[1];
    end

    // -------------------------------------------------------------------------
    // Return station
    // -------------------------------------------------------------------------

    // Only the bank that was read holds a non-zero result, so the eight
    // return buses are ORed before one shared station register.
    logic [63:0] bank_any;
    logic [63:0] station_q;

    always_comb begin
        bank_any = 64'd0;
        for (int bank = 0; bank < 8; bank++) begin
            bank_any = bank_any | bank_result[bank];
        end
    end

    always_ff @(posedge clk) begin
        station_q <= bank_any;
    end

    // -------------------------------------------------------------------------
    // Merge register
    // -------------------------------------------------------------------------

    logic        merge_valid_q;
    logic [63:0] merge_result_q;
    logic [10:0] merge_index_q;
    logic        station_nonzero;

    assign station_nonzero = station_q != 64'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            merge_valid_q  <= 1'b0;
            record_dropped <= 1'b0;
        end else begin
            merge_valid_q  <= tag_valid_q[2] & station_nonzero;
            record_dropped <= tag_valid_q[2] & ~station_nonzero;
        end
    end

    always_ff @(posedge clk) begin
        merge_result_q <= station_q;
        merge_index_q  <= tag_index_q[2];
    end

    // -------------------------------------------------------------------------
    // Output FIFO
    // -------------------------------------------------------------------------

    logic                     output_load;
    logic [COUNT_WIDTH-1:0]   fifo_count_q;
    logic [POINTER_WIDTH-1:0] fifo_read_q;
    logic [POINTER_WIDTH-1:0] fifo_write_q;
    logic [63:0]              fifo_result_q [FIFO_DEPTH];
    logic [10:0]              fifo_index_q  [FIFO_DEPTH];
    logic                     fifo_stored;
    logic                     fifo_push;
    logic                     fifo_pop;

    assign output_load = fr_ready | ~fr_valid;
    assign fifo_stored = fifo_count_q != '0;
    assign fifo_pop    = output_load & fifo_stored;
    assign fifo_push   = merge_valid_q & (fifo_stored | ~output_load);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fifo_count_q <= '0;
            fifo_read_q  <= '0;
            fifo_write_q <= '0;
        end else begin
            fifo_count_q <= fifo_count_q + COUNT_WIDTH'(fifo_push) - COUNT_WIDTH'(fifo_pop);
            if (fifo_pop) begin
                fifo_read_q <= (fifo_read_q == POINTER_WIDTH'(FIFO_DEPTH - 1)) ? '0 : fifo_read_q + 1'b1;
            end
            if (fifo_push) begin
                fifo_write_q <= (fifo_write_q == POINTER_WIDTH'(FIFO_DEPTH - 1)) ? '0 : fifo_write_q + 1'b1;
            end
        end
    end

    // Every merged record is written into the free slot at the write pointer,
    // and only the pointer waits for fr_ready. This keeps the late ready pin
    // off the enables of the FIFO storage.
    always_ff @(posedge clk) begin
        if (merge_valid_q) begin
            fifo_result_q[fifo_write_q] <= merge_result_q;
            fifo_index_q[fifo_write_q]  <= merge_index_q;
        end
    end

    // -------------------------------------------------------------------------
    // Frontier-out register
    // -------------------------------------------------------------------------

    // fr_ready goes straight into the load enable, so a record is offered
    // until it is taken and a one-cycle drop of ready loses nothing.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fr_valid      <= 1'b0;
            frontier_sent <= 1'b0;
        end else begin
            frontier_sent <= fr_valid & fr_ready;
            if (output_load) begin
                fr_valid <= fifo_stored | merge_valid_q;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (output_load) begin
            fr_data[127:96] <= level;
            fr_data[95:32]  <= fifo_stored ? fifo_result_q[fifo_read_q] : merge_result_q;
            fr_data[31:11]  <= range_base;
            fr_data[10:0]   <= fifo_stored ? fifo_index_q[fifo_read_q] : merge_index_q;
        end
    end

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

    fifo_overflow: assert property (@(posedge clk) disable iff (!rst_n)
        fifo_push |-> (fifo_count_q != COUNT_WIDTH'(FIFO_DEPTH)) || fifo_pop);

    single_return: assert property (@(posedge clk) disable iff (!rst_n)
        !tag_valid_q[1] |-> (bank_any == 64'd0));

endmodule
