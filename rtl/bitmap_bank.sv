// -----------------------------------------------------------------------------
// bitmap_bank.sv
// Seen and next bitmaps of one bank with update engine
// -----------------------------------------------------------------------------

module bitmap_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        bus_valid,
    input  logic [7:0]  bus_word,
    input  logic [63:0] bus_mask,

    input  logic        sweep_read,
    input  logic        clear_write,
    input  logic [7:0]  command_word,
    input  logic [6:0]  source_count,

    output logic [63:0] result,
    output logic        bank_write,
    output logic        bank_empty
);

    // -------------------------------------------------------------------------
    // Bus station
    // -------------------------------------------------------------------------

    logic        station_valid_q;
    logic [7:0]  station_word_q;
    logic [63:0] station_mask_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            station_valid_q <= 1'b0;
        end else begin
            station_valid_q <= bus_valid;
        end
    end

    // The bus holds its value between updates, so the station data needs no
    // load enable.
    always_ff @(posedge clk) begin
        station_word_q <= bus_word;
        station_mask_q <= bus_mask;
    end

    // -------------------------------------------------------------------------
    // Receive register
    // -------------------------------------------------------------------------

    // An update is read from next in the cycle after it reaches the station
    // and written back in the cycle after that. The queue sends at most every
    // second cycle, so reads and writes alternate and a word is never read
    // while an earlier update of it waits for its write.
    logic        receive_valid_q;
    logic        sweep_write_q;
    logic [7:0]  receive_word_q;
    logic [63:0] receive_mask_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            receive_valid_q <= 1'b0;
            sweep_write_q   <= 1'b0;
        end else begin
            receive_valid_q <= station_valid_q;
            sweep_write_q   <= sweep_read;
        end
    end

    always_ff @(posedge clk) begin
        receive_word_q <= station_valid_q ? station_word_q : command_word;
        receive_mask_q <= station_mask_q;
    end

    // -------------------------------------------------------------------------
    // Active sources
    // -------------------------------------------------------------------------

    logic [63:0] active;

    always_comb begin
        for (int source = 0; source < 64; source++) begin
            active[source] = 7'(source) < source_count;
        end
    end

    // -------------------------------------------------------------------------
    // Bitmap SRAMs
    // -------------------------------------------------------------------------

    logic        next_enable;
    logic        next_write;
    logic [7:0]  next_address;
    logic [63:0] next_write_data;
    logic [63:0] next_read_data;
    logic        seen_enable;
    logic        seen_write;
    logic [7:0]  seen_address;
    logic [63:0] seen_write_data;
    logic [63:0] seen_read_data;
    logic        write_back;

    assign write_back = receive_valid_q | sweep_write_q;

    assign next_enable     = station_valid_q | write_back | sweep_read | clear_write;
    assign next_write      = write_back | clear_write;
    assign next_address    = write_back ? receive_word_q : (station_valid_q ? station_word_q : command_word);
    assign next_write_data = {64{receive_valid_q}} & (next_read_data | receive_mask_q);

    assign seen_enable     = sweep_write_q | sweep_read | clear_write;
    assign seen_write      = sweep_write_q | clear_write;
    assign seen_address    = sweep_write_q ? receive_word_q : command_word;
    assign seen_write_data = {64{sweep_write_q}} & (seen_read_data | (next_read_data & active));

    sram_256x64 u_next (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (next_enable),
        .write_enable (next_write),
        .address      (next_address),
        .write_data   (next_write_data),
        .read_data    (next_read_data)
    );

    sram_256x64 u_seen (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (seen_enable),
        .write_enable (seen_write),
        .address      (seen_address),
        .write_data   (seen_write_data),
        .read_data    (seen_read_data)
    );

    // -------------------------------------------------------------------------
    // Return bus
    // -------------------------------------------------------------------------

    // The result register holds zero outside a sweep result, so the return
    // buses of all banks can be ORed at the centre.
    always_ff @(posedge clk) begin
        result <= {64{sweep_write_q}} & next_read_data & ~seen_read_data & active;
    end

    assign bank_write = receive_valid_q;
    assign bank_empty = ~station_valid_q & ~receive_valid_q;

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

    read_during_write: assert property (@(posedge clk) disable iff (!rst_n)
        station_valid_q |-> !receive_valid_q);

    update_during_pass: assert property (@(posedge clk) disable iff (!rst_n)
        station_valid_q |-> !(sweep_read || sweep_write_q || clear_write));

    command_overlap: assert property (@(posedge clk) disable iff (!rst_n)
        !(sweep_read && clear_write) && !(sweep_write_q && clear_write));

endmodule
