// -----------------------------------------------------------------------------
// sram_256x64.sv
// Wrapper of the 256x64 single-port SRAM macro
// -----------------------------------------------------------------------------

module sram_256x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        chip_enable,
    input  logic        write_enable,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    // The macro is disabled in scan shift, while the registers that drive it
    // carry chain data.
    logic macro_enable;

    assign macro_enable = chip_enable & ~scan_en;

    fakeram_256x64 u_ram (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write_enable),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (macro_enable)
    );

endmodule
