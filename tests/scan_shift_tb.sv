// -----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift through every scan chain of the netlist
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

    import scan_chain_pkg::*;

    // Bits shifted in beyond the chain length, so that every flop is loaded
    // and the output is compared over more than a whole chain.
    localparam int EXTRA_BITS   = 256;
    localparam real SCAN_PERIOD = 10.0;

    // -------------------------------------------------------------------------
    // Design under test
    // -------------------------------------------------------------------------

    logic         clk = 1'b0;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;

    logic         seg_ready;
    logic [127:0] fr_data;
    logic         fr_valid;
    logic [95:0]  ro_data;
    logic         ro_valid;
    logic         ri_ready;
    logic         s_axi_awready;
    logic         s_axi_wready;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_bvalid;
    logic         s_axi_arready;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         s_axi_rvalid;

    feu dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .axi_phase     (1'b0),
        .seg_data      (128'd0),
        .seg_keep      (16'd0),
        .seg_first     (1'b0),
        .seg_last      (1'b0),
        .seg_valid     (1'b0),
        .seg_ready     (seg_ready),
        .fr_data       (fr_data),
        .fr_valid      (fr_valid),
        .fr_ready      (1'b0),
        .ro_data       (ro_data),
        .ro_valid      (ro_valid),
        .ro_ready      (1'b0),
        .ri_data       (96'd0),
        .ri_valid      (1'b0),
        .ri_ready      (ri_ready),
        .s_axi_aresetn (1'b1),
        .s_axi_awaddr  (12'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b0),
        .s_axi_araddr  (12'd0),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b0),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    always #(SCAN_PERIOD / 2) clk = ~clk;

    // -------------------------------------------------------------------------
    // Patterns
    // -------------------------------------------------------------------------

    // One 32-bit Galois LFSR a chain, each from its own seed, so that a chain
    // that shows another chain's data fails too.
    int  longest;
    bit  patterns [CHAIN_COUNT][$];

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            logic [31:0] state;
            state = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
            for (int index = 0; index < CHAIN_LENGTH[chain] + EXTRA_BITS; index++) begin
                state = state[0] ? (state >> 1) ^ 32'hA300_0000 : state >> 1;
                patterns[chain].push_back(state[0]);
            end
            longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
        end
    end

    // -------------------------------------------------------------------------
    // Shift and compare
    // -------------------------------------------------------------------------

    // Bit n enters at rising edge n + 1 and leaves the last flop after edge
    // n + LENGTH, so it is compared at the falling edge after that one.
    int checked    [CHAIN_COUNT];
    int mismatches [CHAIN_COUNT];
    int first_miss [CHAIN_COUNT];

    initial begin
        int edges;
        int failed;

        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            checked[chain]    = 0;
            mismatches[chain] = 0;
            first_miss[chain] = -1;
        end
        #0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            scan_in[chain] = patterns[chain][0];
        end

        edges = 0;
        while (edges < 2 * longest + EXTRA_BITS) begin
            @(negedge clk);
            edges++;
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                int index;
                int length;
                length = CHAIN_LENGTH[chain];
                index  = edges - length;
                if (index >= 0 && index < length + EXTRA_BITS) begin
                    checked[chain]++;
                    if (scan_out[chain] !== (patterns[chain][index] ^ CHAIN_INVERTS[chain])) begin
                        mismatches[chain]++;
                        if (first_miss[chain] < 0) begin
                            first_miss[chain] = edges;
                        end
                    end
                end
                scan_in[chain] = (edges < length + EXTRA_BITS) ? patterns[chain][edges] : 1'b0;
            end
        end

        failed = 0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong%s", chain,
                     CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "not inverting",
                     checked[chain], mismatches[chain],
                     (first_miss[chain] < 0) ? "" : $sformatf(", first after edge %0d", first_miss[chain]));
            if (mismatches[chain] != 0 || checked[chain] != CHAIN_LENGTH[chain] + EXTRA_BITS) begin
                failed++;
            end
        end
        if (failed != 0) begin
            $display("scan_shift: FAIL %0d of %0d chains", failed, CHAIN_COUNT);
            $fatal(1);
        end
        $display("scan_shift: PASS %0d chains shifted, each compared over its length plus %0d bits",
                 CHAIN_COUNT, EXTRA_BITS);
        $finish;
    end

endmodule
