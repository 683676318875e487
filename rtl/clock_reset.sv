// -----------------------------------------------------------------------------
// clock_reset.sv
// Bus clock divider and reset pipelines
// -----------------------------------------------------------------------------

module clock_reset (
    input  logic clk,
    input  logic rst_n,
    input  logic axi_phase,
    input  logic s_axi_aresetn,
    input  logic scan_en,
    output logic core_rst_n,
    output logic axi_clk,
    output logic axi_rst_n,
    output logic bus_accept_enable
);

    // -------------------------------------------------------------------------
    // Core reset
    // -------------------------------------------------------------------------

    logic       core_reset_pin;
    logic [1:0] core_reset_stage;

    always_ff @(posedge clk) begin
        core_reset_pin   <= rst_n;
        core_reset_stage <= {core_reset_stage[0], core_reset_pin};
    end

    // Asserted as soon as the pin register holds 0, released once the whole
    // pipeline holds 1, so a short pulse on the pin still gives one interval.
    assign core_rst_n = core_reset_pin && core_reset_stage[0] && core_reset_stage[1];

    // -------------------------------------------------------------------------
    // Bus clock
    // -------------------------------------------------------------------------

    logic phase_q;
    logic divider_load;
    logic axi_enable;

    // The phase register loads the pin every cycle, so it needs no reset, and a
    // reset value would stop the bus clock while the core is held in reset.
    always_ff @(posedge clk) begin
        phase_q <= axi_phase;
    end

    assign divider_load = !core_rst_n || !axi_rst_n;

    // In reset the enable follows the pin phase. Afterwards it can only skip a
    // bus edge to realign, so a bus cycle is never shorter than two core cycles.
    always_ff @(posedge clk) begin
        if (divider_load) begin
            axi_enable <= phase_q;
        end else begin
            axi_enable <= !axi_enable && phase_q;
        end
    end

    clock_gate u_axi_gate (
        .clk         (clk),
        .enable      (axi_enable),
        .test_enable (scan_en),
        .gated_clk   (axi_clk)
    );

    // -------------------------------------------------------------------------
    // Bus reset
    // -------------------------------------------------------------------------

    logic bus_reset_pin;
    logic bus_reset_stage;

    always_ff @(posedge axi_clk) begin
        bus_reset_pin   <= s_axi_aresetn;
        bus_reset_stage <= bus_reset_pin;
    end

    assign axi_rst_n = bus_reset_pin && bus_reset_stage;

    // -------------------------------------------------------------------------
    // AXI acceptance window
    // -------------------------------------------------------------------------

    // The reset pins are looked at ahead of their registers, so the readies
    // fall at the bus edge that samples either reset low. When that edge is
    // not a bus edge, one transfer can still be taken at the next one.
    assign bus_accept_enable = rst_n && core_rst_n && s_axi_aresetn && axi_rst_n;

endmodule
