// -----------------------------------------------------------------------------
// feu_tb.sv
// Self-checking top-level testbench
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module feu_tb;

    // -------------------------------------------------------------------------
    // Register map
    // -------------------------------------------------------------------------

    localparam logic [11:0] REG_CONTROL         = 12'h000;
    localparam logic [11:0] REG_STATUS          = 12'h004;
    localparam logic [11:0] REG_RANGE_BASE      = 12'h008;
    localparam logic [11:0] REG_LEVEL           = 12'h00C;
    localparam logic [11:0] REG_SOURCE_COUNT    = 12'h010;
    localparam logic [11:0] REG_UPDATE_COUNT    = 12'h014;
    localparam logic [11:0] REG_REMOTE_SENT     = 12'h018;
    localparam logic [11:0] REG_REMOTE_RECEIVED = 12'h01C;
    localparam logic [11:0] REG_FRONTIER_COUNT  = 12'h020;
    localparam logic [11:0] REG_ERROR_COUNT     = 12'h024;

    localparam logic [31:0] COMMAND_CLEAR       = 32'h1;
    localparam logic [31:0] COMMAND_SWEEP       = 32'h2;

    localparam logic [1:0]  RESP_OKAY           = 2'b00;
    localparam logic [1:0]  RESP_SLVERR         = 2'b10;

    localparam int          SLICE               = 2048;
    localparam longint      ID_MAX              = 64'hFFFF_FFFF;
    localparam int          REQUIRED            = 0;
    localparam int          OPTIONAL            = 1;
    localparam int          DROPPED             = 2;

    // -------------------------------------------------------------------------
    // Design under test
    // -------------------------------------------------------------------------

    logic         clk           = 1'b0;
    logic         rst_n         = 1'b0;
    logic         axi_phase     = 1'b0;
    logic [127:0] seg_data      = '0;
    logic [15:0]  seg_keep      = '0;
    logic         seg_first     = 1'b0;
    logic         seg_last      = 1'b0;
    logic         seg_valid     = 1'b0;
    logic         seg_ready;
    logic [127:0] fr_data;
    logic         fr_valid;
    logic         fr_ready      = 1'b0;
    logic [95:0]  ro_data;
    logic         ro_valid;
    logic         ro_ready      = 1'b0;
    logic [95:0]  ri_data       = '0;
    logic         ri_valid      = 1'b0;
    logic         ri_ready;
    logic         s_axi_aresetn = 1'b0;
    logic [11:0]  s_axi_awaddr  = '0;
    logic         s_axi_awvalid = 1'b0;
    logic         s_axi_awready;
    logic [31:0]  s_axi_wdata   = '0;
    logic [3:0]   s_axi_wstrb   = '0;
    logic         s_axi_wvalid  = 1'b0;
    logic         s_axi_wready;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_bvalid;
    logic         s_axi_bready  = 1'b0;
    logic [11:0]  s_axi_araddr  = '0;
    logic         s_axi_arvalid = 1'b0;
    logic         s_axi_arready;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         s_axi_rvalid;
    logic         s_axi_rready  = 1'b0;
    logic         scan_en       = 1'b0;
    logic [7:0]   scan_in       = '0;
    logic [7:0]   scan_out;

    feu dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .axi_phase     (axi_phase),
        .seg_data      (seg_data),
        .seg_keep      (seg_keep),
        .seg_first     (seg_first),
        .seg_last      (seg_last),
        .seg_valid     (seg_valid),
        .seg_ready     (seg_ready),
        .fr_data       (fr_data),
        .fr_valid      (fr_valid),
        .fr_ready      (fr_ready),
        .ro_data       (ro_data),
        .ro_valid      (ro_valid),
        .ro_ready      (ro_ready),
        .ri_data       (ri_data),
        .ri_valid      (ri_valid),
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
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // -------------------------------------------------------------------------
    // Run control and reporting
    // -------------------------------------------------------------------------

    string       test_name      = "workload";
    int          seed           = 1;
    real         period_ns      = 1.0;
    int          error_total    = 0;
    int          watchdog_edges = 200000;
    int          remote_latency_max = 7;
    int          sweep_latency_max  = 6;

    int          edge_number    = 0;
    int          slot_edge      = 0;

    function automatic void fail(string message);
        error_total++;
        if (error_total <= 25) begin
            $display("ERROR edge %0d: %s", slot_edge, message);
        end
    endfunction

    function automatic void finish_run();
        if (error_total == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL: %0d errors in test %s", error_total, test_name);
            $fatal(1, "testbench failed");
        end
    endfunction

    function automatic void abort_run(string message);
        fail(message);
        finish_run();
    endfunction

    // Seeded generator of the bench's own, so that a run repeats in every
    // simulator whatever $urandom does.
    longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

    function automatic int unsigned random32();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[63:32];
    endfunction

    function automatic int unsigned random_below(int unsigned limit);
        return random32() % limit;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random_below(high - low + 1));
    endfunction

    function automatic bit chance(int permille);
        return random_below(1000) < permille;
    endfunction

    function automatic logic [63:0] random_mask(int style);
        logic [63:0] mask;
        mask = 64'h0;
        case (style)
            0: mask = 64'h1 << random_below(64);
            1: begin
                for (int k = random_range(1, 3); k > 0; k--) begin
                    mask |= 64'h1 << random_below(64);
                end
            end
            default: mask = {random32(), random32()} & {random32(), random32()};
        endcase
        if (mask == 64'h0) begin
            mask = 64'h1 << random_below(64);
        end
        return mask;
    endfunction

    // -------------------------------------------------------------------------
    // Clock, bus phase and reset model
    // -------------------------------------------------------------------------

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0) clk = ~clk;
        end
    end

    always @(posedge clk) begin
        edge_number <= edge_number + 1;
    end

    // Divider and reset pipelines as the interface defines them. The bench
    // drives and samples the AXI port only at the bus edges this predicts.
    logic       model_phase     = 1'b0;
    logic       model_bus_edge  = 1'b0;
    logic [2:0] model_core_pipe = 3'b000;
    logic [1:0] model_bus_pipe  = 2'b00;
    wire        model_core_reset = model_core_pipe != 3'b111;
    wire        model_bus_reset  = model_bus_pipe != 2'b11;

    always @(posedge clk) begin
        model_phase     <= axi_phase;
        model_core_pipe <= {model_core_pipe[1:0], rst_n};
        if (model_bus_edge) begin
            model_bus_pipe <= {model_bus_pipe[0], s_axi_aresetn};
        end
        if (model_core_reset || model_bus_reset) begin
            model_bus_edge <= model_phase;
        end else begin
            model_bus_edge <= !model_bus_edge && model_phase;
        end
    end

    // -------------------------------------------------------------------------
    // Configuration and expected state
    // -------------------------------------------------------------------------

    logic [31:0] range_base    = 32'h0;
    logic [31:0] level_value   = 32'h0;
    int          source_count  = 64;

    // Expected bitmaps: bits that must be set and bits that may be set

    logic [63:0] next_required [SLICE];
    logic [63:0] next_optional [SLICE];
    logic [63:0] seen_bits     [SLICE];
    bit          index_touched [SLICE];
    int          touched_count = 0;

    int          remote_required [bit [95:0]];
    int          remote_optional [bit [95:0]];

    // Counter tallies since the last clear or core reset
    int          remote_sent_total      = 0;
    int          remote_received_total  = 0;
    int          frontier_total         = 0;
    int          errors_expected        = 0;
    longint      update_floor           = 0;
    longint      update_ceiling         = 0;
    bit          decode_error_expected  = 0;
    bit          remote_error_expected  = 0;
    bit          command_error_expected = 0;

    initial begin
        for (int i = 0; i < SLICE; i++) begin
            next_required[i] = 64'h0;
            next_optional[i] = 64'h0;
            seen_bits[i]     = 64'h0;
            index_touched[i] = 1'b0;
        end
    end

    function automatic logic [63:0] active_mask();
        if (source_count >= 64) begin
            return '1;
        end
        return (64'h1 << source_count) - 64'h1;
    endfunction

    function automatic bit is_local(logic [31:0] id);
        return id[31:11] == range_base[31:11];
    endfunction

    function automatic void zero_tallies();
        remote_sent_total      = 0;
        remote_received_total  = 0;
        frontier_total         = 0;
        errors_expected        = 0;
        update_floor           = 0;
        update_ceiling         = 0;
        decode_error_expected  = 0;
        remote_error_expected  = 0;
        command_error_expected = 0;
        touched_count          = 0;
        for (int i = 0; i < SLICE; i++) begin
            index_touched[i] = 1'b0;
        end
    endfunction

    function automatic void close_update_epoch();
        update_floor += touched_count;
        touched_count = 0;
        for (int i = 0; i < SLICE; i++) begin
            index_touched[i] = 1'b0;
        end
    endfunction

    // One decoded or remote-in update, applied to the expectation when it is
    // queued. The tests keep traffic of the next level out of the queues
    // until the sweep's expectation has been taken.
    function automatic void expect_update(logic [31:0] id, logic [63:0] mask, int kind, bit decoded);
        logic [10:0] index;
        bit [95:0]   record;
        index  = id[10:0];
        record = {mask, id};
        if (kind == DROPPED) begin
            return;
        end
        if (is_local(id)) begin
            update_ceiling++;
            if (kind == REQUIRED) begin
                next_required[index] |= mask;
                if (!index_touched[index]) begin
                    index_touched[index] = 1'b1;
                    touched_count++;
                end
            end else begin
                next_optional[index] |= mask;
            end
        end else if (decoded) begin
            if (kind == REQUIRED) begin
                remote_required[record] = remote_required.exists(record) ? remote_required[record] + 1 : 1;
            end else begin
                remote_optional[record] = remote_optional.exists(record) ? remote_optional[record] + 1 : 1;
            end
        end else begin
            errors_expected++;
            remote_error_expected = 1'b1;
        end
    endfunction

    // -------------------------------------------------------------------------
    // Stimulus queues
    // -------------------------------------------------------------------------

    typedef struct packed {
        logic [127:0] data;
        logic [15:0]  keep;
        logic         first;
        logic         last;
        int           segment;
    } window_t;

    // finish is the segment byte after the last varint that defines the ID,
    // or 0 where no cut can fall inside the list
    typedef struct packed {
        logic [31:0] id;
        logic [63:0] mask;
        int          kind;
        int          finish;
    } update_t;

    typedef struct packed {
        logic [95:0] data;
        int          not_before;
        int          tag;
    } remote_t;

    window_t      seg_queue[$];
    remote_t      ri_queue[$];

    int unsigned  list_ids[$];
    byte unsigned list_bytes[$];
    byte unsigned segment_bytes[$];
    update_t      segment_updates[$];
    int           segment_number = 0;

    // Field-level lists: interval starts and lengths, and residual IDs
    longint unsigned field_starts[$];
    longint unsigned field_lengths[$];
    longint unsigned field_residuals[$];

    // -------------------------------------------------------------------------
    // Traffic generators
    // -------------------------------------------------------------------------

    int local_low  = 0;
    int local_high = SLICE - 1;

    function automatic logic [31:0] local_id(int low = -1, int high = -1);
        if (low < 0) begin
            low  = local_low;
            high = local_high;
        end
        return range_base + random_range(low, high);
    endfunction

    // Remote IDs fall in the other 31 slices of the tile's 64K range
    function automatic logic [31:0] remote_id();
        logic [31:0] tile;
        logic [31:0] id;
        tile = range_base & 32'hFFFF_0000;
        do begin
            id = tile + random_below(65536);
        end while (is_local(id));
        return id;
    endfunction

    function automatic void queue_remote(logic [31:0] id, logic [63:0] mask, int not_before = 0, int tag = -1);
        ri_queue.push_back('{data: {mask, id}, not_before: not_before, tag: tag});
        expect_update(id, mask, REQUIRED, 1'b0);
    endfunction

    // -------------------------------------------------------------------------
    // Stimulus engine state
    // -------------------------------------------------------------------------

    bit  monitor_on           = 1'b0;
    bit  core_reset_n_drive   = 1'b0;
    bit  bus_reset_n_drive    = 1'b0;
    int  core_release_edge    = 0;
    int  bus_release_edge     = 0;
    bit  core_reset_driven    = 1'b1;
    int  phase_offset         = 0;
    int  phase_shift          = 0;

    int  seg_rate             = 1000;
    int  seg_pause_at         = -1;
    bit  seg_sync_last        = 1'b0;
    bit  seg_final_offer      = 1'b0;
    bit  seg_holding          = 1'b0;
    int  seg_windows_taken    = 0;
    int  seg_last_edge        = 0;
    int  seg_first_taken      = -1;

    int  ri_auto_rate         = 0;
    int  ri_auto_style        = 1;
    int  ri_auto_bank         = -1;
    bit  ri_holding           = 1'b0;
    int  ri_taken_edge [int];
    int  ri_first_taken       = -1;
    int  ri_transfers         = 0;
    int  seg_transfers        = 0;

    int  fr_mode              = 0;
    int  fr_permille          = 1000;
    int  fr_low               = 1;
    int  fr_high              = 1;
    int  ro_mode              = 0;
    int  ro_permille          = 1000;
    int  ro_low               = 1;
    int  ro_high              = 1;
    bit  fr_hold              = 1'b0;
    bit  ro_hold              = 1'b0;
    logic [127:0] fr_previous = '0;
    logic [95:0]  ro_previous = '0;
    int  fr_load_edge         = 0;
    int  frontier_quiet       = 0;
    bit  ro_timed             = 1'b0;
    int  ro_release_edge      = -1;
    int  ro_edges[$];

    int  bready_permille      = 1000;
    int  rready_permille      = 1000;

    // Write channel
    bit          write_request    = 1'b0;
    logic [11:0] write_address    = '0;
    logic [31:0] write_data       = '0;
    logic [3:0]  write_strobe     = '0;
    int          write_not_before = 0;
    int          write_aw_delay   = 0;
    int          write_w_delay    = 0;
    bit          write_sync       = 1'b0;
    int          write_state      = 0;
    bit          write_aw_done    = 1'b0;
    bit          write_w_done     = 1'b0;
    int          write_aw_wait    = 0;
    int          write_w_wait     = 0;
    bit          write_done       = 1'b0;
    logic [1:0]  write_resp       = '0;
    int          write_taken_edge = 0;

    // Read channel
    bit          read_request     = 1'b0;
    logic [11:0] read_address     = '0;
    int          read_not_before  = 0;
    int          read_state       = 0;
    bit          read_done        = 1'b0;
    logic [31:0] read_value       = '0;
    logic [1:0]  read_resp        = '0;
    int          read_taken_edge  = 0;

    // Response and reset checks
    bit          b_stalled          = 1'b0;
    bit          r_stalled          = 1'b0;
    logic [1:0]  b_previous         = '0;
    logic [33:0] r_previous         = '0;
    bit          core_reset_window  = 1'b0;
    bit          core_reset_delayed = 1'b1;
    int          bus_reset_slots    = 0;
    int          last_bus_slot      = 0;
    bit          previous_slot_bus  = 1'b0;
    logic [40:0] axi_previous       = '0;
    int          quiet_since        = 0;

    // Sweep bookkeeping
    typedef struct packed {
        logic [10:0] index;
        logic [63:0] required;
        logic [63:0] optional;
    } frontier_t;

    frontier_t   frontier_expected[$];
    bit          sweep_open       = 1'b0;
    logic [31:0] frontier_level   = '0;
    logic [63:0] sweep_result [SLICE];
    int          sweep_load_edge [SLICE];
    int          sweep_records    = 0;
    int          sweep_last_edge  = -1;

    // -------------------------------------------------------------------------
    // Output scoreboards
    // -------------------------------------------------------------------------

    function automatic void frontier_check(logic [127:0] record, int load_edge);
        logic [31:0] id;
        logic [63:0] mask;
        logic [31:0] level;
        int          index;
        frontier_t   expected;

        id    = record[31:0];
        mask  = record[95:32];
        level = record[127:96];
        index = id[10:0];
        frontier_total++;
        if (!sweep_open) begin
            fail($sformatf("frontier record %h outside a sweep", record));
            return;
        end
        sweep_last_edge = slot_edge;
        if (level !== frontier_level) begin
            fail($sformatf("frontier record %h has level %h, expected %h", record, level, frontier_level));
        end
        if (id[31:11] !== range_base[31:11]) begin
            fail($sformatf("frontier record %h is not in the slice of %h", record, range_base));
            return;
        end
        while (frontier_expected.size() > 0 && frontier_expected[0].index < index) begin
            if (frontier_expected[0].required != 0) begin
                fail($sformatf("frontier record of index %0d missing (mask %h) before index %0d",
                               frontier_expected[0].index, frontier_expected[0].required, index));
            end
            void'(frontier_expected.pop_front());
        end
        if (frontier_expected.size() == 0 || frontier_expected[0].index != index) begin
            fail($sformatf("unexpected frontier record %h (out of order, repeated or not expected)", record));
            return;
        end
        expected = frontier_expected.pop_front();
        if (mask == 64'h0 || (mask & ~(expected.required | expected.optional)) != 0 ||
            (expected.required & ~mask) != 0) begin
            fail($sformatf("frontier record of index %0d has mask %h, expected %h (may add %h)",
                           index, mask, expected.required, expected.optional));
        end
        seen_bits[index]       |= mask & active_mask();
        sweep_result[index]     = mask;
        sweep_load_edge[index]  = load_edge;
        sweep_records++;
    endfunction

    function automatic void remote_check(logic [95:0] record);
        bit [95:0] key;
        key = record;
        remote_sent_total++;
        if (remote_required.exists(key)) begin
            remote_required[key]--;
            if (remote_required[key] == 0) begin
                remote_required.delete(key);
            end
        end else if (remote_optional.exists(key)) begin
            remote_optional[key]--;
            if (remote_optional[key] == 0) begin
                remote_optional.delete(key);
            end
        end else begin
            fail($sformatf("unexpected remote record id %h mask %h", record[31:0], record[95:32]));
        end
    endfunction

    // -------------------------------------------------------------------------
    // Stimulus engine
    // -------------------------------------------------------------------------

    function automatic bit ready_pattern(int mode, int permille, int low_cycles, int high_cycles);
        case (mode)
            0:       return 1'b1;
            1:       return slot_edge[0];
            2:       return chance(permille);
            4:       return 1'b0;
            default: return (slot_edge % (low_cycles + high_cycles)) >= low_cycles;
        endcase
    endfunction

    function automatic void drive_phase();
        bit value;
        value = ((slot_edge + phase_offset) % 2) == 0;
        if (phase_shift == 1 && value) begin
            phase_offset++;
            phase_shift = 0;
        end else if (phase_shift == 2 && !value) begin
            phase_offset++;
            phase_shift = 0;
        end
        axi_phase = ((slot_edge + phase_offset) % 2) == 0;
    endfunction

    function automatic void check_reset_outputs();
        if (core_reset_delayed) begin
            if (seg_ready !== 1'b0 || ri_ready !== 1'b0 || fr_valid !== 1'b0 || ro_valid !== 1'b0) begin
                fail($sformatf("handshake high during core reset (seg_ready %b ri_ready %b fr_valid %b ro_valid %b)",
                               seg_ready, ri_ready, fr_valid, ro_valid));
            end
        end
    endfunction

    function automatic void check_known_outputs();
        if ($isunknown({seg_ready, ri_ready, fr_valid, ro_valid, s_axi_awready, s_axi_wready,
                        s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
            fail("control output unknown");
        end
        if (fr_valid === 1'b1 && $isunknown(fr_data)) begin
            fail("fr_data unknown while valid");
        end
        if (ro_valid === 1'b1 && $isunknown(ro_data)) begin
            fail("ro_data unknown while valid");
        end
    endfunction

    function automatic void drive_segments(bit bus);
        bit      offer;
        window_t head;

        offer           = seg_holding;
        seg_final_offer = 1'b0;
        if (!seg_holding && seg_queue.size() > 0 && chance(seg_rate) &&
            !(seg_pause_at >= 0 && seg_windows_taken >= seg_pause_at)) begin
            if (seg_sync_last && seg_queue.size() == 1) begin
                offer = bus && write_state == 1 && write_sync && write_aw_done && !write_w_done &&
                        s_axi_wready === 1'b1 && seg_ready === 1'b1;
                seg_final_offer = offer;
            end else begin
                offer = 1'b1;
            end
        end

        if (offer) begin
            head      = seg_queue[0];
            seg_data  = head.data;
            seg_keep  = head.keep;
            seg_first = head.first;
            seg_last  = head.last;
        end else begin
            seg_data  = {random32(), random32(), random32(), random32()};
            seg_keep  = 16'(random32());
            seg_first = random32() % 2;
            seg_last  = random32() % 2;
        end
        seg_valid = offer;

        seg_holding = offer && seg_ready !== 1'b1;
        if (offer && seg_ready === 1'b1) begin
            void'(seg_queue.pop_front());
            seg_windows_taken++;
            seg_transfers++;
            if (seg_first_taken < 0) begin
                seg_first_taken = slot_edge;
            end
            if (head.last) begin
                seg_last_edge = slot_edge;
            end
        end
    endfunction

    function automatic void drive_remote_in();
        bit          offer;
        logic [31:0] id;
        int          index;

        if (ri_auto_rate > 0 && ri_queue.size() < 256 && chance(ri_auto_rate)) begin
            if (ri_auto_bank >= 0) begin
                index = (random_range(local_low, local_high) & ~7) | ri_auto_bank;
                id    = range_base + index;
            end else begin
                id = local_id();
            end
            queue_remote(id, random_mask(ri_auto_style));
        end

        offer = ri_holding || (ri_queue.size() > 0 && ri_queue[0].not_before <= slot_edge);
        if (offer) begin
            ri_data = ri_queue[0].data;
        end else begin
            ri_data = {random32(), random32(), random32()};
        end
        ri_valid = offer;

        ri_holding = offer && ri_ready !== 1'b1;
        if (offer && ri_ready === 1'b1) begin
            if (ri_queue[0].tag >= 0) begin
                ri_taken_edge[ri_queue[0].tag] = slot_edge;
            end
            void'(ri_queue.pop_front());
            remote_received_total++;
            ri_transfers++;
            if (ri_first_taken < 0) begin
                ri_first_taken = slot_edge;
            end
        end
    endfunction

    // Output registers must hold a record until it is taken
    function automatic void monitor_outputs();
        bit ready;

        if (fr_hold && (fr_valid !== 1'b1 || fr_data !== fr_previous)) begin
            fail("fr_ record changed or withdrawn before it was taken");
        end
        if (fr_valid === 1'b1 && !fr_hold) begin
            fr_load_edge = edge_number;
        end
        ready    = ready_pattern(fr_mode, fr_permille, fr_low, fr_high);
        fr_ready = ready;
        if (fr_valid === 1'b1 && ready && monitor_on) begin
            frontier_check(fr_data, fr_load_edge);
        end
        fr_hold        = fr_valid === 1'b1 && !ready;
        fr_previous    = fr_data;
        frontier_quiet = fr_valid === 1'b1 ? 0 : frontier_quiet + 1;

        if (ro_hold && (ro_valid !== 1'b1 || ro_data !== ro_previous)) begin
            fail("ro_ record changed or withdrawn before it was taken");
        end
        ready    = ready_pattern(ro_mode, ro_permille, ro_low, ro_high);
        ro_ready = ready;
        if (ro_timed && ready && ro_release_edge < 0) begin
            ro_release_edge = slot_edge;
        end
        if (ro_valid === 1'b1 && ready && monitor_on) begin
            remote_check(ro_data);
            if (ro_timed) begin
                ro_edges.push_back(slot_edge);
            end
        end
        ro_hold     = ro_valid === 1'b1 && !ready;
        ro_previous = ro_data;
    endfunction

    // AXI is driven and sampled only in the slot before a bus edge. A bus
    // cycle is at least two core cycles, so a valid set here is seen at
    // exactly one bus edge.
    function automatic void drive_axi();
        int  write_before;
        int  read_before;
        bit  aw_fire;
        bit  w_fire;
        bit  b_fire;
        bit  ar_fire;
        bit  r_fire;
        bit  accepting;

        write_before = write_state;
        read_before  = read_state;

        // Readies and responses while a reset holds the port
        if (core_reset_window && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1)) begin
            fail("AXI ready high in a bus cycle with the core reset asserted");
        end
        if (bus_reset_slots >= 2 && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1 ||
                                     s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)) begin
            fail("AXI handshake high during the bus reset");
        end

        // Response stability
        if (b_stalled && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_previous)) begin
            fail("B response changed or withdrawn before it was taken");
        end
        if (r_stalled && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_previous)) begin
            fail("R response changed or withdrawn before it was taken");
        end
        if (s_axi_bvalid === 1'b1 && write_before != 2) begin
            fail("B response with no write outstanding");
        end
        if (s_axi_rvalid === 1'b1 && read_before != 2) begin
            fail("R response with no read outstanding");
        end

        // New requests
        if (write_state == 0 && write_request && slot_edge >= write_not_before) begin
            write_request = 1'b0;
            write_state   = 1;
            write_aw_done = 1'b0;
            write_w_done  = 1'b0;
            write_aw_wait = write_aw_delay;
            write_w_wait  = write_w_delay;
        end
        if (read_state == 0 && read_request && slot_edge >= read_not_before) begin
            read_request = 1'b0;
            read_state   = 1;
        end

        // Drive
        s_axi_awvalid = write_state == 1 && !write_aw_done && write_aw_wait == 0;
        s_axi_wvalid  = write_state == 1 && !write_w_done && write_w_wait == 0 && (!write_sync || seg_final_offer);
        s_axi_awaddr  = s_axi_awvalid ? write_address : 12'(random32());
        s_axi_wdata   = s_axi_wvalid ? write_data : random32();
        s_axi_wstrb   = s_axi_wvalid ? write_strobe : 4'(random32());
        s_axi_bready  = chance(bready_permille);
        s_axi_arvalid = read_state == 1;
        s_axi_araddr  = s_axi_arvalid ? read_address : 12'(random32());
        s_axi_rready  = chance(rready_permille);

        // Handshakes at the coming bus edge
        aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
        w_fire  = s_axi_wvalid && s_axi_wready === 1'b1;
        b_fire  = s_axi_bvalid === 1'b1 && s_axi_bready;
        ar_fire = s_axi_arvalid && s_axi_arready === 1'b1;
        r_fire  = s_axi_rvalid === 1'b1 && s_axi_rready;
        accepting = aw_fire || w_fire || ar_fire;
        if (accepting && (core_reset_window || bus_reset_slots >= 2)) begin
            fail("AXI transfer accepted during a reset");
        end

        if (write_state == 1) begin
            if (!write_aw_done && write_aw_wait > 0) begin
                write_aw_wait--;
            end
            if (!write_w_done && write_w_wait > 0) begin
                write_w_wait--;
            end
            if (aw_fire) begin
                write_aw_done = 1'b1;
            end
            if (w_fire) begin
                write_w_done = 1'b1;
            end
            if (write_aw_done && write_w_done) begin
                write_state      = 2;
                write_taken_edge = slot_edge;
            end
        end
        if (b_fire && write_before == 2) begin
            write_resp  = s_axi_bresp;
            write_state = 0;
            write_done  = 1'b1;
        end

        if (ar_fire) begin
            read_state      = 2;
            read_taken_edge = slot_edge;
        end
        if (r_fire && read_before == 2) begin
            read_value = s_axi_rdata;
            read_resp  = s_axi_rresp;
            read_state = 0;
            read_done  = 1'b1;
        end

        b_stalled  = s_axi_bvalid === 1'b1 && !s_axi_bready;
        r_stalled  = s_axi_rvalid === 1'b1 && !s_axi_rready;
        b_previous = s_axi_bresp;
        r_previous = {s_axi_rresp, s_axi_rdata};
    endfunction

    // Everything that drives or samples the design happens here, at the
    // falling edge, for the rising edge that follows. Outputs are stable
    // then, and every transfer at that edge is known in advance.
    function automatic void engine_slot();
        bit          bus;
        logic [40:0] axi_outputs;

        slot_edge = edge_number + 1;
        bus       = model_bus_edge;

        rst_n         = core_reset_n_drive;
        s_axi_aresetn = bus_reset_n_drive;
        if (core_reset_n_drive && core_reset_driven) begin
            core_release_edge = slot_edge;
        end
        core_reset_driven = !core_reset_n_drive;
        drive_phase();

        if (model_core_reset || !core_reset_n_drive || !bus_reset_n_drive || model_bus_reset) begin
            quiet_since = slot_edge;
        end

        // Checks on the outputs as they stand before this edge
        if (monitor_on) begin
            check_reset_outputs();
            check_known_outputs();
            axi_outputs = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid,
                           s_axi_rresp, s_axi_rvalid === 1'b1 ? s_axi_rdata : 32'h0};
            if (!previous_slot_bus && slot_edge - quiet_since > 12 && axi_outputs !== axi_previous) begin
                fail("AXI outputs changed at a core edge that is not a bus edge");
            end
            axi_previous = axi_outputs;
        end
        if (slot_edge > watchdog_edges) begin
            abort_run($sformatf("watchdog: run passed %0d edges", watchdog_edges));
        end

        // Reset windows for the AXI acceptance checks
        core_reset_window  = core_reset_window || core_reset_delayed;
        core_reset_delayed = model_core_reset;

        if (monitor_on) begin
            drive_segments(bus);
            drive_remote_in();
            monitor_outputs();
        end

        if (bus && monitor_on) begin
            drive_axi();
        end
        if (bus) begin
            bus_reset_slots   = model_bus_reset ? bus_reset_slots + 1 : 0;
            core_reset_window = 1'b0;
            last_bus_slot     = slot_edge;
        end
        previous_slot_bus = bus;
    endfunction

    always @(negedge clk) begin
        engine_slot();
    end

    // -------------------------------------------------------------------------
    // Test sequences
    // -------------------------------------------------------------------------

    localparam int SOURCES = 7;

    logic [147:0] reference_window [0:0];
    logic [31:0]  neighbour        [SLICE][6];
    int           degree           [SLICE];
    int           distance         [SOURCES][SLICE];
    int           source_bit       [SOURCES];
    int           source_index     [SOURCES];

    // Test-side code lives in a class. Its methods are compiled once and
    // called, where module tasks would be copied into every caller.
    class bench_sequences;

        // ---------------------------------------------------------------------
        // List encoder
        // ---------------------------------------------------------------------

        function automatic void put_varint(longint unsigned value);
            byte unsigned group;
            do begin
                group = byte'(value & 64'h7F);
                value = value >> 7;
                if (value != 0) begin
                    group = group | 8'h80;
                end
                list_bytes.push_back(group);
            end while (value != 0);
        endfunction

        function automatic void put_mask(logic [63:0] mask);
            for (int k = 0; k < 8; k++) begin
                list_bytes.push_back(mask[8*k +: 8]);
            end
        endfunction

        // Runs of min_run or more consecutive IDs become intervals, every other
        // ID a residual. A repeated ID breaks a run and becomes a residual.
        function automatic void encode_list(logic [63:0] mask, int min_run);
            int unsigned ids[$];
            int unsigned run_start[$];
            int unsigned run_length[$];
            int unsigned residuals[$];
            longint unsigned previous;
            int k;
            int j;

            ids = list_ids;
            ids.sort();
            k = 0;
            while (k < ids.size()) begin
                j = k;
                while (j + 1 < ids.size() && longint'(ids[j + 1]) == longint'(ids[j]) + 1) begin
                    j++;
                end
                if (j - k + 1 >= min_run) begin
                    run_start.push_back(ids[k]);
                    run_length.push_back(j - k + 1);
                end else begin
                    for (int m = k; m <= j; m++) begin
                        residuals.push_back(ids[m]);
                    end
                end
                k = j + 1;
            end
            residuals.sort();

            put_mask(mask);
            put_varint(run_start.size());
            previous = 0;
            foreach (run_start[r]) begin
                put_varint(longint'(run_start[r]) - previous);
                put_varint(run_length[r]);
                previous = longint'(run_start[r]) + run_length[r] - 1;
            end
            put_varint(residuals.size());
            previous = 0;
            foreach (residuals[r]) begin
                put_varint(longint'(residuals[r]) - previous);
                previous = residuals[r];
            end
        endfunction

        // ---------------------------------------------------------------------
        // Segment builder
        // ---------------------------------------------------------------------

        function automatic logic [15:0] keep_for(int count);
            if (count >= 16) begin
                return 16'hFFFF;
            end
            return (16'h1 << count) - 16'h1;
        endfunction

        // Append the encoded list and its updates to the segment being built
        function automatic void add_list(logic [63:0] mask, int kind, int min_run = 3);
            list_bytes.delete();
            encode_list(mask, min_run);
            foreach (list_bytes[k]) begin
                segment_bytes.push_back(list_bytes[k]);
            end
            foreach (list_ids[k]) begin
                segment_updates.push_back('{id: list_ids[k], mask: mask, kind: kind, finish: 0});
            end
        endfunction

        function automatic void add_raw_bytes();
            foreach (list_bytes[k]) begin
                segment_bytes.push_back(list_bytes[k]);
            end
        endfunction

        function automatic void add_update(logic [31:0] id, logic [63:0] mask, int kind, int finish = 0);
            segment_updates.push_back('{id: id, mask: mask, kind: kind, finish: finish});
        endfunction

        function automatic bit keep_good(logic [15:0] keep);
            return keep != 16'h0 && (keep & (keep + 16'h1)) == 16'h0;
        endfunction

        // Cut the segment into windows and queue them. keep_override replaces
        // the last window's keep, open leaves seg_last off, stray leaves
        // seg_first off. The bytes after the stream are random, except in an
        // open segment, where the decoder reads them and zeros make at most an
        // empty list. Updates past the windows that the framing rules keep
        // are dropped.
        function automatic void emit_segment(int keep_override = -1, bit open = 1'b0, bit stray = 1'b0);
            int      total;
            int      windows;
            int      position;
            int      kept;
            int      kind;
            window_t window;

            total   = segment_bytes.size();
            windows = (total + 15) / 16;
            segment_number++;
            for (int w = 0; w < windows; w++) begin
                for (int b = 0; b < 16; b++) begin
                    position = 16 * w + b;
                    if (position < total) begin
                        window.data[8*b +: 8] = segment_bytes[position];
                    end else begin
                        window.data[8*b +: 8] = open ? 8'h00 : byte'(random32());
                    end
                end
                window.first   = (w == 0) && !stray;
                window.last    = (w == windows - 1) && !open;
                window.keep    = window.last ? keep_for(total - 16 * w) : 16'(random32());
                window.segment = segment_number;
                if (window.last && keep_override >= 0) begin
                    window.keep = 16'(keep_override);
                end
                seg_queue.push_back(window);
            end
            kept = total;
            if (windows > 256) begin
                kept = 4096;
            end else if (keep_override >= 0 && !open && !keep_good(16'(keep_override))) begin
                kept = 16 * (windows - 1);
            end
            foreach (segment_updates[k]) begin
                kind = segment_updates[k].finish > kept ? DROPPED : segment_updates[k].kind;
                expect_update(segment_updates[k].id, segment_updates[k].mask, kind, 1'b1);
            end
            segment_bytes.delete();
            segment_updates.delete();
        endfunction

        function automatic void draw_list(int count, int local_permille, int run_permille);
            int          run;
            logic [31:0] start;
            list_ids.delete();
            while (list_ids.size() < count) begin
                if (run_permille > 0 && chance(run_permille)) begin
                    run   = random_range(3, 10);
                    start = local_id(local_low, local_high - run + 1);
                    for (int k = 0; k < run; k++) begin
                        list_ids.push_back(start + k);
                    end
                end else if (chance(local_permille)) begin
                    list_ids.push_back(local_id());
                end else begin
                    list_ids.push_back(remote_id());
                end
            end
        endfunction

        // Random lists packed into one segment of up to windows_max windows
        function automatic void queue_random_segment(int windows_min, int windows_max, int count_min, int count_max,
                                                     int local_permille, int run_permille, int mask_style);
            int          limit;
            logic [63:0] mask;
            limit = 16 * random_range(windows_min, windows_max);
            forever begin
                draw_list(random_range(count_min, count_max), local_permille, run_permille);
                mask = random_mask(mask_style);
                list_bytes.delete();
                encode_list(mask, 3);
                if (segment_bytes.size() > 0 && segment_bytes.size() + list_bytes.size() > limit) begin
                    break;
                end
                add_raw_bytes();
                foreach (list_ids[k]) begin
                    add_update(list_ids[k], mask, REQUIRED);
                end
            end
            emit_segment();
        endfunction

        // ---------------------------------------------------------------------
        // Bench tasks
        // ---------------------------------------------------------------------

        task automatic wait_cycles(int count);
            repeat (count) @(posedge clk);
        endtask

        task automatic axi_write_start(input logic [11:0] address, input logic [31:0] data,
                                       input logic [3:0] strobe = 4'hF, input int not_before = 0,
                                       input int aw_delay = 0, input int w_delay = 0, input bit sync = 1'b0);
            int waited;
            waited = 0;
            while (write_request || write_state != 0) begin
                @(posedge clk);
                if (++waited > 5000) begin
                    abort_run("AXI write channel stuck");
                end
            end
            write_address    = address;
            write_data       = data;
            write_strobe     = strobe;
            write_not_before = not_before;
            write_aw_delay   = aw_delay;
            write_w_delay    = w_delay;
            write_sync       = sync;
            write_done       = 1'b0;
            write_request    = 1'b1;
        endtask

        task automatic axi_write_finish(output logic [1:0] resp);
            int waited;
            waited = 0;
            while (!write_done) begin
                @(posedge clk);
                if (++waited > 20000) begin
                    abort_run($sformatf("AXI write to %h never completed", write_address));
                end
            end
            resp = write_resp;
        endtask

        task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 output logic [1:0] resp);
            axi_write_start(address, data, strobe);
            axi_write_finish(resp);
        endtask

        task automatic axi_read_start(input logic [11:0] address, input int not_before = 0);
            int waited;
            waited = 0;
            while (read_request || read_state != 0) begin
                @(posedge clk);
                if (++waited > 5000) begin
                    abort_run("AXI read channel stuck");
                end
            end
            read_address    = address;
            read_not_before = not_before;
            read_done       = 1'b0;
            read_request    = 1'b1;
        endtask

        task automatic axi_read_finish(output logic [31:0] value, output logic [1:0] resp);
            int waited;
            waited = 0;
            while (!read_done) begin
                @(posedge clk);
                if (++waited > 20000) begin
                    abort_run($sformatf("AXI read of %h never completed", read_address));
                end
            end
            value = read_value;
            resp  = read_resp;
        endtask

        task automatic axi_read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] resp);
            axi_read_start(address);
            axi_read_finish(value, resp);
        endtask

        task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                      input logic [3:0] strobe = 4'hF);
            logic [1:0] resp;
            axi_write(address, data, strobe, resp);
            if (resp !== RESP_OKAY) begin
                fail($sformatf("write of %h to %h answered %b", data, address, resp));
            end
        endtask

        task automatic read_register(input logic [11:0] address, output logic [31:0] value);
            logic [1:0] resp;
            axi_read(address, value, resp);
            if (resp !== RESP_OKAY) begin
                fail($sformatf("read of %h answered %b", address, resp));
            end
        endtask

        task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
            logic [31:0] value;
            read_register(address, value);
            if (value !== expected) begin
                fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
            end
        endtask

        task automatic check_okay(input logic [1:0] resp, input string what);
            if (resp !== RESP_OKAY) begin
                fail($sformatf("%s answered %b", what, resp));
            end
        endtask

        task automatic set_range_base(logic [31:0] value);
            write_register(REG_RANGE_BASE, value);
            range_base = value & 32'hFFFF_F800;
        endtask

        task automatic set_level(logic [31:0] value);
            write_register(REG_LEVEL, value);
            level_value = value;
        endtask

        task automatic set_source_count(int value);
            write_register(REG_SOURCE_COUNT, value);
            source_count = value > 64 ? 64 : value;
        endtask

        function automatic logic [31:0] status_expected();
            return {27'h0, command_error_expected, remote_error_expected, decode_error_expected, 1'b0, 1'b1};
        endfunction

        // ---------------------------------------------------------------------
        // Resets
        // ---------------------------------------------------------------------

        task automatic reset_all();
            core_reset_n_drive = 1'b0;
            bus_reset_n_drive  = 1'b0;
            wait_cycles(16);
            core_reset_n_drive = 1'b1;
            bus_reset_n_drive  = 1'b1;
            wait_cycles(10);
            monitor_on  = 1'b1;
            range_base  = 32'h0;
            level_value = 32'h0;
            source_count = 64;
            zero_tallies();
        endtask

        // ---------------------------------------------------------------------
        // Idle, counters, clear and sweep
        // ---------------------------------------------------------------------

        task automatic wait_streams_empty(int limit = 100000);
            int waited;
            waited = 0;
            if (ri_auto_rate != 0) begin
                fail("bench: waiting for the streams with remote-in records still generated");
            end
            while (seg_queue.size() != 0 || ri_queue.size() != 0) begin
                @(posedge clk);
                if (++waited > limit) begin
                    abort_run($sformatf("stimulus not taken: %0d windows and %0d remote records left",
                                        seg_queue.size(), ri_queue.size()));
                end
            end
        endtask

        task automatic wait_idle();
            logic [31:0] status;
            int          polls;
            wait_streams_empty();
            wait_cycles(8);
            polls = 0;
            do begin
                read_register(REG_STATUS, status);
                if (++polls > 4000) begin
                    abort_run($sformatf("unit never went idle (STATUS %h)", status));
                end
            end while (status[0] !== 1'b1);
        endtask

        task automatic check_counters(input string where);
            logic [31:0] value;

            read_register(REG_UPDATE_COUNT, value);
            if (value < update_floor + touched_count || value > update_ceiling) begin
                fail($sformatf("%s: UPDATE_COUNT %0d outside %0d..%0d", where, value,
                               update_floor + touched_count, update_ceiling));
            end
            expect_register(REG_REMOTE_SENT, remote_sent_total, {where, ": REMOTE_SENT"});
            expect_register(REG_REMOTE_RECEIVED, remote_received_total, {where, ": REMOTE_RECEIVED"});
            expect_register(REG_FRONTIER_COUNT, frontier_total, {where, ": FRONTIER_COUNT"});
            expect_register(REG_ERROR_COUNT, errors_expected, {where, ": ERROR_COUNT"});
            expect_register(REG_STATUS, status_expected(), {where, ": STATUS"});

            if (remote_required.size() != 0) begin
                fail($sformatf("%s: %0d expected remote records never sent", where, remote_required.size()));
                foreach (remote_required[key]) begin
                    $display("  missing remote record id %h mask %h (%0d times)", key[31:0], key[95:32],
                             remote_required[key]);
                    break;
                end
            end
            remote_optional.delete();
        endtask

        task automatic command(input logic [31:0] value, output int command_edge);
            write_register(REG_CONTROL, value);
            command_edge = write_taken_edge + 1;
        endtask

        task automatic wait_not_busy();
            logic [31:0] status;
            int          polls;
            polls = 0;
            do begin
                wait_cycles(16);
                read_register(REG_STATUS, status);
                if (++polls > 4000) begin
                    abort_run($sformatf("command never finished (STATUS %h)", status));
                end
            end while (status[1] !== 1'b0);
        endtask

        task automatic clear_unit();
            int command_edge;
            command(COMMAND_CLEAR, command_edge);
            zero_tallies();
            for (int i = 0; i < SLICE; i++) begin
                next_required[i] = 64'h0;
                next_optional[i] = 64'h0;
                seen_bits[i]     = 64'h0;
            end
            wait_not_busy();
        endtask

        // The expectation is taken before the command, so updates queued after
        // this call belong to the next level.
        task automatic sweep_begin(input logic [31:0] level);
            logic [63:0] active;
            logic [63:0] required;
            logic [63:0] optional;

            if (level !== level_value) begin
                set_level(level);
            end
            active = active_mask();
            frontier_expected.delete();
            for (int i = 0; i < SLICE; i++) begin
                required = next_required[i] & ~seen_bits[i] & active;
                optional = next_optional[i] & ~seen_bits[i] & active & ~required;
                if (required != 0 || optional != 0) begin
                    frontier_expected.push_back('{index: i, required: required, optional: optional});
                end
                next_required[i]   = 64'h0;
                next_optional[i]   = 64'h0;
                sweep_result[i]    = 64'h0;
                sweep_load_edge[i] = -1;
            end
            close_update_epoch();
            sweep_records   = 0;
            sweep_last_edge = -1;
            frontier_level = level;
            sweep_open    = 1'b1;
        endtask

        task automatic sweep_end();
            int waited;
            bit pending;
            wait_not_busy();
            waited = 0;
            forever begin
                pending = 1'b0;
                foreach (frontier_expected[k]) begin
                    if (frontier_expected[k].required != 0) begin
                        pending = 1'b1;
                        break;
                    end
                end
                if (!pending) begin
                    break;
                end
                @(posedge clk);
                if (++waited > 20000) begin
                    break;
                end
            end
            waited = 0;
            while (frontier_quiet < 24) begin
                @(posedge clk);
                if (++waited > 20000) begin
                    break;
                end
            end
            foreach (frontier_expected[k]) begin
                if (frontier_expected[k].required != 0) begin
                    fail($sformatf("frontier record of index %0d never sent (mask %h)",
                                   frontier_expected[k].index, frontier_expected[k].required));
                end
            end
            frontier_expected.delete();
            sweep_open = 1'b0;
        endtask

        task automatic sweep(input logic [31:0] level, output int command_edge);
            sweep_begin(level);
            command(COMMAND_SWEEP, command_edge);
            sweep_end();
        endtask

        task automatic sweep_level(input logic [31:0] level);
            int command_edge;
            sweep(level, command_edge);
        endtask

        task automatic start_unit(logic [31:0] base, int sources, logic [31:0] level);
            clear_unit();
            set_range_base(base);
            set_source_count(sources);
            set_level(level);
        endtask

        task automatic keep_segments_queued(int cycles, int backlog, int windows_min, int windows_max, int count_min,
                                            int count_max, int local_permille, int run_permille, int mask_style);
            int end_edge;
            end_edge = slot_edge + cycles;
            while (slot_edge < end_edge) begin
                while (seg_queue.size() < backlog) begin
                    queue_random_segment(windows_min, windows_max, count_min, count_max, local_permille, run_permille,
                                         mask_style);
                end
                wait_cycles(8);
            end
        endtask

        // ---------------------------------------------------------------------
        // Test: workload
        // ---------------------------------------------------------------------

        // Full input rate, 7/8 of the neighbours in the slice and 1/8 in the
        // other slices of the tile, remote-in records at 0.25 a cycle
        task automatic run_workload();
            logic [31:0] first_count;
            logic [31:0] second_count;
            int          first_edge;
            int          second_edge;
            real         rate;

            start_unit(32'h0012_6800, 64, 32'h0000_0003);
            ri_auto_rate  = 250;
            ri_auto_style = 1;
            keep_segments_queued(2000, 400, 24, 160, 16, 64, 875, 0, 1);
            read_register(REG_UPDATE_COUNT, first_count);
            first_edge = read_taken_edge;
            keep_segments_queued(10000, 400, 24, 160, 16, 64, 875, 0, 1);
            read_register(REG_UPDATE_COUNT, second_count);
            second_edge = read_taken_edge;
            ri_auto_rate = 0;

            rate = real'(second_count - first_count) / real'(second_edge - first_edge);
            $display("workload: %0d bank writes in %0d cycles, %0d windows and %0d remote-in records taken",
                     second_count - first_count, second_edge - first_edge, seg_transfers, ri_transfers);
            $display("FIGURE updates_per_cycle %.2f", rate);
            if (rate < 3.0) begin
                fail($sformatf("sustained rate %.2f updates a cycle is below 3.0", rate));
            end

            wait_idle();
            check_counters("workload drained");
            sweep_level(32'h0000_0003);
            check_counters("workload swept");
        endtask

        // ---------------------------------------------------------------------
        // Test: latency
        // ---------------------------------------------------------------------

        // A remote-in record taken at edge E0 and a read of UPDATE_COUNT taken at
        // bus edge A show the write when it landed at an edge up to A - 1. The
        // trials move A one edge at a time, from both bus-clock parities of E0.
        task automatic run_latency();
            int          lower [8];
            int          upper [8];
            int          trial;
            int          count;
            int          first_edge;
            int          read_edge;
            int          gap;
            int          worst;
            int          exact;
            int          command_edge;
            int          index;
            int          latency;
            int          mistimed;
            int          cycles;
            logic [31:0] value;
            logic [1:0]  resp;
            bit          landed;

            start_unit(32'h0004_8000, 64, 32'h0000_0009);
            trial = 0;
            count = 0;
            for (int bank = 0; bank < 8; bank++) begin
                lower[bank] = 0;
                upper[bank] = 99;
                for (int parity = 0; parity < 2; parity++) begin
                    for (int delay = 1 + parity; delay <= 13; delay += 2) begin
                        wait_cycles(14);
                        index      = bank + 8 * (trial + 1);
                        first_edge = slot_edge + 6;
                        if ((((first_edge - last_bus_slot) % 2) == 0) != (parity == 0)) begin
                            first_edge++;
                        end
                        queue_remote(range_base + index, 64'h1 << (trial % 64), first_edge, trial);
                        axi_read_start(REG_UPDATE_COUNT, first_edge + delay + 1);
                        axi_read_finish(value, resp);
                        check_okay(resp, "UPDATE_COUNT read in a latency trial");
                        read_edge = read_taken_edge;
                        if (!ri_taken_edge.exists(trial)) begin
                            abort_run("latency trial record not taken");
                        end
                        gap = read_edge - 1 - ri_taken_edge[trial];
                        if (value == count + 1) begin
                            landed = 1'b1;
                            if (gap < upper[bank]) begin
                                upper[bank] = gap;
                            end
                        end else if (value == count) begin
                            landed = 1'b0;
                            if (gap + 1 > lower[bank]) begin
                                lower[bank] = gap + 1;
                            end
                        end else begin
                            fail($sformatf("UPDATE_COUNT %0d during latency trial, expected %0d or %0d", value, count,
                                           count + 1));
                            landed = 1'b1;
                        end
                        trial++;
                        count++;
                        if (landed) begin
                            break;
                        end
                    end
                end
            end

            worst = 0;
            exact = -1;
            for (int bank = 0; bank < 8; bank++) begin
                $display("latency: bank %0d remote update written %0d..%0d edges after the ri_ transfer", bank,
                         lower[bank], upper[bank]);
                if (lower[bank] > upper[bank]) begin
                    fail($sformatf("bank %0d remote latency differs between bus-clock parities", bank));
                end
                if (upper[bank] > worst) begin
                    worst = upper[bank];
                end
                if (lower[bank] == upper[bank]) begin
                    if (exact >= 0 && exact != upper[bank]) begin
                        fail("remote latency differs between banks");
                    end
                    exact = upper[bank];
                end
            end
            $display("FIGURE remote_latency_cycles %0d", worst);
            if (worst > remote_latency_max) begin
                fail($sformatf("remote latency %0d cycles exceeds %0d", worst, remote_latency_max));
            end
            wait_cycles(20);
            expect_register(REG_UPDATE_COUNT, count, "latency trials");

            // Sparse frontier over every bank, then a timed sweep
            queue_remote(range_base + 0, 64'h1);
            queue_remote(range_base + 7, 64'h2);
            queue_remote(range_base + 1023, 64'h4);
            queue_remote(range_base + 1024, 64'h8);
            queue_remote(range_base + 2040, 64'h10);
            queue_remote(range_base + 2047, 64'h8000_0000_0000_0000);
            wait_idle();
            check_counters("latency trials");
            sweep(32'h0000_0009, command_edge);
            worst = 0;
            for (int i = 0; i < SLICE; i++) begin
                if (sweep_load_edge[i] >= 0) begin
                    latency = sweep_load_edge[i] - (command_edge + 4 + i);
                    if (latency > worst) begin
                        worst = latency;
                    end
                    if (latency < 1) begin
                        fail($sformatf("frontier record of index %0d loaded %0d edges after its read edge", i,
                                       latency));
                    end
                end
            end
            $display("latency: %0d frontier records, sweep command at edge %0d", sweep_records, command_edge);
            $display("FIGURE sweep_latency_cycles %0d", worst);
            if (worst > sweep_latency_max) begin
                fail($sformatf("sweep latency %0d cycles exceeds %0d", worst, sweep_latency_max));
            end
            check_counters("latency sweep");

            // Dense level, one interval list per 256-vertex stripe. Each stripe
            // mask leaves out one byte only, and no vertex has more than one
            // seen bit yet, so every vertex of the slice is reported.
            for (int stripe = 0; stripe < 8; stripe++) begin
                list_ids.delete();
                for (int k = 0; k < 256; k++) begin
                    list_ids.push_back(range_base + 256 * stripe + k);
                end
                add_list(~(64'hFF << (8 * stripe)), REQUIRED);
            end
            emit_segment();
            wait_idle();
            check_counters("dense level");

            // Timed dense sweep
            sweep(32'h0000_000A, command_edge);
            if (sweep_records != SLICE) begin
                fail($sformatf("dense sweep gave %0d records, expected %0d", sweep_records, SLICE));
            end

            // Record i is loaded at C + 8 + i and, with fr_ready held high, taken
            // one edge later (interface, section 5.5). The last record is
            // therefore taken SLICE + 8 edges after the command.
            mistimed = 0;
            for (int i = 0; i < SLICE; i++) begin
                if (sweep_load_edge[i] != command_edge + 8 + i) begin
                    if (mistimed == 0) begin
                        fail($sformatf("dense sweep record of index %0d loaded at edge %0d, expected %0d", i,
                                       sweep_load_edge[i], command_edge + 8 + i));
                    end
                    mistimed++;
                end
            end
            if (mistimed > 1) begin
                fail($sformatf("%0d dense sweep records off the pass schedule", mistimed));
            end
            cycles = sweep_last_edge - command_edge;
            $display("latency: dense sweep of %0d records, %0d cycles from the command to the last record",
                     sweep_records, cycles);
            if (cycles != SLICE + 8) begin
                fail($sformatf("dense sweep took %0d cycles from the command to the last record, expected %0d",
                               cycles, SLICE + 8));
            end
            check_counters("dense sweep");

            // Decoder held by a full split, with the lists close and far apart
            for (int spacing = 0; spacing <= 8; spacing += 4) begin
                resume_after_stall(spacing);
            end
            check_counters("stalled decoder");
        endtask

        // Lists of one remote ID each, with empty lists between them, and
        // ro_ready low until the unit has stopped, then high from edge R. The
        // remote path then holds nine records: the ro_ register, five in the
        // egress FIFO, two groups in the split and one in the decoder's output
        // register. They must leave at R to R + 8, however slowly the lists
        // behind them decode.
        task automatic resume_after_stall(int spacing);
            int    held;
            int    waited;
            string trial;

            trial = $sformatf("decoder stall with %0d empty lists between IDs", spacing);
            wait_idle();
            ro_mode = 4;
            for (int list = 0; list < 16; list++) begin
                list_ids = '{remote_id()};
                add_list(64'h1 << list, REQUIRED);
                for (int gap = 0; gap < spacing; gap++) begin
                    list_ids.delete();
                    add_list(64'h1 << list, REQUIRED);
                end
            end
            emit_segment();
            wait_streams_empty();
            wait_cycles(200);
            if (ro_valid !== 1'b1) begin
                fail($sformatf("%s: ro_valid low with ro_ready held low for 200 cycles", trial));
            end

            // Release and time the records
            ro_edges.delete();
            ro_release_edge = -1;
            ro_timed        = 1'b1;
            ro_mode         = 0;
            waited          = 0;
            while (ro_edges.size() < 16) begin
                @(posedge clk);
                if (++waited > 2000) begin
                    abort_run($sformatf("%s: %0d of 16 records sent", trial, ro_edges.size()));
                end
            end
            ro_timed = 1'b0;
            held     = 0;
            while (held < ro_edges.size() && ro_edges[held] == ro_release_edge + held) begin
                held++;
            end
            $display("latency: %s, %0d records on consecutive edges from the release", trial, held);
            if (held < 9) begin
                fail($sformatf("%s: %0d records on consecutive edges after ro_ready rose, expected 9", trial,
                               held));
            end
        endtask

        // ---------------------------------------------------------------------
        // Test: same word
        // ---------------------------------------------------------------------

        task automatic run_same_word();
            logic [31:0] target;
            logic [31:0] filler;
            int          fillers;

            start_unit(32'h0000_3000, 64, 32'h0000_0011);

            // Remote updates right behind another update of their bank, so that
            // each is queued alone from the remote lane. No two share a word,
            // so each is exactly one bank write.
            for (int bank = 0; bank < 8; bank++) begin
                queue_remote(range_base + 8 * 40 + bank, 64'h1 << (4 * bank));
                queue_remote(range_base + bank, 64'h1 << (4 * bank + 1));
                queue_remote(range_base + 8 * 41 + bank, 64'h1 << (4 * bank + 2));
                queue_remote(range_base + 8 + bank, 64'h1 << (4 * bank + 3));
            end
            wait_idle();
            expect_register(REG_UPDATE_COUNT, 32, "UPDATE_COUNT for remote updates of separate words");

            // One vertex, 64 remote records back to back, one bit each
            for (int b = 0; b < 64; b++) begin
                queue_remote(range_base + 77, 64'h1 << b);
            end

            // One vertex repeated in a list (gap 0) and in neighbouring lists
            for (int k = 0; k < 16; k++) begin
                list_ids.delete();
                for (int n = 0; n < 4; n++) begin
                    list_ids.push_back(range_base + 300);
                end
                list_ids.push_back(range_base + 308);
                list_ids.push_back(range_base + 308);
                add_list(64'h1 << k, REQUIRED);
            end
            emit_segment();

            // Queue head in its pop cycle: a backlog in bank 1, the target word
            // updated before and after a varying number of fillers
            for (int round = 0; round < 48; round++) begin
                target  = range_base + 1 + 8 * (round + 1);
                fillers = round % 12;
                queue_remote(target, 64'h1 << (round % 32));
                for (int f = 0; f < fillers; f++) begin
                    filler = range_base + 1 + 8 * (100 + random_below(150));
                    queue_remote(filler, random_mask(0));
                end
                queue_remote(target, 64'h1 << (32 + round % 32));
            end
            wait_idle();

            // Decoded and remote updates to one bank at once, a few words each
            local_low  = 0;
            local_high = SLICE - 1;
            for (int round = 0; round < 6; round++) begin
                for (int s = 0; s < 12; s++) begin
                    list_ids.delete();
                    for (int n = 0; n < 24; n++) begin
                        list_ids.push_back(range_base + 5 + 8 * (64 + random_below(4)));
                    end
                    add_list(random_mask(0), REQUIRED);
                    if (s % 3 == 2) begin
                        emit_segment();
                    end
                end
                for (int n = 0; n < 80; n++) begin
                    queue_remote(range_base + 5 + 8 * (64 + random_below(4)), random_mask(0));
                end
                wait_cycles(random_range(0, 6));
            end
            wait_idle();
            check_counters("same-word bursts");
            sweep_level(32'h0000_0011);

            // Random same-word bursts over two banks with both sources busy
            ri_auto_rate  = 600;
            ri_auto_bank  = 2;
            ri_auto_style = 0;
            local_low     = 0;
            local_high    = 63;
            keep_segments_queued(1500, 64, 2, 12, 8, 24, 1000, 100, 0);
            ri_auto_rate  = 0;
            ri_auto_bank  = -1;
            wait_idle();
            check_counters("same-word random");
            sweep_level(32'h0000_0012);
            check_counters("same-word swept");
        endtask

        // ---------------------------------------------------------------------
        // Test: list format and malformed input
        // ---------------------------------------------------------------------

        task automatic expect_error_count(input string what);
            expect_register(REG_ERROR_COUNT, errors_expected, what);
            expect_register(REG_STATUS, status_expected(), what);
        endtask

        // One list of random IDs, one in three remote
        function automatic void queue_good_list(logic [63:0] mask, int kind, int count = 6);
            list_ids.delete();
            for (int k = 0; k < count; k++) begin
                list_ids.push_back(k % 3 == 2 ? remote_id() : local_id());
            end
            add_list(mask, kind);
        endfunction

        function automatic void put_list_head(logic [63:0] mask);
            list_bytes.delete();
            put_mask(mask);
        endfunction

        // A list of exactly size bytes (at least 10): residual gaps of one to
        // four bytes, each the smallest value of its length
        function automatic void add_list_of_size(int size, logic [63:0] mask, int kind);
            int          rest;
            int          count;
            int          width;
            longint      total;
            rest  = size - 10;
            count = (rest + 3) / 4;
            total = 0;
            list_bytes.delete();
            put_mask(mask);
            put_varint(0);
            put_varint(count);
            for (int k = 0; k < count; k++) begin
                width = rest / count + (k < rest % count ? 1 : 0);
                put_varint(64'h1 << (7 * (width - 1)));
                total += 64'h1 << (7 * (width - 1));
                add_update(32'(total), mask, kind);
            end
            add_raw_bytes();
        endfunction

        task automatic malformed_case(input string what, input int segment_errors = 1);
            queue_good_list(random_mask(1), REQUIRED);
            emit_segment();
            wait_idle();
            errors_expected      += segment_errors;
            decode_error_expected = 1'b1;
            expect_error_count(what);
            write_register(REG_STATUS, 32'h4);
            decode_error_expected = 1'b0;
            expect_register(REG_STATUS, status_expected(), {what, ": DECODE_ERROR cleared"});
        endtask

        task automatic run_format();
            logic [63:0] mask;
            logic [31:0] top;

            start_unit(32'h0000_0000, 64, 32'h0000_0001);

            // Reference example, checked byte for byte against the committed case
            $readmemh("tests/cases/reference_example.hex", reference_window);
            mask = reference_window[0][63:0];
            list_ids = '{2, 5, 6, 7, 8, 12, 13, 14, 30};
            list_bytes.delete();
            encode_list(mask, 3);
            if (list_bytes.size() != 16) begin
                fail($sformatf("reference example encodes to %0d bytes, expected 16", list_bytes.size()));
            end
            foreach (list_bytes[k]) begin
                if (k < 16 && list_bytes[k] !== reference_window[0][8*k +: 8]) begin
                    fail($sformatf("reference example byte %0d is %h, expected %h", k, list_bytes[k],
                                   reference_window[0][8*k +: 8]));
                end
            end
            if (reference_window[0][147:128] !== {4'b0011, 16'hFFFF}) begin
                fail("reference example sideband is not a one-window segment");
            end
            list_bytes.delete();
            list_ids   = '{2, 5, 6, 7, 8, 12, 13, 14, 30};
            add_list(mask, REQUIRED);
            emit_segment();
            list_ids   = '{2, 5, 6, 7, 8, 12, 13, 14, 30};
            add_list(64'h0000_0000_0000_0021, REQUIRED);
            emit_segment();
            wait_idle();
            check_counters("reference example");
            sweep_level(32'h0000_0001);

            // Slice edges
            set_range_base(32'h0003_5000);
            list_ids = '{32'h0003_4FFF, 32'h0003_5000, 32'h0003_57FF, 32'h0003_5800};
            add_list(64'h0000_0000_0000_0100, REQUIRED);
            list_ids = '{32'h0003_4FFE, 32'h0003_4FFF, 32'h0003_5000, 32'h0003_5001};
            add_list(64'h0000_0000_0000_0200, REQUIRED);
            list_ids = '{32'h0003_57FE, 32'h0003_57FF, 32'h0003_5800, 32'h0003_5801};
            add_list(64'h0000_0000_0000_0400, REQUIRED);
            emit_segment();
            queue_remote(32'h0003_5000, 64'h0000_0000_0000_1000);
            queue_remote(32'h0003_57FF, 64'h0000_0000_0000_2000);
            queue_remote(32'h0003_5800, 64'h0000_0000_0000_4000);
            wait_idle();
            check_counters("slice edges");
            remote_error_expected = 1'b0;
            write_register(REG_STATUS, 32'h8);
            sweep_level(32'h0000_0002);

            // Top of the ID space
            top = 32'hFFFF_F800;
            set_range_base(32'hFFFF_FFFF);
            expect_register(REG_RANGE_BASE, top, "RANGE_BASE low bits");
            list_ids = '{5, 32'h0000_0405, 32'hFFFF_F7FF, 32'hFFFF_F800, 32'hFFFF_FFFF};
            add_list(64'h0000_0000_0001_0000, REQUIRED);
            list_ids = '{32'hFFFF_FFFC, 32'hFFFF_FFFD, 32'hFFFF_FFFE, 32'hFFFF_FFFF};
            add_list(64'h0000_0000_0002_0000, REQUIRED);
            list_ids = '{32'hFFFF_F7FE, 32'hFFFF_F7FF, 32'hFFFF_F800, 32'hFFFF_F801, 32'hFFFF_FFFF};
            add_list(64'h0000_0000_0004_0000, REQUIRED);
            emit_segment();
            queue_remote(32'h0000_0405, 64'h0000_0000_0008_0000);
            queue_remote(32'hFFFF_FFFF, 64'h0000_0000_0010_0000);
            wait_idle();
            check_counters("top of the ID space");
            remote_error_expected = 1'b0;
            write_register(REG_STATUS, 32'h8);

            // Malformed lists: the list before the error is applied, the rest
            // of the segment is dropped and the next segment decodes
            queue_good_list(random_mask(1), REQUIRED);
            put_list_head(random_mask(0));
            list_bytes.push_back(8'h00);
            for (int k = 0; k < 5; k++) begin
                list_bytes.push_back(8'h80);
            end
            list_bytes.push_back(8'h01);
            add_raw_bytes();
            queue_good_list(random_mask(1), DROPPED);
            emit_segment();
            malformed_case("varint of six bytes");

            queue_good_list(random_mask(1), REQUIRED);
            put_list_head(random_mask(0));
            list_bytes.push_back(8'h00);
            list_bytes.push_back(8'h01);
            list_bytes = {list_bytes, 8'h80, 8'h80, 8'h80, 8'h80, 8'h10};
            add_raw_bytes();
            queue_good_list(random_mask(1), DROPPED);
            emit_segment();
            malformed_case("varint value 2^32");

            mask = random_mask(1);
            queue_good_list(random_mask(1), REQUIRED);
            put_list_head(mask);
            list_bytes.push_back(8'h00);
            list_bytes.push_back(8'h02);
            list_bytes = {list_bytes, 8'hF0, 8'hFF, 8'hFF, 8'hFF, 8'h0F, 8'h20};
            add_raw_bytes();
            add_update(32'hFFFF_FFF0, mask, REQUIRED);
            queue_good_list(random_mask(1), DROPPED);
            emit_segment();
            malformed_case("residual ID overflow");

            mask = random_mask(1);
            queue_good_list(random_mask(1), REQUIRED);
            put_list_head(mask);
            list_bytes.push_back(8'h01);
            list_bytes = {list_bytes, 8'hFE, 8'hFF, 8'hFF, 8'hFF, 8'h0F, 8'h03, 8'h00};
            add_raw_bytes();
            add_update(32'hFFFF_FFFE, mask, DROPPED);
            add_update(32'hFFFF_FFFF, mask, DROPPED);
            queue_good_list(random_mask(1), DROPPED);
            emit_segment();
            malformed_case("interval end overflow");

            mask = random_mask(1);
            queue_good_list(random_mask(1), REQUIRED);
            put_list_head(mask);
            list_bytes = {list_bytes, 8'h02, 8'h0A, 8'h02, 8'h05, 8'h00, 8'h00};
            add_raw_bytes();
            add_update(32'd10, mask, REQUIRED);
            add_update(32'd11, mask, REQUIRED);
            queue_good_list(random_mask(1), DROPPED);
            emit_segment();
            malformed_case("interval length 0");

            queue_good_list(random_mask(1), REQUIRED);
            put_list_head(random_mask(0));
            list_bytes = list_bytes[0:4];
            add_raw_bytes();
            emit_segment();
            malformed_case("segment ends inside the mask");

            mask = random_mask(1);
            queue_good_list(random_mask(1), REQUIRED);
            put_list_head(mask);
            list_bytes = {list_bytes, 8'h00, 8'h04, 8'h85, 8'h02, 8'h03};
            add_raw_bytes();
            add_update(32'd261, mask, REQUIRED);
            add_update(32'd264, mask, REQUIRED);
            emit_segment();
            malformed_case("segment ends inside the residuals");

            // Framing errors: the windows before the fault are decoded, and a
            // list cut off at their end keeps what lies wholly before the cut
            for (int k = 0; k < 6; k++) begin
                add_short_field_list(random_mask(1));
            end
            emit_segment(0);
            malformed_case("seg_keep zero");

            for (int k = 0; k < 6; k++) begin
                add_short_field_list(random_mask(1));
            end
            emit_segment(16'h00FB);
            malformed_case("seg_keep with a hole");

            field_starts    = '{};
            field_lengths   = '{};
            field_residuals = '{range_base + random_below(SLICE)};
            add_field_list(random_mask(1), REQUIRED, 0);
            emit_segment(0);
            malformed_case("one-window segment with seg_keep zero");

            for (int k = 0; k < 3; k++) begin
                queue_good_list(random_mask(1), REQUIRED);
            end
            emit_segment(-1, 1'b1);
            queue_good_list(random_mask(1), REQUIRED);
            emit_segment();
            malformed_case("seg_first inside an open segment");

            // Windows with no open segment are dropped silently
            for (int k = 0; k < 3; k++) begin
                queue_good_list(random_mask(1), DROPPED);
            end
            emit_segment(-1, 1'b0, 1'b1);
            queue_good_list(random_mask(1), REQUIRED);
            emit_segment();
            wait_idle();
            expect_error_count("stray windows");

            // 257 windows: lists fill exactly 256 windows, then more follow
            while (4096 - segment_bytes.size() > 80) begin
                queue_good_list(random_mask(1), REQUIRED, 4);
            end
            add_list_of_size(4096 - segment_bytes.size(), random_mask(0), REQUIRED);
            if (segment_bytes.size() != 4096) begin
                fail($sformatf("bench: 256-window segment holds %0d bytes", segment_bytes.size()));
            end
            for (int k = 0; k < 3; k++) begin
                queue_good_list(random_mask(1), DROPPED);
            end
            emit_segment();
            malformed_case("segment of more than 256 windows");

            // Past window 257 the segment is closed, so a seg_first before its
            // seg_last starts a new segment with no second error
            while (4096 - segment_bytes.size() > 80) begin
                queue_good_list(random_mask(1), REQUIRED, 4);
            end
            add_list_of_size(4096 - segment_bytes.size(), random_mask(0), REQUIRED);
            for (int k = 0; k < 3; k++) begin
                queue_good_list(random_mask(1), DROPPED);
            end
            emit_segment(-1, 1'b1);
            malformed_case("seg_first after window 257");

            check_counters("malformed lists");
            sweep_level(32'h0000_0003);
            check_counters("format swept");
        endtask

        // ---------------------------------------------------------------------
        // Test: encodings
        // ---------------------------------------------------------------------

        function automatic int varint_size(longint unsigned value);
            int size;
            size = 1;
            while ((value >> (7 * size)) != 0) begin
                size++;
            end
            return size;
        endfunction

        // Bytes past the shortest form carry zero groups with bit 7 set, which
        // the format allows up to five bytes in all.
        function automatic void put_wide_varint(longint unsigned value, int width);
            byte unsigned group;
            for (int k = 0; k < width; k++) begin
                group = byte'((value >> (7 * k)) & 64'h7F);
                if (k < width - 1) begin
                    group = group | 8'h80;
                end
                list_bytes.push_back(group);
            end
        endfunction

        function automatic void put_field(longint unsigned value, int pad_permille);
            int width;
            width = varint_size(value);
            if (width < 5 && chance(pad_permille)) begin
                width = random_range(width + 1, 5);
            end
            put_wide_varint(value, width);
        endfunction

        // Encode field_starts, field_lengths and field_residuals as one list.
        // An interval or residual that passes the top of the ID space is
        // malformed, and none of its IDs is applied, nor any after it.
        function automatic void add_field_list(logic [63:0] mask, int kind, int pad_permille);
            longint unsigned previous;
            longint unsigned last;
            int              finish;
            bit              over;

            list_bytes.delete();
            put_mask(mask);
            put_field(field_starts.size(), pad_permille);
            previous = 0;
            over     = 1'b0;
            foreach (field_starts[j]) begin
                put_field(field_starts[j] - previous, pad_permille);
                put_field(field_lengths[j], pad_permille);
                last   = field_starts[j] + field_lengths[j] - 1;
                finish = segment_bytes.size() + list_bytes.size();
                over   = over || last > ID_MAX;
                if (!over && kind != DROPPED) begin
                    for (longint unsigned id = field_starts[j]; id <= last; id++) begin
                        add_update(32'(id), mask, kind, finish);
                    end
                end
                previous = last;
            end
            put_field(field_residuals.size(), pad_permille);
            previous = 0;
            foreach (field_residuals[k]) begin
                put_field(field_residuals[k] - previous, pad_permille);
                finish = segment_bytes.size() + list_bytes.size();
                over   = over || field_residuals[k] > ID_MAX;
                if (!over) begin
                    add_update(32'(field_residuals[k]), mask, kind, finish);
                end
                previous = field_residuals[k];
            end
            add_raw_bytes();
        endfunction

        function automatic longint unsigned draw_gap();
            case (random_below(20))
                0, 1:                   return 0;
                2, 3, 4, 5, 6, 7, 8, 9: return random_range(1, 8);
                10, 11, 12, 13, 14, 15: return random_range(9, 300);
                16, 17, 18:             return random_range(301, 3000);
                default:                return random_range(1 << 14, 1 << 30);
            endcase
        endfunction

        // A multiple of a random power of two, plus a few, below 2^30
        function automatic longint unsigned draw_aligned();
            int shift;
            shift = random_range(4, 29);
            return (((longint'(random32()) >> 2) >> shift) << shift) + random_range(1, 4);
        endfunction

        // Half the jumps are aligned, so that their sums carry out of whole
        // blocks of bits and not only along a run of ones
        function automatic longint unsigned draw_jump();
            if (chance(500)) begin
                return draw_aligned();
            end
            return 1 + (longint'(random32()) & ((longint'(1) << random_range(8, 30)) - 1));
        endfunction

        function automatic longint unsigned draw_length(int longest);
            case (random_below(10))
                0, 1, 2, 3: return random_range(1, 4);
                4, 5, 6, 7: return random_range(5, 16);
                default:    return random_range(1, longest);
            endcase
        endfunction

        function automatic longint unsigned near_slice();
            longint unsigned id;
            id = longint'(range_base) - 64 + random_below(SLICE + 128);
            return id > ID_MAX ? ID_MAX - random_below(64) : id;
        endfunction

        // Intervals, then residuals, each run starting near the slice and
        // ending below the top of the ID space
        function automatic void draw_fields(int intervals_max, int longest, int residuals_max);
            longint unsigned cursor;
            longint unsigned length;
            int              count;

            field_starts.delete();
            field_lengths.delete();
            field_residuals.delete();

            cursor = near_slice();
            count  = random_range(0, intervals_max);
            for (int j = 0; j < count; j++) begin
                if (j > 0) begin
                    cursor += draw_gap();
                end
                length = draw_length(longest);
                if (cursor + length - 1 > ID_MAX) begin
                    break;
                end
                field_starts.push_back(cursor);
                field_lengths.push_back(length);
                cursor += length - 1;
            end

            cursor = near_slice();
            count  = random_range(0, residuals_max);
            for (int k = 0; k < count && cursor <= ID_MAX; k++) begin
                field_residuals.push_back(cursor);
                cursor += draw_gap();
            end
        endfunction

        // Few IDs far apart, so that long varints fill every token slot
        function automatic void draw_sparse_fields();
            longint unsigned cursor;
            longint unsigned length;

            field_starts.delete();
            field_lengths.delete();
            field_residuals.delete();

            cursor = near_slice();
            for (int j = random_range(0, 4); j > 0; j--) begin
                length = random_range(1, 6);
                if (cursor + length - 1 > ID_MAX) begin
                    break;
                end
                field_starts.push_back(cursor);
                field_lengths.push_back(length);
                cursor += length - 1 + draw_jump();
            end

            cursor = near_slice();
            for (int k = random_range(0, 6); k > 0 && cursor <= ID_MAX; k--) begin
                field_residuals.push_back(cursor);
                cursor += draw_jump();
            end
        endfunction

        function automatic void add_short_field_list(logic [63:0] mask);
            draw_fields(3, 8, 4);
            add_field_list(mask, REQUIRED, 200);
        endfunction

        // Lists are small next to the 4,096-byte limit, so a segment closes at
        // the first list past windows_max windows.
        function automatic void queue_field_segment(int windows_max, int intervals_max, int longest,
                                                    int residuals_max, int pad_permille);
            int limit;
            limit = 16 * random_range(1, windows_max);
            while (segment_bytes.size() < limit) begin
                draw_fields(intervals_max, longest, residuals_max);
                add_field_list(random_mask(1), REQUIRED, pad_permille);
            end
            emit_segment();
        endfunction

        // Two intervals of one list meeting at index 1024 of the slice
        function automatic void add_long_pair(longint unsigned first_length, longint unsigned second_length,
                                              logic [63:0] mask);
            longint unsigned middle;
            middle          = longint'(range_base) + 1024;
            field_starts    = '{middle - first_length, middle};
            field_lengths   = '{first_length, second_length};
            field_residuals = '{};
            add_field_list(mask, REQUIRED, 0);
        endfunction

        // One to five intervals and a few residuals, the last interval ending
        // within 600 IDs of the top or at a random distance below it
        function automatic void add_top_list(logic [63:0] mask, int pad_permille);
            longint unsigned last;
            longint unsigned length;
            longint unsigned gap;
            longint unsigned start;

            field_starts.delete();
            field_lengths.delete();
            field_residuals.delete();
            case (random_below(3))
                0:       last = ID_MAX - random_below(600);
                1:       last = ID_MAX - (longint'(1) << random_range(10, 31)) + random_below(64);
                default: last = ID_MAX - draw_aligned();
            endcase
            for (int j = random_range(1, 5); j > 0; j--) begin
                length = random_range(1, 12);
                gap    = chance(300) ? draw_jump() : random_range(0, 12);
                start  = last - length + 1;
                gap    = gap + 64 > start ? 0 : gap;
                field_starts.push_front(start);
                field_lengths.push_front(length);
                last = start - gap;
            end
            if (chance(400)) begin
                start = ID_MAX - random_below(1500);
                for (int k = random_range(1, 4); k > 0 && start <= ID_MAX; k--) begin
                    field_residuals.push_back(start);
                    start += random_range(0, 200);
                end
            end
            add_field_list(mask, REQUIRED, pad_permille);
        endfunction

        // Intervals that end with one passing the top by up to 40 IDs, or
        // residuals that end with one above the top, some reached by a long
        // jump. The fields before it are applied and nothing from it on.
        function automatic void add_past_top_list(logic [63:0] mask);
            longint unsigned last;
            longint unsigned length;
            longint unsigned start;

            field_starts.delete();
            field_lengths.delete();
            field_residuals.delete();
            last = ID_MAX + random_range(1, 40);
            if (chance(700)) begin
                for (int j = random_range(1, 4); j > 0; j--) begin
                    length = random_range(1, 40);
                    start  = last - length + 1;
                    field_starts.push_front(start);
                    field_lengths.push_front(length);
                    last = start - (chance(300) && start > 64'h8000_0000 ? draw_jump() : random_range(0, 12));
                end
            end else begin
                for (int k = random_range(1, 5); k > 0; k--) begin
                    field_residuals.push_front(last);
                    last = last - (chance(300) && last > 64'h8000_0000 ? draw_jump() : random_range(0, 40));
                end
            end
            add_field_list(mask, REQUIRED, 200);
        endfunction

        // Three intervals, the third past the top by up to 8 IDs after a long
        // jump. The first two fill a decode step, so the third is checked
        // against the base that they leave.
        function automatic void add_third_past_top_list(logic [63:0] mask);
            longint unsigned last;
            longint unsigned length;
            longint unsigned start;

            field_starts.delete();
            field_lengths.delete();
            field_residuals.delete();
            last = ID_MAX + random_range(1, 8);
            for (int j = 0; j < 3; j++) begin
                length = random_range(1, j == 0 ? 8 : 4);
                start  = last - length + 1;
                field_starts.push_front(start);
                field_lengths.push_front(length);
                last = start - (j == 0 ? draw_jump() : random_range(0, 12));
            end
            add_field_list(mask, REQUIRED, 0);
        endfunction

        // A segment of one to three lists that hold no IDs
        function automatic void queue_empty_segment();
            for (int k = random_range(1, 3); k > 0; k--) begin
                field_starts.delete();
                field_lengths.delete();
                field_residuals.delete();
                add_field_list(random_mask(1), REQUIRED, 200);
            end
            emit_segment();
        endfunction

        // A segment whose first token is already malformed
        function automatic void queue_failing_segment();
            put_list_head(random_mask(1));
            list_bytes = {list_bytes, 8'h00, 8'h80, 8'h80, 8'h80, 8'h80, 8'h80, 8'h01};
            add_raw_bytes();
            queue_good_list(random_mask(1), DROPPED);
            emit_segment();
        endfunction

        // One jump from an odd multiple of 2^shift, plus a few, to just past
        // the top, so that the carry out of bit 31 starts in the block at shift.
        // Repeats of the residual ahead put the jump in the given lane of a
        // later decode step. A negative lane puts it between two intervals.
        function automatic void add_jump_past_top_list(int shift, int lane, logic [63:0] mask);
            longint unsigned past;
            longint unsigned from;
            longint unsigned length;

            field_starts.delete();
            field_lengths.delete();
            field_residuals.delete();
            past = ID_MAX + random_range(1, 40);
            from = (((longint'(random32()) >> shift) | 1) << shift) + random_below(past - ID_MAX);
            if (lane >= 0) begin
                repeat (4 + lane) begin
                    field_residuals.push_back(from);
                end
                field_residuals.push_back(past);
            end else begin
                length = random_range(1, 8);
                field_starts.push_back(from - length + 1);
                field_lengths.push_back(length);
                length = random_range(1, past - ID_MAX + 6);
                field_starts.push_back(past - length + 1);
                field_lengths.push_back(length);
            end
            add_field_list(mask, REQUIRED, 100);
        endfunction

        // A value of exactly width bytes in the shortest form
        function automatic longint unsigned value_of_width(int width);
            longint unsigned low;
            low = width == 1 ? 0 : longint'(1) << (7 * (width - 1));
            return low + (longint'(random32()) % (width == 5 ? low : (longint'(1) << (7 * width)) - low));
        endfunction

        // Residuals whose first three varints take total bytes, so that the
        // fourth, a four-byte varint of the given bits, starts at that byte of
        // its step. With an interval ahead the residuals start a step of
        // their own.
        function automatic void add_width_list(int total, bit with_interval, logic [27:0] pattern,
                                               logic [63:0] mask);
            int              widths[3];
            longint unsigned id;
            widths = '{1, 1, 1};
            for (int rest = total - 3; rest > 0; ) begin
                int slot;
                slot = random_below(3);
                if (widths[slot] < 5) begin
                    widths[slot]++;
                    rest--;
                end
            end
            field_starts.delete();
            field_lengths.delete();
            field_residuals.delete();
            if (with_interval) begin
                field_starts.push_back(200);
                field_lengths.push_back(random_range(1, 4));
            end
            id = value_of_width(widths[0]);
            field_residuals.push_back(id);
            id += value_of_width(widths[1]);
            field_residuals.push_back(id);
            id += value_of_width(widths[2]);
            field_residuals.push_back(id);
            id += {pattern[27:21] | 7'h1, pattern[20:0]};
            field_residuals.push_back(id);
            for (int k = random_range(0, 3); k > 0; k--) begin
                id += value_of_width(random_range(4, 5));
                field_residuals.push_back(id);
            end
            add_field_list(mask, REQUIRED, 0);
        endfunction

        // IDs that cross a power of two under random upper bits, as a run, as
        // a gap between intervals and as a residual gap
        function automatic void add_carry_list(int bit_index, logic [63:0] mask);
            longint unsigned edge_id;
            edge_id = (longint'(random32()) >> bit_index) << bit_index;
            if (edge_id < 16 || edge_id > ID_MAX - 16) begin
                edge_id = longint'(1) << (bit_index < 6 ? 6 : bit_index);
            end
            field_starts    = '{edge_id - random_range(1, 6), edge_id + random_range(1, 4)};
            field_lengths   = '{random_range(1, 8), random_range(1, 8)};
            if (field_starts[0] + field_lengths[0] > field_starts[1]) begin
                field_lengths[0] = field_starts[1] - field_starts[0];
            end
            field_residuals = '{edge_id - random_range(1, 4), edge_id + random_range(0, 3)};
            add_field_list(mask, REQUIRED, 300);
        endfunction

        task automatic run_encodings();
            longint unsigned start;
            longint unsigned length;
            longint unsigned pair_lengths [8][2];
            int              jump_lanes [3] = '{0, 2, -1};

            start_unit(32'h0040_1800, 64, 32'h0000_0061);

            // Shortest forms at the full window rate
            for (int k = 0; k < 10; k++) begin
                queue_field_segment(24, 6, 24, 6, 0);
            end
            wait_idle();
            check_counters("shortest varints");

            // Padded forms, and windows that trickle in so that interval pairs
            // split across decode steps
            seg_rate = 50;
            for (int k = 0; k < 10; k++) begin
                queue_field_segment(6, 8, 12, 6, 500);
            end
            wait_idle();
            seg_rate = 1000;
            for (int k = 0; k < 10; k++) begin
                queue_field_segment(24, 8, 40, 8, 300);
            end
            wait_idle();
            check_counters("padded varints");
            sweep_level(32'h0000_0061);

            // Long jumps between few IDs, in padded varints
            for (int k = 0; k < 24; k++) begin
                draw_sparse_fields();
                add_field_list(random_mask(1), REQUIRED, 500);
                if (k % 3 == 2) begin
                    emit_segment();
                end
            end
            wait_idle();
            check_counters("long jumps");

            // The fourth token of a step at every start byte
            for (int total = 3; total <= 15; total++) begin
                add_width_list(total, 1'b1, 28'hFFF_FFFF, random_mask(1));
                add_width_list(total, 1'b1, 28'h555_5555, random_mask(1));
                add_width_list(total, 1'b1, 28'hAAA_AAAA, random_mask(1));
                add_width_list(total, 1'b0, 28'h555_5555, random_mask(1));
                add_width_list(total, 1'b0, 28'hAAA_AAAA, random_mask(1));
                emit_segment();
            end
            wait_idle();
            check_counters("token widths");

            // A malformed list at the start of a segment behind a short one,
            // so that the flush meets windows of both
            for (int k = 0; k < 8; k++) begin
                for (int w = 0; w <= k % 3; w++) begin
                    add_short_field_list(random_mask(1));
                end
                emit_segment();
                put_list_head(random_mask(1));
                list_bytes = {list_bytes, 8'h01, 8'h05, 8'h00};
                add_raw_bytes();
                while (segment_bytes.size() < 16 * (2 + k % 4)) begin
                    queue_good_list(random_mask(1), DROPPED);
                end
                emit_segment();
                malformed_case("interval length 0 ahead of a flush");
            end

            // Interval lengths whose sum carries through every bit up to 12. The
            // list ahead keeps the decoder busy until the window behind has
            // arrived, so that both pairs are decoded in one step.
            pair_lengths = '{'{1, 1}, '{3, 5}, '{127, 129}, '{255, 257}, '{511, 513}, '{1023, 1025},
                             '{2048, 2048}, '{1365, 2731}};
            foreach (pair_lengths[p]) begin
                field_starts    = '{longint'(range_base) + 8 * p};
                field_lengths   = '{64};
                field_residuals = '{};
                add_field_list(64'h1 << (8 * p + 1), REQUIRED, 0);
                add_long_pair(pair_lengths[p][0], pair_lengths[p][1], 64'h1 << (8 * p));
                emit_segment();
            end
            wait_idle();
            check_counters("long interval pairs");
            sweep_level(32'h0000_0062);

            // Carries across every bit of the running ID
            for (int bit_index = 1; bit_index < 32; bit_index++) begin
                add_carry_list(bit_index, random_mask(1));
                add_carry_list(bit_index, random_mask(1));
                if (bit_index % 4 == 3) begin
                    emit_segment();
                end
            end
            emit_segment();
            wait_idle();
            check_counters("carries");

            // Lists that end at the top of the ID space
            set_range_base(32'hFFFF_F800);
            for (int k = 0; k < 60; k++) begin
                add_top_list(random_mask(1), 200);
                if (k % 4 == 3) begin
                    emit_segment();
                end
            end
            wait_idle();
            check_counters("lists at the top");

            // Fields past the top end the list, after the fields before them
            // have been applied
            for (int k = 0; k < 12; k++) begin
                queue_good_list(random_mask(1), REQUIRED);
                add_past_top_list(random_mask(1));
                queue_good_list(random_mask(1), DROPPED);
                emit_segment();
            end
            malformed_case("fields past the top", 12);
            for (int shift = 4; shift < 32; shift++) begin
                foreach (jump_lanes[k]) begin
                    queue_good_list(random_mask(1), REQUIRED);
                    add_jump_past_top_list(shift, jump_lanes[k] < 0 ? -1 : (shift + jump_lanes[k]) % 4,
                                           random_mask(1));
                    queue_good_list(random_mask(1), DROPPED);
                    emit_segment();
                end
            end
            malformed_case("jump past the top", 28 * $size(jump_lanes));
            for (int k = 0; k < 16; k++) begin
                queue_good_list(random_mask(1), REQUIRED);
                add_third_past_top_list(random_mask(1));
                queue_good_list(random_mask(1), DROPPED);
                emit_segment();
            end
            malformed_case("third interval past the top", 16);

            // Segments that send nothing to the base stage, after a list
            // dropped there and after other failing segments, up to past the
            // count of segments in flight. The segment after them decodes.
            for (int count = 1; count <= 10; count++) begin
                field_starts    = '{};
                field_lengths   = '{};
                field_residuals = '{ID_MAX - 2, ID_MAX + 8};
                add_field_list(random_mask(1), REQUIRED, 0);
                emit_segment();
                for (int k = 0; k < count; k++) begin
                    queue_empty_segment();
                end
                queue_good_list(random_mask(1), REQUIRED);
                emit_segment();
            end
            malformed_case("empty segments after a dropped list", 10);
            for (int count = 1; count <= 10; count++) begin
                for (int k = 0; k < count; k++) begin
                    queue_failing_segment();
                end
                queue_good_list(random_mask(1), REQUIRED);
                emit_segment();
            end
            malformed_case("failing segments in a row", 55);

            // Decoding stops at the error point, so an interval of nearly the
            // whole ID space behind it is never expanded
            for (int k = 0; k < 4; k++) begin
                field_starts    = '{};
                field_lengths   = '{};
                field_residuals = '{ID_MAX - random_range(0, 8), ID_MAX + random_range(1, 8)};
                add_field_list(random_mask(1), REQUIRED, 0);
                field_starts    = '{random_range(0, 64)};
                field_lengths   = '{64'hFFFF_FF00};
                field_residuals = '{};
                add_field_list(random_mask(1), DROPPED, 0);
                emit_segment();
            end
            malformed_case("huge interval behind an error", 4);
            for (int k = 0; k < 4; k++) begin
                queue_good_list(random_mask(1), REQUIRED);
                length          = random_range(5, 16);
                start           = 64'hFFFF_FF00 - random_below(256);
                field_starts    = '{start, start + length - 1 + random_range(0, 3)};
                field_lengths   = '{length, 64'h200 + random_below(256)};
                field_residuals = '{};
                add_field_list(random_mask(1), REQUIRED, 0);
                queue_good_list(random_mask(1), DROPPED);
                emit_segment();
            end
            malformed_case("second interval past the top", 4);
            check_counters("intervals past the top");
            sweep_level(32'h0000_0063);
            check_counters("encodings swept");
        endtask

        // ---------------------------------------------------------------------
        // Test: back-pressure
        // ---------------------------------------------------------------------

        task automatic run_backpressure();
            start_unit(32'h0001_0800, 64, 32'h0000_0021);
            seg_rate      = 800;
            ri_auto_rate  = 300;
            ri_auto_style = 1;

            // Both outputs toggling every cycle
            fr_mode = 1;
            ro_mode = 1;
            keep_segments_queued(2500, 200, 4, 40, 8, 40, 750, 150, 1);
            ri_auto_rate = 0;
            wait_idle();
            check_counters("toggling ready");
            sweep_level(32'h0000_0021);

            // Long stretches low, on ro_ in traffic and on fr_ in the sweep
            fr_mode      = 0;
            ro_mode      = 3;
            ro_low       = 400;
            ro_high      = 60;
            ri_auto_rate = 300;
            keep_segments_queued(3000, 200, 4, 40, 8, 40, 750, 150, 2);
            ri_auto_rate = 0;
            wait_idle();
            check_counters("long stalls");
            fr_mode = 3;
            fr_low  = 200;
            fr_high = 200;
            sweep_level(32'h0000_0022);

            // Random readies on both sides
            fr_mode       = 2;
            fr_permille   = 350;
            ro_mode       = 2;
            ro_permille   = 500;
            ri_auto_rate  = 400;
            keep_segments_queued(2000, 200, 1, 20, 4, 30, 700, 150, 1);
            ri_auto_rate = 0;
            wait_idle();
            check_counters("random ready");
            sweep_level(32'h0000_0023);
            fr_mode = 0;
            ro_mode = 0;
            check_counters("back-pressure swept");
        endtask

        // ---------------------------------------------------------------------
        // Test: remote-heavy traffic
        // ---------------------------------------------------------------------

        task automatic run_remote_heavy();
            start_unit(32'h0007_F800, 64, 32'h0000_0031);
            ri_auto_rate  = 900;
            ri_auto_style = 2;
            ro_mode       = 2;
            ro_permille   = 900;
            keep_segments_queued(4000, 200, 8, 64, 8, 48, 125, 50, 2);
            ri_auto_rate = 0;
            wait_idle();
            check_counters("remote-heavy");
            ro_mode = 0;
            sweep_level(32'h0000_0031);
            check_counters("remote-heavy swept");
        endtask

        // ---------------------------------------------------------------------
        // Test: batches
        // ---------------------------------------------------------------------

        function automatic void build_graph();
            int members[$];
            int vertex;
            int queue[$];
            int current;
            int target;

            for (int i = 0; i < SLICE; i++) begin
                degree[i] = 0;
            end
            for (int n = 0; n < 256; n++) begin
                members.push_back(random_below(SLICE));
            end
            foreach (members[m]) begin
                vertex = members[m];
                for (int d = random_range(0, 5); d > 0 && degree[vertex] < 5; d--) begin
                    neighbour[vertex][degree[vertex]] = chance(850) ? range_base + members[random_below(members.size())]
                                                                    : remote_id();
                    degree[vertex]++;
                end
            end
            source_bit = '{0, 1, 2, 3, 4, 5, 63};
            for (int s = 0; s < SOURCES; s++) begin
                source_index[s] = members[s * 7];
            end

            // A cycle back to the first source
            neighbour[source_index[0]][degree[source_index[0]]] = range_base + members[200];
            degree[source_index[0]]++;
            degree[members[200]] = 1;
            neighbour[members[200]][0] = range_base + members[201];
            degree[members[201]] = 1;
            neighbour[members[201]][0] = range_base + source_index[0];

            // Breadth-first distances over the local edges
            for (int s = 0; s < SOURCES; s++) begin
                for (int i = 0; i < SLICE; i++) begin
                    distance[s][i] = -1;
                end
                distance[s][source_index[s]] = 0;
                queue.delete();
                queue.push_back(source_index[s]);
                while (queue.size() > 0) begin
                    current = queue.pop_front();
                    for (int d = 0; d < degree[current]; d++) begin
                        if (is_local(neighbour[current][d])) begin
                            target = neighbour[current][d][10:0];
                            if (distance[s][target] < 0) begin
                                distance[s][target] = distance[s][current] + 1;
                                queue.push_back(target);
                            end
                        end
                    end
                end
            end
        endfunction

        task automatic check_against_bfs(int level);
            logic [63:0] expected;
            for (int i = 0; i < SLICE; i++) begin
                expected = 64'h0;
                for (int s = 0; s < SOURCES; s++) begin
                    if (distance[s][i] == level) begin
                        expected[source_bit[s]] = 1'b1;
                    end
                end
                if (sweep_result[i] !== expected) begin
                    fail($sformatf("level %0d vertex %0d reached by %h, breadth-first search gives %h", level, i,
                                   sweep_result[i], expected));
                end
            end
            for (int s = 0; s < SOURCES; s++) begin
                if (level > 0 && sweep_result[source_index[s]][source_bit[s]]) begin
                    fail($sformatf("source %0d came back as frontier at level %0d", s, level));
                end
            end
        endtask

        task automatic run_batch(int levels);
            logic [63:0] frontier [SLICE];

            set_level(32'h0);
            for (int s = 0; s < SOURCES; s++) begin
                list_ids = '{range_base + source_index[s]};
                add_list(64'h1 << source_bit[s], REQUIRED);
                if (s % 3 == 2) begin
                    emit_segment();
                end
            end
            emit_segment();
            wait_idle();
            sweep_level(32'h0);
            check_against_bfs(0);

            for (int level = 1; level < levels; level++) begin
                frontier = sweep_result;
                for (int i = 0; i < SLICE; i++) begin
                    if (frontier[i] != 0) begin
                        list_ids.delete();
                        for (int d = 0; d < degree[i]; d++) begin
                            list_ids.push_back(neighbour[i][d]);
                        end
                        add_list(frontier[i], REQUIRED);
                        if (segment_bytes.size() > 600) begin
                            emit_segment();
                        end
                    end
                end
                if (segment_bytes.size() > 0) begin
                    emit_segment();
                end
                wait_idle();
                check_counters($sformatf("batch level %0d", level));
                sweep_level(level);
                check_against_bfs(level);
            end
        endtask

        task automatic run_batches();
            fr_mode = 0;
            clear_unit();
            expect_register(REG_STATUS, 32'h1, "after the first clear");
            set_range_base(32'h0020_1000);
            set_source_count(64);
            build_graph();
            run_batch(6);
            check_counters("first batch");

            // Second batch with the same sources and bits
            clear_unit();
            expect_register(REG_UPDATE_COUNT, 0, "UPDATE_COUNT after clear");
            expect_register(REG_REMOTE_SENT, 0, "REMOTE_SENT after clear");
            expect_register(REG_REMOTE_RECEIVED, 0, "REMOTE_RECEIVED after clear");
            expect_register(REG_FRONTIER_COUNT, 0, "FRONTIER_COUNT after clear");
            expect_register(REG_ERROR_COUNT, 0, "ERROR_COUNT after clear");
            expect_register(REG_STATUS, 32'h1, "STATUS after clear");
            expect_register(REG_RANGE_BASE, 32'h0020_1000, "RANGE_BASE kept by clear");
            run_batch(3);
            check_counters("second batch");
        endtask

        // ---------------------------------------------------------------------
        // Test: commands in traffic
        // ---------------------------------------------------------------------

        task automatic run_commands();
            int          command_edge;
            int          pause;
            logic [31:0] status;
            logic [1:0]  resp;

            start_unit(32'h0000_8800, 64, 32'h0000_0041);

            // Both bits set while idle
            write_register(REG_CONTROL, 32'h3);
            command_error_expected = 1'b1;
            wait_cycles(20);
            expect_register(REG_STATUS, status_expected(), "CONTROL with both bits");
            write_register(REG_STATUS, 32'h10);
            command_error_expected = 1'b0;

            // SWEEP taken one cycle after the last window
            for (int k = 0; k < 4; k++) begin
                queue_random_segment(4, 24, 8, 32, 800, 200, 1);
            end
            sweep_begin(32'h0000_0041);
            seg_sync_last = 1'b1;
            axi_write_start(REG_CONTROL, COMMAND_SWEEP, 4'hF, 0, 0, 0, 1'b1);
            axi_write_finish(resp);
            check_okay(resp, "SWEEP beside the last window");
            seg_sync_last = 1'b0;
            command_edge  = write_taken_edge + 1;
            if (command_edge != seg_last_edge + 1) begin
                fail($sformatf("bench: sweep taken at %0d, last window at %0d", command_edge, seg_last_edge));
            end

            // Commands while busy are ignored
            write_register(REG_CONTROL, COMMAND_SWEEP);
            write_register(REG_CONTROL, COMMAND_CLEAR);
            command_error_expected = 1'b1;
            read_register(REG_STATUS, status);
            if (status[1] !== 1'b1 || status[4] !== 1'b1) begin
                fail($sformatf("STATUS %h during the sweep, expected BUSY and COMMAND_ERROR", status));
            end
            sweep_end();
            check_counters("sweep after the last window");
            write_register(REG_STATUS, 32'h10);
            command_error_expected = 1'b0;

            // Remote record offered in the cycle the pass starts
            for (int k = 0; k < 3; k++) begin
                queue_random_segment(4, 24, 8, 32, 800, 200, 1);
            end
            wait_idle();
            sweep_begin(32'h0000_0042);
            axi_write_start(REG_CONTROL, COMMAND_SWEEP);
            while (write_state != 2) begin
                @(posedge clk);
            end
            command_edge = write_taken_edge + 1;
            queue_remote(range_base + 515, 64'h0000_0100_0000_0000, command_edge + 4, 1000);
            queue_remote(range_base + 1, 64'h0000_0200_0000_0000, command_edge + 5, 1001);
            axi_write_finish(resp);
            check_okay(resp, "SWEEP with a record at the pass start");
            sweep_end();
            wait_streams_empty();
            if (ri_taken_edge[1000] < command_edge + 4 + SLICE) begin
                fail($sformatf("remote record offered at the pass start taken at edge %0d, pass started at %0d",
                               ri_taken_edge[1000], command_edge + 4));
            end

            // Command with a segment half sent, and a new segment behind it
            queue_random_segment(40, 40, 8, 32, 900, 200, 1);
            pause        = seg_windows_taken + 20;
            seg_pause_at = pause;
            while (seg_windows_taken < pause) begin
                @(posedge clk);
            end
            wait_cycles(40);
            sweep_begin(32'h0000_0043);
            write_register(REG_CONTROL, COMMAND_SWEEP);
            queue_random_segment(6, 6, 8, 32, 900, 200, 1);
            wait_cycles(40);
            read_register(REG_STATUS, status);
            if (status[1:0] !== 2'b10) begin
                fail($sformatf("STATUS %h with a segment half sent, expected BUSY", status));
            end
            seg_pause_at = -1;
            sweep_end();
            wait_idle();
            check_counters("half-sent segment");
            sweep_level(32'h0000_0044);

            // Another level, which needs seen intact after the ignored CLEAR
            for (int k = 0; k < 2; k++) begin
                queue_random_segment(4, 24, 8, 32, 900, 200, 1);
            end
            wait_idle();
            sweep_level(32'h0000_0045);
            check_counters("commands");
        endtask

        // ---------------------------------------------------------------------
        // Test: resets
        // ---------------------------------------------------------------------

        task automatic check_accepted_after(input string what, input int edge_taken, input int release_edge,
                                            input int bound);
            if (edge_taken < release_edge || edge_taken > release_edge + bound) begin
                fail($sformatf("%s taken at edge %0d, release at %0d (bound %0d)", what, edge_taken, release_edge,
                               bound));
            end
        endtask

        task automatic run_resets();
            int          segment;
            window_t     rest[$];
            logic [31:0] value;
            logic [1:0]  resp;
            int          transfers;
            int          command_edge;

            start_unit(32'h0005_0000, 64, 32'h0000_0077);
            write_register(REG_CONTROL, 32'h3);
            command_error_expected = 1'b1;

            // Traffic in the lower half of the slice
            local_low     = 0;
            local_high    = 1023;
            ri_auto_rate  = 300;
            for (int k = 0; k < 8; k++) begin
                queue_random_segment(60, 100, 8, 40, 800, 100, 1);
            end
            wait_cycles(600);
            while (seg_queue.size() < 12 || seg_queue[0].first || seg_queue[0].segment != seg_queue[11].segment) begin
                @(posedge clk);
            end

            // Core reset alone: keep the rest of the open segment queued
            ri_auto_rate = 0;
            segment = seg_queue[0].segment;
            rest.delete();
            foreach (seg_queue[k]) begin
                if (seg_queue[k].segment == segment) begin
                    rest.push_back(seg_queue[k]);
                end
            end
            seg_queue = rest;
            ri_queue.delete();
            ri_holding = 1'b0;

            // The lower half may hold any part of the interrupted traffic, and
            // only the upper half is checked exactly after the reset.
            for (int i = 0; i < SLICE / 2; i++) begin
                next_optional[i] = '1;
                next_required[i] = 64'h0;
            end
            foreach (remote_required[key]) begin
                remote_optional[key] = remote_required[key];
            end
            remote_required.delete();
            core_reset_n_drive = 1'b0;
            wait_cycles(4);
            zero_tallies();

            local_low  = 1024;
            local_high = SLICE - 1;
            range_base   = 32'h0;
            level_value  = 32'h0;
            source_count = 64;
            for (int k = 0; k < 16; k++) begin
                queue_remote(local_id(), random_mask(1));
            end
            for (int k = 0; k < 3; k++) begin
                queue_random_segment(8, 30, 8, 40, 800, 100, 1);
            end
            axi_write_start(REG_SOURCE_COUNT, 32'h3F);
            axi_read_start(REG_LEVEL);
            wait_cycles(10);
            ri_first_taken  = -1;
            seg_first_taken = -1;
            core_reset_n_drive = 1'b1;
            wait_cycles(1);
            remote_optional.delete();
            axi_write_finish(resp);
            check_okay(resp, "write after core reset");
            check_accepted_after("AXI write after core reset", write_taken_edge, core_release_edge + 3, 8);
            axi_read_finish(value, resp);
            check_accepted_after("AXI read after core reset", read_taken_edge, core_release_edge + 3, 8);
            if (value !== 32'h0 || resp !== RESP_OKAY) begin
                fail($sformatf("LEVEL read after core reset gave %h (%b), expected its reset value 0", value, resp));
            end
            source_count = 63;
            expect_register(REG_RANGE_BASE, 32'h0, "RANGE_BASE after core reset");
            check_accepted_after("first segment window after core reset", seg_first_taken, core_release_edge + 3, 8);
            check_accepted_after("first remote record after core reset", ri_first_taken, core_release_edge + 3, 8);

            // Bus phase moved shortly after the reset
            phase_shift = 1;
            wait_cycles(3);
            expect_register(REG_SOURCE_COUNT, 32'h3F, "SOURCE_COUNT after a phase shift");
            wait_idle();
            check_counters("after core reset");
            sweep_level(32'h0000_0005);
            check_counters("swept after core reset");

            // Bus reset alone in mid-traffic
            clear_unit();
            local_low    = 0;
            local_high   = SLICE - 1;
            ri_auto_rate = 300;
            for (int k = 0; k < 4; k++) begin
                queue_random_segment(30, 80, 8, 40, 800, 100, 1);
            end
            wait_cycles(100);
            while (seg_queue.size() < 120) begin
                queue_random_segment(30, 80, 8, 40, 800, 100, 1);
            end
            transfers         = seg_transfers + ri_transfers + remote_sent_total;
            ri_auto_rate      = 600;
            bus_reset_n_drive = 1'b0;
            wait_cycles(6);
            axi_write_start(REG_LEVEL, 32'h0000_0006);
            axi_read_start(REG_SOURCE_COUNT);
            wait_cycles(60);
            if (seg_transfers + ri_transfers + remote_sent_total - transfers < 20) begin
                fail("streams stalled during the bus reset");
            end
            ri_auto_rate      = 300;
            bus_release_edge  = slot_edge + 1;
            bus_reset_n_drive = 1'b1;
            axi_write_finish(resp);
            check_okay(resp, "write after bus reset");
            check_accepted_after("AXI write after bus reset", write_taken_edge, bus_release_edge, 12);
            level_value = 32'h6;
            axi_read_finish(value, resp);
            check_okay(resp, "read after bus reset");
            check_accepted_after("AXI read after bus reset", read_taken_edge, bus_release_edge, 12);
            if (value !== 32'h3F) begin
                fail($sformatf("SOURCE_COUNT read after bus reset gave %h, expected 3f", value));
            end
            expect_register(REG_LEVEL, 32'h6, "LEVEL written after bus reset");

            // Phase moved again in mid-traffic, by a high cycle this time
            phase_shift = 2;
            wait_cycles(2);
            expect_register(REG_RANGE_BASE, 32'h0, "RANGE_BASE after a phase shift");

            // Phase moved by a high cycle at each offset from a read, so that a
            // response is owed across the stretched bus cycle
            for (int offset = 0; offset < 8; offset++) begin
                axi_read_start(REG_LEVEL);
                wait_cycles(offset);
                phase_shift = 2;
                axi_read_finish(value, resp);
                if (value !== level_value || resp !== RESP_OKAY) begin
                    fail($sformatf("LEVEL read across a phase shift gave %h (%b), expected %h", value, resp,
                                   level_value));
                end
            end
            ri_auto_rate = 0;
            wait_idle();
            check_counters("after bus reset");

            // Bus reset while a sweep runs: the pass and the frontier go on
            sweep_begin(32'h0000_0006);
            command(COMMAND_SWEEP, command_edge);
            transfers = frontier_total;
            bus_reset_n_drive = 1'b0;
            wait_cycles(400);
            if (frontier_total == transfers) begin
                fail("no frontier record during the bus reset");
            end
            bus_reset_n_drive = 1'b1;
            wait_cycles(4);
            sweep_end();
            check_counters("swept through a bus reset");
        endtask

        // ---------------------------------------------------------------------
        // Test: registers
        // ---------------------------------------------------------------------

        task automatic check_unmapped(logic [11:0] address);
            logic [31:0] value;
            logic [1:0]  resp;
            axi_read(address, value, resp);
            if (value !== 32'h0 || resp !== RESP_SLVERR) begin
                fail($sformatf("read of unmapped %h gave %h (%b)", address, value, resp));
            end
            axi_write(address, 32'hFFFF_FFFF, 4'hF, resp);
            if (resp !== RESP_SLVERR) begin
                fail($sformatf("write to unmapped %h answered %b", address, resp));
            end
        endtask

        task automatic run_registers();
            logic [31:0] value;
            logic [31:0] expected;
            logic [31:0] data;
            logic [31:0] shadow [3];
            logic [11:0] address;
            logic [3:0]  strobe;
            logic [1:0]  resp;
            int          pick;
            int          other;
            int          command_edge;

            // Reset values
            expect_register(REG_CONTROL, 32'h0, "CONTROL reset");
            expect_register(REG_STATUS, 32'h1, "STATUS reset");
            expect_register(REG_RANGE_BASE, 32'h0, "RANGE_BASE reset");
            expect_register(REG_LEVEL, 32'h0, "LEVEL reset");
            expect_register(REG_SOURCE_COUNT, 32'h40, "SOURCE_COUNT reset");
            expect_register(REG_UPDATE_COUNT, 32'h0, "UPDATE_COUNT reset");
            expect_register(REG_REMOTE_SENT, 32'h0, "REMOTE_SENT reset");
            expect_register(REG_REMOTE_RECEIVED, 32'h0, "REMOTE_RECEIVED reset");
            expect_register(REG_FRONTIER_COUNT, 32'h0, "FRONTIER_COUNT reset");
            expect_register(REG_ERROR_COUNT, 32'h0, "ERROR_COUNT reset");

            // Unmapped offsets
            check_unmapped(12'h028);
            check_unmapped(12'h02C);
            check_unmapped(12'h03C);
            check_unmapped(12'h100);
            check_unmapped(12'h804);
            check_unmapped(12'hFFC);
            expect_register(REG_STATUS, 32'h1, "STATUS after unmapped writes");
            expect_register(REG_LEVEL, 32'h0, "LEVEL after unmapped writes");

            // Low address bits are ignored
            write_register(REG_LEVEL | 12'h3, 32'h1234_5678);
            expect_register(12'h00D, 32'h1234_5678, "LEVEL at offset 0x00D");
            expect_register(12'h00E, 32'h1234_5678, "LEVEL at offset 0x00E");
            expect_register(12'h00B, 32'h0, "RANGE_BASE at offset 0x00B");

            // Strobes
            write_register(REG_LEVEL, 32'hAABB_CCDD, 4'b0001);
            expect_register(REG_LEVEL, 32'h1234_56DD, "LEVEL byte 0");
            write_register(REG_LEVEL, 32'hAABB_CCDD, 4'b0110);
            expect_register(REG_LEVEL, 32'h12BB_CCDD, "LEVEL bytes 1 and 2");
            write_register(REG_LEVEL, 32'hAABB_CCDD, 4'b1000);
            expect_register(REG_LEVEL, 32'hAABB_CCDD, "LEVEL byte 3");
            write_register(REG_LEVEL, 32'h0, 4'b0000);
            expect_register(REG_LEVEL, 32'hAABB_CCDD, "LEVEL with no strobe");
            write_register(REG_RANGE_BASE, 32'hFFFF_FFFF);
            expect_register(REG_RANGE_BASE, 32'hFFFF_F800, "RANGE_BASE all ones");
            write_register(REG_RANGE_BASE, 32'h0000_0000, 4'b0010);
            expect_register(REG_RANGE_BASE, 32'hFFFF_0000, "RANGE_BASE byte 1 cleared");
            write_register(REG_RANGE_BASE, 32'h1234_5678, 4'b1100);
            expect_register(REG_RANGE_BASE, 32'h1234_0000, "RANGE_BASE bytes 2 and 3");

            // SOURCE_COUNT limits
            write_register(REG_SOURCE_COUNT, 32'd100);
            expect_register(REG_SOURCE_COUNT, 32'd64, "SOURCE_COUNT 100");
            write_register(REG_SOURCE_COUNT, 32'd63);
            expect_register(REG_SOURCE_COUNT, 32'd63, "SOURCE_COUNT 63");
            write_register(REG_SOURCE_COUNT, 32'd127);
            expect_register(REG_SOURCE_COUNT, 32'd64, "SOURCE_COUNT 127");
            write_register(REG_SOURCE_COUNT, 32'd0);
            expect_register(REG_SOURCE_COUNT, 32'd0, "SOURCE_COUNT 0");
            write_register(REG_SOURCE_COUNT, 32'd65);
            expect_register(REG_SOURCE_COUNT, 32'd64, "SOURCE_COUNT 65");
            write_register(REG_SOURCE_COUNT, 32'd5);
            expect_register(REG_SOURCE_COUNT, 32'd5, "SOURCE_COUNT 5");
            write_register(REG_SOURCE_COUNT, 32'd33, 4'b1110);
            expect_register(REG_SOURCE_COUNT, 32'd5, "SOURCE_COUNT without byte 0");
            write_register(REG_SOURCE_COUNT, 32'd64);

            // Read-only counters ignore writes
            write_register(REG_UPDATE_COUNT, 32'hFFFF_FFFF);
            write_register(REG_REMOTE_SENT, 32'hFFFF_FFFF);
            write_register(REG_REMOTE_RECEIVED, 32'hFFFF_FFFF);
            write_register(REG_FRONTIER_COUNT, 32'hFFFF_FFFF);
            write_register(REG_ERROR_COUNT, 32'hFFFF_FFFF);
            expect_register(REG_UPDATE_COUNT, 32'h0, "UPDATE_COUNT after write");
            expect_register(REG_REMOTE_SENT, 32'h0, "REMOTE_SENT after write");
            expect_register(REG_REMOTE_RECEIVED, 32'h0, "REMOTE_RECEIVED after write");
            expect_register(REG_FRONTIER_COUNT, 32'h0, "FRONTIER_COUNT after write");
            expect_register(REG_ERROR_COUNT, 32'h0, "ERROR_COUNT after write");
            write_register(REG_STATUS, 32'hFFFF_FFFF);
            expect_register(REG_STATUS, 32'h1, "STATUS after writing ones");

            // CONTROL acts on byte 0 only, reads 0
            write_register(REG_CONTROL, COMMAND_SWEEP, 4'b1110);
            write_register(REG_CONTROL, 32'hFFFF_FFFC);
            write_register(REG_CONTROL, 32'h0);
            expect_register(REG_STATUS, 32'h1, "STATUS after CONTROL writes that do nothing");
            expect_register(REG_CONTROL, 32'h0, "CONTROL reads 0");

            // Clear, then every sticky error and its W1C bit
            clear_unit();
            set_range_base(32'h0002_0000);
            set_level(32'h0000_0051);
            list_ids = '{range_base + 9, range_base + 10};
            add_list(64'h1, REQUIRED);
            put_list_head(64'h2);
            list_bytes = {list_bytes, 8'h01, 8'h05, 8'h00};
            add_raw_bytes();
            emit_segment();
            errors_expected++;
            decode_error_expected = 1'b1;
            queue_remote(32'h0003_0000, 64'h4);
            write_register(REG_CONTROL, 32'h3);
            command_error_expected = 1'b1;
            wait_idle();
            check_counters("sticky errors");
            expect_register(REG_STATUS, 32'h1D, "all sticky errors");
            write_register(REG_STATUS, 32'h10, 4'b1110);
            expect_register(REG_STATUS, 32'h1D, "W1C without byte 0");
            write_register(REG_STATUS, 32'h04);
            expect_register(REG_STATUS, 32'h19, "DECODE_ERROR cleared");
            write_register(REG_STATUS, 32'h08);
            expect_register(REG_STATUS, 32'h11, "REMOTE_ERROR cleared");
            write_register(REG_STATUS, 32'h13);
            expect_register(REG_STATUS, 32'h01, "COMMAND_ERROR cleared");
            decode_error_expected  = 1'b0;
            remote_error_expected  = 1'b0;
            command_error_expected = 1'b0;
            expect_register(REG_ERROR_COUNT, 32'h2, "ERROR_COUNT kept by W1C");

            // SOURCE_COUNT masks the frontier and the seen update
            set_source_count(3);
            for (int v = 0; v < 16; v++) begin
                queue_remote(range_base + 100 + 13 * v, 64'hFF << (v % 4));
            end
            wait_idle();
            check_counters("source count 3");
            sweep_level(32'h0000_0052);
            set_source_count(64);

            // The sweep cleared next whole, so the inactive sources do not
            // come back once SOURCE_COUNT rises
            sweep_level(32'h0000_0055);

            for (int v = 0; v < 16; v++) begin
                queue_remote(range_base + 100 + 13 * v, 64'hFF << (v % 4));
            end
            wait_idle();
            sweep_level(32'h0000_0053);
            set_source_count(0);
            for (int v = 0; v < 8; v++) begin
                queue_remote(range_base + 400 + v, 64'hFFFF_0000_0000_0000);
            end
            wait_idle();
            sweep_level(32'h0000_0054);
            set_source_count(64);
            check_counters("source count 0");
            expect_register(REG_UPDATE_COUNT, update_ceiling, "UPDATE_COUNT for single updates");

            // Read and write of one register at one bus edge: old value
            set_level(32'h0000_1111);
            wait_cycles(4);
            command_edge = last_bus_slot + 8;
            axi_write_start(REG_LEVEL, 32'h0000_2222, 4'hF, command_edge);
            axi_read_start(REG_LEVEL, command_edge);
            axi_write_finish(resp);
            check_okay(resp, "write beside a read");
            axi_read_finish(value, resp);
            check_okay(resp, "read beside a write");
            if (read_taken_edge != write_taken_edge) begin
                fail($sformatf("read of LEVEL taken at edge %0d, its write at %0d, expected one bus edge",
                               read_taken_edge, write_taken_edge));
            end else if (value !== 32'h0000_1111) begin
                fail($sformatf("read beside a write of LEVEL gave %h, expected the old value", value));
            end
            level_value = 32'h0000_2222;

            // Random accesses with slow responses and skewed AW and W
            bready_permille = 400;
            rready_permille = 400;
            shadow[0] = 32'h0002_0000;
            shadow[1] = level_value;
            shadow[2] = 64;
            for (int k = 0; k < 40; k++) begin
                pick    = random_below(3);
                data    = random32();
                strobe  = 4'(random32());
                address = REG_RANGE_BASE + 12'(4 * pick);
                if (pick == 2) begin
                    data = data & 32'h7F;
                end
                expected = shadow[pick];
                for (int b = 0; b < 4; b++) begin
                    if (strobe[b]) begin
                        expected[8*b +: 8] = data[8*b +: 8];
                    end
                end
                case (pick)
                    0: expected = expected & 32'hFFFF_F800;
                    2: begin
                        if (strobe[0]) begin
                            expected = data[6:0] > 64 ? 64 : data[6:0];
                        end else begin
                            expected = shadow[2];
                        end
                    end
                    default: ;
                endcase
                other = random_below(3);
                axi_write_start(address, data, strobe, 0, random_below(3), random_below(3));
                axi_read_start(REG_RANGE_BASE + 12'(4 * other), slot_edge + 4 * random_below(3));
                axi_read_finish(value, resp);
                check_okay(resp, "random read");
                if (other != pick && value !== shadow[other]) begin
                    fail($sformatf("register %h reads %h beside a write, expected %h", REG_RANGE_BASE + 4 * other,
                                   value, shadow[other]));
                end
                axi_write_finish(resp);
                check_okay(resp, "random write");
                shadow[pick] = expected;
                expect_register(address, expected, "random access");
            end
            bready_permille = 1000;
            rready_permille = 1000;
            range_base   = shadow[0];
            level_value  = shadow[1];
            source_count = shadow[2];
            check_counters("registers");
        endtask

    endclass

    // -------------------------------------------------------------------------
    // Main
    // -------------------------------------------------------------------------

    initial begin
        bench_sequences sequences;

        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("remote_latency_max=%d", remote_latency_max));
        void'($value$plusargs("sweep_latency_max=%d", sweep_latency_max));
        random_state = random_state ^ (64'(seed) * 64'h0000_0100_0000_01B3);
        $display("test %s, seed %0d, clock period %.3f ns", test_name, seed, period_ns);

        sequences = new();
        sequences.reset_all();
        case (test_name)
            "workload":     begin watchdog_edges = 40000; sequences.run_workload();     end
            "latency":      begin watchdog_edges = 20000; sequences.run_latency();      end
            "same_word":    begin watchdog_edges = 30000; sequences.run_same_word();    end
            "format":       begin watchdog_edges = 40000; sequences.run_format();       end
            "backpressure": begin watchdog_edges = 60000; sequences.run_backpressure(); end
            "remote_heavy": begin watchdog_edges = 40000; sequences.run_remote_heavy(); end
            "batches":      begin watchdog_edges = 60000; sequences.run_batches();      end
            "commands":     begin watchdog_edges = 40000; sequences.run_commands();     end
            "resets":       begin watchdog_edges = 40000; sequences.run_resets();       end
            "registers":    begin watchdog_edges = 40000; sequences.run_registers();    end
            "encodings":    begin watchdog_edges = 60000; sequences.run_encodings();    end
            default:        fail($sformatf("unknown test %s", test_name));
        endcase

        repeat (20) @(posedge clk);
        if (seg_queue.size() != 0 || ri_queue.size() != 0) begin
            fail("stimulus left over at the end of the run");
        end
        if (remote_required.size() != 0) begin
            fail($sformatf("%0d expected remote records never sent", remote_required.size()));
        end
        $display("run: %0d edges, %0d windows, %0d remote-in, %0d remote-out, %0d frontier records",
                 slot_edge, seg_transfers, ri_transfers, remote_sent_total, frontier_total);
        finish_run();
    end

endmodule
