// -----------------------------------------------------------------------------
// xprop_tb.sv
// Control outputs known from reset through a CLEAR pass
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module xprop_tb;

    localparam real PERIOD       = 1.0;
    localparam int  RESET_CYCLES = 16;
    localparam int  CYCLE_LIMIT  = 2000;

    // Both resets are low from time 0. The core outputs are known from edge 2:
    // the pin register takes rst_n at edge 1, which closes the stream ports
    // in release 1.4 and asserts the core reset in release 1.0. The
    // divider loads its phase at edge 2, so the clock gate passes a clean bus
    // edge at edge 3 or 4, the bus reset pin register holds 0 after it, and the
    // bus registers are reset at the next bus edge, edge 5 or 6.
    localparam int  CORE_KNOWN_EDGE = 2;
    localparam int  BUS_KNOWN_EDGE  = 6;

    localparam logic [11:0] REG_CONTROL = 12'h000;
    localparam logic [11:0] REG_STATUS  = 12'h004;
    localparam int          STATUS_IDLE = 0;
    localparam int          STATUS_BUSY = 1;

    // -------------------------------------------------------------------------
    // Design under test
    // -------------------------------------------------------------------------

    logic         clk           = 1'b0;
    logic         rst_n         = 1'b0;
    logic         axi_phase     = 1'b0;
    logic         s_axi_aresetn = 1'b0;

    logic [11:0]  s_axi_awaddr  = '0;
    logic         s_axi_awvalid = 1'b0;
    logic [31:0]  s_axi_wdata   = '0;
    logic [3:0]   s_axi_wstrb   = '0;
    logic         s_axi_wvalid  = 1'b0;
    logic         s_axi_bready  = 1'b0;
    logic [11:0]  s_axi_araddr  = '0;
    logic         s_axi_arvalid = 1'b0;
    logic         s_axi_rready  = 1'b0;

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
    logic [7:0]   scan_out;

    feu dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .axi_phase     (axi_phase),
        .seg_data      (128'd0),
        .seg_keep      (16'd0),
        .seg_first     (1'b0),
        .seg_last      (1'b0),
        .seg_valid     (1'b0),
        .seg_ready     (seg_ready),
        .fr_data       (fr_data),
        .fr_valid      (fr_valid),
        .fr_ready      (1'b1),
        .ro_data       (ro_data),
        .ro_valid      (ro_valid),
        .ro_ready      (1'b1),
        .ri_data       (96'd0),
        .ri_valid      (1'b0),
        .ri_ready      (ri_ready),
        .s_axi_aresetn (s_axi_aresetn),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // -------------------------------------------------------------------------
    // Clock and bus phase
    // -------------------------------------------------------------------------

    // The phase is high in every second core cycle, so the even edges are the
    // bus clock's rising edges.
    int edges = 0;

    always #(PERIOD / 2) clk = ~clk;

    always @(posedge clk) begin
        edges     <= edges + 1;
        axi_phase <= ~axi_phase;
    end

    task automatic bus_edge();
        do begin
            @(posedge clk);
        end while (!axi_phase);
    endtask

    // -------------------------------------------------------------------------
    // Unknown-value monitor
    // -------------------------------------------------------------------------

    int    samples       = 0;
    int    unknown_count = 0;
    string first_unknown = "";

    task automatic check_group(string group, logic [15:0] values, int known_edge);
        if (edges >= known_edge) begin
            samples++;
            if ($isunknown(values)) begin
                unknown_count++;
                if (first_unknown == "") begin
                    first_unknown = $sformatf("%s = %b after edge %0d", group, values, edges);
                end
            end
        end
    endtask

    task automatic check_outputs();
        check_group("seg_ready ri_ready fr_valid ro_valid scan_out",
                    {4'd0, seg_ready, ri_ready, fr_valid, ro_valid, scan_out}, CORE_KNOWN_EDGE);
        check_group("awready wready arready bvalid rvalid",
                    {11'd0, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid},
                    BUS_KNOWN_EDGE);
    endtask

    // Sampled at the rising edge, as the neighbours' registers see them, and
    // in the middle of each cycle.
    always @(posedge clk) check_outputs();
    always @(negedge clk) check_outputs();

    // -------------------------------------------------------------------------
    // AXI4-Lite master
    // -------------------------------------------------------------------------

    task automatic axi_write(logic [11:0] address, logic [31:0] data);
        bit address_taken = 0;
        bit data_taken    = 0;
        @(negedge clk);
        s_axi_awaddr  = address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata   = data;
        s_axi_wstrb   = 4'hF;
        s_axi_wvalid  = 1'b1;
        s_axi_bready  = 1'b1;
        while (!(address_taken && data_taken)) begin
            bus_edge();
            address_taken |= s_axi_awvalid && s_axi_awready;
            data_taken    |= s_axi_wvalid && s_axi_wready;
            @(negedge clk);
            s_axi_awvalid = s_axi_awvalid && !address_taken;
            s_axi_wvalid  = s_axi_wvalid && !data_taken;
        end
        do begin
            bus_edge();
        end while (!s_axi_bvalid);
        @(negedge clk);
        s_axi_bready = 1'b0;
    endtask

    task automatic axi_read(logic [11:0] address, output logic [31:0] data);
        @(negedge clk);
        s_axi_araddr  = address;
        s_axi_arvalid = 1'b1;
        s_axi_rready  = 1'b1;
        do begin
            bus_edge();
        end while (!s_axi_arready);
        @(negedge clk);
        s_axi_arvalid = 1'b0;
        do begin
            bus_edge();
        end while (!s_axi_rvalid);
        data = s_axi_rdata;
        @(negedge clk);
        s_axi_rready = 1'b0;
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    task automatic finish_run(bit passed, string message);
        if (unknown_count != 0) begin
            $display("xprop: FAIL %0d of %0d samples unknown, first %s; %s", unknown_count, samples,
                     first_unknown, message);
            $fatal(1);
        end
        if (!passed) begin
            $display("xprop: FAIL %s", message);
            $fatal(1);
        end
        $display("xprop: PASS %0d samples known from edge %0d (core) and %0d (bus) to edge %0d; %s",
                 samples, CORE_KNOWN_EDGE, BUS_KNOWN_EDGE, edges, message);
        $finish;
    endtask

    // The block's assertions are disabled by its core reset, which is known
    // only once the last register of its reset pipeline is loaded, so they
    // are held off until then.
    localparam int ASSERT_EDGE = 5;

    initial begin
        $assertoff(0, dut);
        repeat (ASSERT_EDGE) @(negedge clk);
        $asserton(0, dut);
    end

    initial begin
        logic [31:0] status;
        int          clear_start;
        int          idle_edge;
        bit          busy_seen;

        repeat (RESET_CYCLES) @(negedge clk);
        rst_n         = 1'b1;
        s_axi_aresetn = 1'b1;

        axi_write(REG_CONTROL, 32'h1);
        clear_start = edges;
        busy_seen   = 0;

        do begin
            axi_read(REG_STATUS, status);
            if ($isunknown(status)) begin
                finish_run(0, $sformatf("STATUS read as %b", status));
            end
            busy_seen |= status[STATUS_BUSY];
        end while (!status[STATUS_IDLE] || status[STATUS_BUSY]);
        idle_edge = edges;

        if (!busy_seen) begin
            finish_run(0, "STATUS never showed BUSY after the CLEAR write");
        end
        repeat (16) @(negedge clk);
        finish_run(1, $sformatf("CLEAR written by edge %0d, idle again by edge %0d", clear_start, idle_edge));
    end

    initial begin
        #(CYCLE_LIMIT * PERIOD);
        finish_run(0, $sformatf("sequence not finished after %0d cycles", CYCLE_LIMIT));
    end

endmodule
