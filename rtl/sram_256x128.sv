// -----------------------------------------------------------------------------
// sram_256x128.sv
// Wrapper of the 256x128 single-port SRAM macro
// -----------------------------------------------------------------------------

module sram_256x128 (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         chip_enable,
    input  logic         write_enable,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

    // The macro is disabled in scan shift, while the registers that drive it
    // carry chain data.
    logic macro_enable;

    assign macro_enable = chip_enable & ~scan_en;

    fakeram_256x128 u_ram (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write_enable),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (macro_enable)
    );

endmodule
