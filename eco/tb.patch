--- a/tb/feu_tb.sv
+++ b/tb/feu_tb.sv
@@ -264,6 +264,7 @@
     bit          decode_error_expected  = 0;
     bit          remote_error_expected  = 0;
     bit          command_error_expected = 0;
+    bit          sweep_empty_expected   = 0;
 
     initial begin
         for (int i = 0; i < SLICE; i++) begin
@@ -295,6 +296,7 @@
         decode_error_expected  = 0;
         remote_error_expected  = 0;
         command_error_expected = 0;
+        sweep_empty_expected   = 0;
         touched_count          = 0;
         for (int i = 0; i < SLICE; i++) begin
             index_touched[i] = 1'b0;
@@ -522,6 +524,13 @@
     int          sweep_load_edge [SLICE];
     int          sweep_records    = 0;
     int          sweep_last_edge  = -1;
+    int          frontier_before  = 0;
+
+    // Edges shown by the last STATUS poll with BUSY high and the first with
+    // BUSY low, and the value of the latter
+    int          busy_high_edge   = -1;
+    int          busy_low_edge    = -1;
+    logic [31:0] busy_low_status  = '0;
 
     // -------------------------------------------------------------------------
     // Output scoreboards
@@ -865,6 +874,12 @@
             read_taken_edge = slot_edge;
         end
         if (r_fire && read_before == 2) begin
+            // SWEEP_EMPTY is cleared by the command that raises BUSY and can
+            // only be set at the edge that lowers it
+            if (read_address[11:2] == REG_STATUS[11:2] && s_axi_rresp === RESP_OKAY &&
+                s_axi_rdata[1] !== 1'b0 && s_axi_rdata[5] !== 1'b0) begin
+                fail($sformatf("STATUS %h shows SWEEP_EMPTY with BUSY", s_axi_rdata));
+            end
             read_value = s_axi_rdata;
             read_resp  = s_axi_rresp;
             read_state = 0;
@@ -1280,7 +1295,13 @@
         endtask
 
         function automatic logic [31:0] status_expected();
-            return {27'h0, command_error_expected, remote_error_expected, decode_error_expected, 1'b0, 1'b1};
+            return {26'h0, sweep_empty_expected, command_error_expected, remote_error_expected, decode_error_expected,
+                    1'b0, 1'b1};
+        endfunction
+
+        // Bits 4:0 as given, with the expected SWEEP_EMPTY above them
+        function automatic logic [31:0] status_with(logic [4:0] low);
+            return {26'h0, sweep_empty_expected, low};
         endfunction
 
         // ---------------------------------------------------------------------
@@ -1359,34 +1380,54 @@
             remote_optional.delete();
         endtask
 
+        // For a command that the unit takes, which clears SWEEP_EMPTY
         task automatic command(input logic [31:0] value, output int command_edge);
             write_register(REG_CONTROL, value);
             command_edge = write_taken_edge + 1;
+            sweep_empty_expected = 1'b0;
         endtask
 
-        task automatic wait_not_busy();
+        task automatic wait_not_busy(input int gap = 16);
             logic [31:0] status;
             int          polls;
-            polls = 0;
+            polls          = 0;
+            busy_high_edge = -1;
             do begin
-                wait_cycles(16);
+                wait_cycles(gap);
                 read_register(REG_STATUS, status);
+                if (status[1] === 1'b1) begin
+                    busy_high_edge = read_taken_edge - 1;
+                end
                 if (++polls > 4000) begin
                     abort_run($sformatf("command never finished (STATUS %h)", status));
                 end
             end while (status[1] !== 1'b0);
+            busy_low_edge   = read_taken_edge - 1;
+            busy_low_status = status;
         endtask
 
-        task automatic clear_unit();
-            int command_edge;
-            command(COMMAND_CLEAR, command_edge);
+        function automatic void check_first_idle(string what);
+            if (busy_low_status[5] !== sweep_empty_expected) begin
+                fail($sformatf("%s: STATUS %h on the read that first shows BUSY low, expected SWEEP_EMPTY %b",
+                               what, busy_low_status, sweep_empty_expected));
+            end
+        endfunction
+
+        function automatic void clear_expected();
             zero_tallies();
             for (int i = 0; i < SLICE; i++) begin
                 next_required[i] = 64'h0;
                 next_optional[i] = 64'h0;
                 seen_bits[i]     = 64'h0;
             end
+        endfunction
+
+        task automatic clear_unit();
+            int command_edge;
+            command(COMMAND_CLEAR, command_edge);
+            clear_expected();
             wait_not_busy();
+            check_first_idle("clear");
         endtask
 
         // The expectation is taken before the command, so updates queued after
@@ -1415,14 +1456,15 @@
             close_update_epoch();
             sweep_records   = 0;
             sweep_last_edge = -1;
+            frontier_before = frontier_total;
             frontier_level = level;
             sweep_open    = 1'b1;
         endtask
 
-        task automatic sweep_end();
+        task automatic sweep_end(input int gap = 16);
             int waited;
             bit pending;
-            wait_not_busy();
+            wait_not_busy(gap);
             waited = 0;
             forever begin
                 pending = 1'b0;
@@ -1455,6 +1497,11 @@
             end
             frontier_expected.delete();
             sweep_open = 1'b0;
+
+            // SWEEP_EMPTY from the records that the pass sent
+            sweep_empty_expected = frontier_total == frontier_before;
+            check_first_idle($sformatf("sweep of level %h with %0d records", frontier_level,
+                                       frontier_total - frontier_before));
         endtask
 
         task automatic sweep(input logic [31:0] level, output int command_edge);
@@ -2918,7 +2965,7 @@
         task automatic run_batches();
             fr_mode = 0;
             clear_unit();
-            expect_register(REG_STATUS, 32'h1, "after the first clear");
+            expect_register(REG_STATUS, status_expected(), "after the first clear");
             set_range_base(32'h0020_1000);
             set_source_count(64);
             build_graph();
@@ -2932,7 +2979,7 @@
             expect_register(REG_REMOTE_RECEIVED, 0, "REMOTE_RECEIVED after clear");
             expect_register(REG_FRONTIER_COUNT, 0, "FRONTIER_COUNT after clear");
             expect_register(REG_ERROR_COUNT, 0, "ERROR_COUNT after clear");
-            expect_register(REG_STATUS, 32'h1, "STATUS after clear");
+            expect_register(REG_STATUS, status_expected(), "STATUS after clear");
             expect_register(REG_RANGE_BASE, 32'h0020_1000, "RANGE_BASE kept by clear");
             run_batch(3);
             check_counters("second batch");
@@ -2967,6 +3014,7 @@
             axi_write_start(REG_CONTROL, COMMAND_SWEEP, 4'hF, 0, 0, 0, 1'b1);
             axi_write_finish(resp);
             check_okay(resp, "SWEEP beside the last window");
+            sweep_empty_expected = 1'b0;
             seg_sync_last = 1'b0;
             command_edge  = write_taken_edge + 1;
             if (command_edge != seg_last_edge + 1) begin
@@ -3001,6 +3049,7 @@
             queue_remote(range_base + 1, 64'h0000_0200_0000_0000, command_edge + 5, 1001);
             axi_write_finish(resp);
             check_okay(resp, "SWEEP with a record at the pass start");
+            sweep_empty_expected = 1'b0;
             sweep_end();
             wait_streams_empty();
             if (ri_taken_edge[1000] < command_edge + 4 + SLICE) begin
@@ -3018,6 +3067,7 @@
             wait_cycles(40);
             sweep_begin(32'h0000_0043);
             write_register(REG_CONTROL, COMMAND_SWEEP);
+            sweep_empty_expected = 1'b0;
             queue_random_segment(6, 6, 8, 32, 900, 200, 1);
             wait_cycles(40);
             read_register(REG_STATUS, status);
@@ -3247,7 +3297,7 @@
 
             // Reset values
             expect_register(REG_CONTROL, 32'h0, "CONTROL reset");
-            expect_register(REG_STATUS, 32'h1, "STATUS reset");
+            expect_register(REG_STATUS, status_with(5'h01), "STATUS reset");
             expect_register(REG_RANGE_BASE, 32'h0, "RANGE_BASE reset");
             expect_register(REG_LEVEL, 32'h0, "LEVEL reset");
             expect_register(REG_SOURCE_COUNT, 32'h40, "SOURCE_COUNT reset");
@@ -3264,7 +3314,7 @@
             check_unmapped(12'h100);
             check_unmapped(12'h804);
             check_unmapped(12'hFFC);
-            expect_register(REG_STATUS, 32'h1, "STATUS after unmapped writes");
+            expect_register(REG_STATUS, status_with(5'h01), "STATUS after unmapped writes");
             expect_register(REG_LEVEL, 32'h0, "LEVEL after unmapped writes");
 
             // Low address bits are ignored
@@ -3318,19 +3368,22 @@
             expect_register(REG_FRONTIER_COUNT, 32'h0, "FRONTIER_COUNT after write");
             expect_register(REG_ERROR_COUNT, 32'h0, "ERROR_COUNT after write");
             write_register(REG_STATUS, 32'hFFFF_FFFF);
-            expect_register(REG_STATUS, 32'h1, "STATUS after writing ones");
+            expect_register(REG_STATUS, status_with(5'h01), "STATUS after writing ones");
 
             // CONTROL acts on byte 0 only, reads 0
             write_register(REG_CONTROL, COMMAND_SWEEP, 4'b1110);
             write_register(REG_CONTROL, 32'hFFFF_FFFC);
             write_register(REG_CONTROL, 32'h0);
-            expect_register(REG_STATUS, 32'h1, "STATUS after CONTROL writes that do nothing");
+            expect_register(REG_STATUS, status_with(5'h01), "STATUS after CONTROL writes that do nothing");
             expect_register(REG_CONTROL, 32'h0, "CONTROL reads 0");
 
             // Clear, then every sticky error and its W1C bit
             clear_unit();
             set_range_base(32'h0002_0000);
-            set_level(32'h0000_0051);
+            sweep_level(32'h0000_0051);
+            if (sweep_empty_expected !== 1'b1) begin
+                fail("the sweep after the clear sent frontier records");
+            end
             list_ids = '{range_base + 9, range_base + 10};
             add_list(64'h1, REQUIRED);
             put_list_head(64'h2);
@@ -3344,15 +3397,15 @@
             command_error_expected = 1'b1;
             wait_idle();
             check_counters("sticky errors");
-            expect_register(REG_STATUS, 32'h1D, "all sticky errors");
+            expect_register(REG_STATUS, status_with(5'h1D), "all sticky errors");
             write_register(REG_STATUS, 32'h10, 4'b1110);
-            expect_register(REG_STATUS, 32'h1D, "W1C without byte 0");
+            expect_register(REG_STATUS, status_with(5'h1D), "W1C without byte 0");
             write_register(REG_STATUS, 32'h04);
-            expect_register(REG_STATUS, 32'h19, "DECODE_ERROR cleared");
+            expect_register(REG_STATUS, status_with(5'h19), "DECODE_ERROR cleared");
             write_register(REG_STATUS, 32'h08);
-            expect_register(REG_STATUS, 32'h11, "REMOTE_ERROR cleared");
-            write_register(REG_STATUS, 32'h13);
-            expect_register(REG_STATUS, 32'h01, "COMMAND_ERROR cleared");
+            expect_register(REG_STATUS, status_with(5'h11), "REMOTE_ERROR cleared");
+            write_register(REG_STATUS, 32'h33);
+            expect_register(REG_STATUS, status_with(5'h01), "COMMAND_ERROR cleared");
             decode_error_expected  = 1'b0;
             remote_error_expected  = 1'b0;
             command_error_expected = 1'b0;
@@ -3458,6 +3511,289 @@
             check_counters("registers");
         endtask
 
+        // ---------------------------------------------------------------------
+        // Test: sweep_empty
+        // ---------------------------------------------------------------------
+
+        // The test's own intent against the records seen, then the registers
+        task automatic check_sweep_empty(input bit expected, input string what);
+            if (sweep_empty_expected !== expected) begin
+                fail($sformatf("%s: the sweep sent %0d frontier records, which the test did not intend", what,
+                               frontier_total - frontier_before));
+            end
+            check_counters(what);
+        endtask
+
+        // Makes the target a bus edge by moving the bus phase one core cycle
+        task automatic align_bus_edge(input int target);
+            if ((target - last_bus_slot) % 2 != 0) begin
+                phase_shift = 1;
+            end
+            wait_cycles(8);
+            if ((target - last_bus_slot) % 2 != 0 || target <= slot_edge) begin
+                abort_run($sformatf("bench: edge %0d cannot be made a bus edge", target));
+            end
+        endtask
+
+        // Each trial polls an empty sweep without a gap. Odd trials move the
+        // bus phase by one core cycle after the command, and the polls start
+        // one bus cycle later every two trials, until some trial has read the
+        // state of the edge before BUSY fell and some the state of that edge.
+        task automatic find_busy_fall(output int fall_offset);
+            int command_edge;
+            int last_high;
+            int first_low;
+            int trials;
+
+            last_high = -1;
+            first_low = SLICE * 8;
+            trials    = 0;
+            while (trials < 8 && first_low != last_high + 1) begin
+                sweep_begin(level_value);
+                command(COMMAND_SWEEP, command_edge);
+                if (trials % 2 == 1) begin
+                    phase_shift = 1;
+                end
+                wait_cycles(2 * (trials / 2));
+                sweep_end(0);
+                if (sweep_empty_expected !== 1'b1) begin
+                    fail("bench: a sweep of the BUSY trials sent frontier records");
+                end
+                if (busy_high_edge >= 0 && busy_high_edge - command_edge > last_high) begin
+                    last_high = busy_high_edge - command_edge;
+                end
+                if (busy_low_edge - command_edge < first_low) begin
+                    first_low = busy_low_edge - command_edge;
+                end
+                trials++;
+            end
+            if (first_low != last_high + 1) begin
+                abort_run($sformatf("BUSY seen high %0d edges and low %0d edges after the SWEEP command in %0d trials",
+                                    last_high, first_low, trials));
+            end
+            fall_offset = first_low;
+            $display("sweep_empty: BUSY falls %0d edges after an empty SWEEP is taken (%0d trials)", fall_offset,
+                     trials);
+        endtask
+
+        task automatic reset_core_with_read(input string what);
+            logic [31:0] value;
+            logic [1:0]  resp;
+
+            core_reset_n_drive = 1'b0;
+            wait_cycles(4);
+            sweep_open = 1'b0;
+            frontier_expected.delete();
+            zero_tallies();
+            range_base   = 32'h0;
+            level_value  = 32'h0;
+            source_count = 64;
+            axi_read_start(REG_STATUS);
+            wait_cycles(10);
+            core_reset_n_drive = 1'b1;
+            axi_read_finish(value, resp);
+            check_okay(resp, {what, ": STATUS read"});
+            check_accepted_after({what, ": STATUS read"}, read_taken_edge, core_release_edge + 3, 8);
+            if (value !== status_expected()) begin
+                fail($sformatf("%s: STATUS reads %h in the first access, expected %h", what, value,
+                               status_expected()));
+            end
+        endtask
+
+        task automatic run_sweep_empty();
+            logic [31:0] value;
+            logic [1:0]  resp;
+            int          command_edge;
+            int          fall_offset;
+            int          target;
+
+            start_unit(32'h0031_0000, 64, 32'h0000_0070);
+
+            // One vertex at index 0, and commands refused while its pass runs
+            queue_remote(range_base, 64'h5);
+            wait_idle();
+            sweep_begin(32'h0000_0070);
+            command(COMMAND_SWEEP, command_edge);
+            wait_cycles(40);
+            if (frontier_total == frontier_before) begin
+                fail("bench: the record of index 0 had not left before the refused commands");
+            end
+            write_register(REG_CONTROL, COMMAND_SWEEP);
+            write_register(REG_CONTROL, COMMAND_CLEAR);
+            command_error_expected = 1'b1;
+            sweep_end();
+            check_sweep_empty(1'b0, "index 0 only, commands refused");
+            write_register(REG_STATUS, 32'h10);
+            command_error_expected = 1'b0;
+
+            // One vertex at the last index, held back by fr_ready
+            queue_remote(range_base + SLICE - 1, 64'h8000_0000_0000_0000);
+            wait_idle();
+            fr_mode = 3;
+            fr_low  = 400;
+            fr_high = 1;
+            sweep_level(32'h0000_0071);
+            fr_mode = 0;
+            check_sweep_empty(1'b0, "last index only");
+
+            // Nothing new, then writes and commands that leave the bit
+            sweep_level(32'h0000_0072);
+            check_sweep_empty(1'b1, "nothing new");
+            write_register(REG_STATUS, 32'hFFFF_FFFF);
+            expect_register(REG_STATUS, status_expected(), "STATUS written with ones");
+            write_register(REG_CONTROL, COMMAND_SWEEP, 4'b1110);
+            write_register(REG_CONTROL, 32'h0);
+            expect_register(REG_STATUS, status_expected(), "CONTROL writes that do nothing");
+            write_register(REG_CONTROL, 32'h3);
+            command_error_expected = 1'b1;
+            expect_register(REG_STATUS, status_expected(), "CONTROL with both bits");
+            write_register(REG_STATUS, 32'h10);
+            command_error_expected = 1'b0;
+            expect_register(REG_STATUS, status_expected(), "COMMAND_ERROR cleared");
+
+            // Updates of seen and inactive sources only
+            set_source_count(3);
+            queue_remote(range_base, 64'h5);
+            queue_remote(range_base + 100, 64'hF8);
+            queue_remote(range_base + SLICE - 1, 64'h8000_0000_0000_0000);
+            wait_idle();
+            sweep_level(32'h0000_0073);
+            check_sweep_empty(1'b1, "seen and inactive sources only");
+
+            // No active source
+            set_source_count(0);
+            for (int v = 0; v < 8; v++) begin
+                queue_remote(range_base + 400 + 9 * v, random_mask(2));
+            end
+            wait_idle();
+            sweep_level(32'h0000_0074);
+            check_sweep_empty(1'b1, "SOURCE_COUNT 0");
+            set_source_count(64);
+
+            // One new vertex after the empty sweeps
+            queue_remote(range_base + 1000, 64'h2);
+            wait_idle();
+            sweep_level(32'h0000_0075);
+            check_sweep_empty(1'b0, "one new vertex");
+
+            // CLEAR after an empty sweep
+            sweep_level(32'h0000_0076);
+            check_sweep_empty(1'b1, "empty sweep before CLEAR");
+            clear_unit();
+            check_counters("CLEAR after an empty sweep");
+
+            // The read that first shows BUSY low, at the edge at which it fell
+            set_level(32'h0000_0077);
+            find_busy_fall(fall_offset);
+
+            // SWEEP taken at the edge that ends the pass is refused
+            sweep_begin(level_value);
+            command(COMMAND_SWEEP, command_edge);
+            target = command_edge + fall_offset - 1;
+            align_bus_edge(target);
+            axi_write_start(REG_CONTROL, COMMAND_SWEEP, 4'hF, target);
+            axi_write_finish(resp);
+            check_okay(resp, "SWEEP at the pass end");
+            if (write_taken_edge != target) begin
+                fail($sformatf("bench: SWEEP at the pass end taken at bus edge %0d, planned %0d", write_taken_edge,
+                               target));
+            end
+            command_error_expected = 1'b1;
+            sweep_end();
+            check_sweep_empty(1'b1, "SWEEP refused at the pass end");
+
+            // Core reset alone with SWEEP_EMPTY set
+            reset_core_with_read("core reset with SWEEP_EMPTY set");
+            expect_register(REG_STATUS, status_expected(), "after the core reset");
+            start_unit(32'h0031_0000, 64, 32'h0000_0078);
+
+            // CLEAR taken at the edge after the pass end
+            sweep_begin(level_value);
+            command(COMMAND_SWEEP, command_edge);
+            target = command_edge + fall_offset;
+            align_bus_edge(target);
+            axi_write_start(REG_CONTROL, COMMAND_CLEAR, 4'hF, target);
+            axi_write_finish(resp);
+            check_okay(resp, "CLEAR after the pass end");
+            if (write_taken_edge != target) begin
+                fail($sformatf("bench: CLEAR after the pass end taken at bus edge %0d, planned %0d",
+                               write_taken_edge, target));
+            end
+            if (frontier_total != frontier_before) begin
+                fail("bench: the sweep before the CLEAR sent frontier records");
+            end
+            sweep_open = 1'b0;
+            frontier_expected.delete();
+            clear_expected();
+            wait_not_busy();
+            if (busy_high_edge <= target) begin
+                fail("CLEAR in the first cycle after the pass end was not taken");
+            end
+            check_first_idle("CLEAR taken after an empty pass");
+            check_counters("CLEAR taken after an empty pass");
+
+            // Core reset alone in mid-sweep, then past the end the pass had
+            sweep_begin(level_value);
+            command(COMMAND_SWEEP, command_edge);
+            wait_cycles(fall_offset / 2);
+            reset_core_with_read("core reset in mid-sweep");
+            while (slot_edge < command_edge + fall_offset + 40) begin
+                @(posedge clk);
+            end
+            expect_register(REG_STATUS, status_expected(), "after the end of the cut pass");
+            start_unit(32'h0031_0000, 64, 32'h0000_0079);
+
+            // Bus reset alone from mid-sweep to past the pass end
+            sweep_begin(level_value);
+            command(COMMAND_SWEEP, command_edge);
+            wait_cycles(500);
+            bus_reset_n_drive = 1'b0;
+            wait_cycles(6);
+            axi_write_start(REG_STATUS, 32'hFFFF_FFFF);
+            axi_read_start(REG_STATUS);
+            while (slot_edge < command_edge + fall_offset + 100) begin
+                @(posedge clk);
+            end
+            bus_release_edge  = slot_edge + 1;
+            bus_reset_n_drive = 1'b1;
+            axi_write_finish(resp);
+            check_okay(resp, "STATUS write after the bus reset");
+            check_accepted_after("STATUS write after the bus reset", write_taken_edge, bus_release_edge, 12);
+            axi_read_finish(value, resp);
+            check_okay(resp, "STATUS read after the bus reset");
+            check_accepted_after("STATUS read after the bus reset", read_taken_edge, bus_release_edge, 12);
+            if (value !== 32'h21) begin
+                fail($sformatf("STATUS reads %h in the first access after a bus reset across an empty pass, expected 21",
+                               value));
+            end
+            sweep_end();
+            check_sweep_empty(1'b1, "empty sweep through a bus reset");
+
+            // Bus reset alone in mid-sweep, released before the pass end
+            for (int v = 0; v < 12; v++) begin
+                queue_remote(range_base + 160 * v + 7, random_mask(1));
+            end
+            wait_idle();
+            sweep_begin(32'h0000_007A);
+            command(COMMAND_SWEEP, command_edge);
+            wait_cycles(300);
+            bus_reset_n_drive = 1'b0;
+            wait_cycles(6);
+            axi_read_start(REG_STATUS);
+            wait_cycles(300);
+            bus_release_edge  = slot_edge + 1;
+            bus_reset_n_drive = 1'b1;
+            axi_read_finish(value, resp);
+            check_okay(resp, "STATUS read after a bus reset in mid-sweep");
+            check_accepted_after("STATUS read after a bus reset in mid-sweep", read_taken_edge, bus_release_edge, 12);
+            if (value !== 32'h02) begin
+                fail($sformatf("STATUS reads %h in the first access after a bus reset in mid-sweep, expected 02",
+                               value));
+            end
+            sweep_end();
+            check_sweep_empty(1'b0, "sweep with records through a bus reset");
+        endtask
+
     endclass
 
     // -------------------------------------------------------------------------
@@ -3488,6 +3824,7 @@
             "resets":       begin watchdog_edges = 40000; sequences.run_resets();       end
             "registers":    begin watchdog_edges = 40000; sequences.run_registers();    end
             "encodings":    begin watchdog_edges = 60000; sequences.run_encodings();    end
+            "sweep_empty":  begin watchdog_edges = 60000; sequences.run_sweep_empty();  end
             default:        fail($sformatf("unknown test %s", test_name));
         endcase
 
