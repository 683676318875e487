diff -ru a/rtl/clock_reset.sv b/rtl/clock_reset.sv
--- a/rtl/clock_reset.sv
+++ b/rtl/clock_reset.sv
@@ -10,6 +10,7 @@
     input  logic s_axi_aresetn,
     input  logic scan_en,
     output logic core_rst_n,
+    output logic core_ports_open,
     output logic axi_clk,
     output logic axi_rst_n,
     output logic bus_accept_enable
@@ -20,16 +21,21 @@
     // -------------------------------------------------------------------------
 
     logic       core_reset_pin;
-    logic [1:0] core_reset_stage;
+    logic [2:0] core_reset_stage;
+    logic       core_reset_port;
 
     always_ff @(posedge clk) begin
         core_reset_pin   <= rst_n;
-        core_reset_stage <= {core_reset_stage[0], core_reset_pin};
+        core_reset_stage <= {core_reset_stage[1:0], core_reset_pin};
+        core_reset_port  <= core_reset_stage[1];
     end
 
-    // Asserted as soon as the pin register holds 0, released once the whole
-    // pipeline holds 1, so a short pulse on the pin still gives one interval.
-    assign core_rst_n = core_reset_pin && core_reset_stage[0] && core_reset_stage[1];
+    // The streams close as soon as the pin register holds 0. The core is reset
+    // three edges later, when the AXI readies have fallen and an access taken
+    // at their last bus edge has landed. A copy of the last stage gates the
+    // ports, away from the fanout of the reset tree.
+    assign core_rst_n      = core_reset_stage[2];
+    assign core_ports_open = core_reset_pin && core_reset_stage[0] && core_reset_stage[1] && core_reset_port;
 
     // -------------------------------------------------------------------------
     // Bus clock
@@ -45,7 +51,7 @@
         phase_q <= axi_phase;
     end
 
-    assign divider_load = !core_rst_n || !axi_rst_n;
+    assign divider_load = !core_ports_open || !axi_rst_n;
 
     // In reset the enable follows the pin phase. Afterwards it can only skip a
     // bus edge to realign, so a bus cycle is never shorter than two core cycles.
@@ -83,8 +89,7 @@
     // -------------------------------------------------------------------------
 
     // The reset pins are looked at ahead of their registers, so the readies
-    // fall at the bus edge that samples either reset low. When that edge is
-    // not a bus edge, one transfer can still be taken at the next one.
-    assign bus_accept_enable = rst_n && core_rst_n && s_axi_aresetn && axi_rst_n;
+    // fall at the first bus edge at which either pin is low.
+    assign bus_accept_enable = rst_n && core_ports_open && s_axi_aresetn && axi_rst_n;
 
 endmodule
diff -ru a/rtl/csr_axi.sv b/rtl/csr_axi.sv
--- a/rtl/csr_axi.sv
+++ b/rtl/csr_axi.sv
@@ -37,6 +37,7 @@
     input  logic         idle,
     input  logic         busy,
     input  logic         clear_start,
+    input  logic         sweep_empty,
     input  logic [7:0]   bank_writes,
     input  logic         remote_sent,
     input  logic         remote_received,
@@ -92,6 +93,7 @@
     logic        aw_held_next;
     logic        w_held_next;
     logic        bvalid_next;
+    logic        bvalid_q;
     logic        write_mapped;
 
     assign aw_take    = s_axi_awvalid && s_axi_awready;
@@ -110,14 +112,14 @@
             w_held_q      <= 1'b0;
             s_axi_awready <= 1'b0;
             s_axi_wready  <= 1'b0;
-            s_axi_bvalid  <= 1'b0;
+            bvalid_q      <= 1'b0;
             s_axi_bresp   <= RESP_OKAY;
         end else begin
             aw_held_q     <= aw_held_next;
             w_held_q      <= w_held_next;
             s_axi_awready <= bus_accept_enable && !aw_held_next && !bvalid_next;
             s_axi_wready  <= bus_accept_enable && !w_held_next && !bvalid_next;
-            s_axi_bvalid  <= bvalid_next;
+            bvalid_q      <= bvalid_next;
             if (write_pair) begin
                 s_axi_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
             end
@@ -140,6 +142,7 @@
 
     logic        ar_take;
     logic        rvalid_next;
+    logic        rvalid_q;
     logic [31:0] read_value;
     logic        read_mapped;
     logic [31:0] status_value;
@@ -147,7 +150,7 @@
     assign ar_take     = s_axi_arvalid && s_axi_arready;
     assign rvalid_next = ar_take || (s_axi_rvalid && !s_axi_rready);
 
-    assign status_value = {27'd0, command_error_q, remote_error_q, decode_error_q, busy, idle};
+    assign status_value = {26'd0, sweep_empty, command_error_q, remote_error_q, decode_error_q, busy, idle};
 
     // The registers are read straight from the core domain at the bus edge that
     // takes the address, which is one core cycle after their last update.
@@ -172,12 +175,12 @@
     always_ff @(posedge axi_clk) begin
         if (!axi_rst_n) begin
             s_axi_arready <= 1'b0;
-            s_axi_rvalid  <= 1'b0;
+            rvalid_q      <= 1'b0;
             s_axi_rdata   <= '0;
             s_axi_rresp   <= RESP_OKAY;
         end else begin
             s_axi_arready <= bus_accept_enable && !rvalid_next;
-            s_axi_rvalid  <= rvalid_next;
+            rvalid_q      <= rvalid_next;
             if (ar_take) begin
                 s_axi_rdata <= read_value;
                 s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
@@ -185,6 +188,11 @@
         end
     end
 
+    // The bus reset clears the response registers only at the bus edge after
+    // its pin register first holds 0, so the valids are gated from that edge.
+    assign s_axi_bvalid = bvalid_q && axi_rst_n;
+    assign s_axi_rvalid = rvalid_q && axi_rst_n;
+
     logic [3:0] unused_address_bits;
 
     assign unused_address_bits = {s_axi_awaddr[1:0], s_axi_araddr[1:0]};
@@ -356,4 +364,13 @@
         end
     end
 
+    // -------------------------------------------------------------------------
+    // Assertions
+    // -------------------------------------------------------------------------
+
+    // The readies fall a bus cycle ahead of the core reset, so every write
+    // that the port takes lands while the core is out of reset.
+    write_outside_reset: assert property (@(posedge clk) disable iff (axi_rst_n !== 1'b1)
+        write_strobe |-> core_rst_n);
+
 endmodule
diff -ru a/rtl/feu.sv b/rtl/feu.sv
--- a/rtl/feu.sv
+++ b/rtl/feu.sv
@@ -58,6 +58,7 @@
     // -------------------------------------------------------------------------
 
     logic core_rst_n;
+    logic core_ports_open;
     logic axi_clk;
     logic axi_rst_n;
     logic bus_accept_enable;
@@ -69,6 +70,7 @@
         .s_axi_aresetn     (s_axi_aresetn),
         .scan_en           (scan_en),
         .core_rst_n        (core_rst_n),
+        .core_ports_open   (core_ports_open),
         .axi_clk           (axi_clk),
         .axi_rst_n         (axi_rst_n),
         .bus_accept_enable (bus_accept_enable)
@@ -86,6 +88,7 @@
     logic         sweep_idle;
     logic         sweep_busy;
     logic         clear_start;
+    logic         sweep_empty;
     logic [7:0]   bank_writes;
     logic         remote_sent;
     logic         remote_received;
@@ -124,6 +127,7 @@
         .idle              (sweep_idle),
         .busy              (sweep_busy),
         .clear_start       (clear_start),
+        .sweep_empty       (sweep_empty),
         .bank_writes       (bank_writes),
         .remote_sent       (remote_sent),
         .remote_received   (remote_received),
@@ -137,6 +141,7 @@
     // -------------------------------------------------------------------------
 
     logic         accept_new_segments;
+    logic         command_start;
     logic [1:0]   stored;
     logic [17:0]  stored_windows;
     logic [9:0]   stored_last_bytes;
@@ -149,9 +154,12 @@
     logic         release_buffer;
     logic         ingress_idle;
 
+    assign command_start = cmd_clear || cmd_sweep;
+
     seg_ingress u_seg_ingress (
         .clk                 (clk),
         .rst_n               (core_rst_n),
+        .ports_open          (core_ports_open),
         .scan_en             (scan_en),
         .seg_data            (seg_data),
         .seg_keep            (seg_keep),
@@ -160,6 +168,7 @@
         .seg_valid           (seg_valid),
         .seg_ready           (seg_ready),
         .accept_new_segments (accept_new_segments),
+        .command_start       (command_start),
         .stored              (stored),
         .stored_windows      (stored_windows),
         .stored_last_bytes   (stored_last_bytes),
@@ -246,6 +255,7 @@
     remote_egress u_remote_egress (
         .clk          (clk),
         .rst_n        (core_rst_n),
+        .ports_open   (core_ports_open),
         .remote_valid (egress_valid),
         .remote_id    (egress_id),
         .remote_mask  (egress_mask),
@@ -272,6 +282,7 @@
     remote_ingress u_remote_ingress (
         .clk             (clk),
         .rst_n           (core_rst_n),
+        .ports_open      (core_ports_open),
         .ri_data         (ri_data),
         .ri_valid        (ri_valid),
         .ri_ready        (ri_ready),
@@ -347,6 +358,7 @@
         .idle                (sweep_idle),
         .busy                (sweep_busy),
         .clear_start         (clear_start),
+        .sweep_empty         (sweep_empty),
         .sweep_read          (sweep_read),
         .clear_write         (clear_write),
         .command_word        (command_word),
@@ -415,6 +427,7 @@
     frontier_merge u_frontier_merge (
         .clk            (clk),
         .rst_n          (core_rst_n),
+        .ports_open     (core_ports_open),
         .bank_result    (bank_result),
         .issue_valid    (issue_valid),
         .issue_index    (issue_index),
diff -ru a/rtl/frontier_merge.sv b/rtl/frontier_merge.sv
--- a/rtl/frontier_merge.sv
+++ b/rtl/frontier_merge.sv
@@ -8,6 +8,7 @@
 ) (
     input  logic             clk,
     input  logic             rst_n,
+    input  logic             ports_open,
 
     input  logic [7:0][63:0] bank_result,
     input  logic             issue_valid,
@@ -100,6 +101,7 @@
     // -------------------------------------------------------------------------
 
     logic                     output_load;
+    logic                     fr_valid_q;
     logic [COUNT_WIDTH-1:0]   fifo_count_q;
     logic [POINTER_WIDTH-1:0] fifo_read_q;
     logic [POINTER_WIDTH-1:0] fifo_write_q;
@@ -109,7 +111,7 @@
     logic                     fifo_push;
     logic                     fifo_pop;
 
-    assign output_load = fr_ready | ~fr_valid;
+    assign output_load = fr_ready | ~fr_valid_q;
     assign fifo_stored = fifo_count_q != '0;
     assign fifo_pop    = output_load & fifo_stored;
     assign fifo_push   = merge_valid_q & (fifo_stored | ~output_load);
@@ -148,16 +150,21 @@
     // until it is taken and a one-cycle drop of ready loses nothing.
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            fr_valid      <= 1'b0;
+            fr_valid_q    <= 1'b0;
             frontier_sent <= 1'b0;
         end else begin
             frontier_sent <= fr_valid & fr_ready;
             if (output_load) begin
-                fr_valid <= fifo_stored | merge_valid_q;
+                fr_valid_q <= fifo_stored | merge_valid_q;
             end
         end
     end
 
+    // Closed from the first cycle of a core reset, before the register is
+    // cleared. The load enable keeps the bare ready pin, the tight path, so a
+    // record passed over while the port is closed is lost with the reset.
+    assign fr_valid = fr_valid_q & ports_open;
+
     always_ff @(posedge clk) begin
         if (output_load) begin
             fr_data[127:96] <= level;
diff -ru a/rtl/level_sweep.sv b/rtl/level_sweep.sv
--- a/rtl/level_sweep.sv
+++ b/rtl/level_sweep.sv
@@ -23,6 +23,7 @@
     output logic        idle,
     output logic        busy,
     output logic        clear_start,
+    output logic        sweep_empty,
 
     output logic [7:0]  sweep_read,
     output logic        clear_write,
@@ -94,6 +95,39 @@
     end
 
     // -------------------------------------------------------------------------
+    // Sweep result (release 1.1)
+    // -------------------------------------------------------------------------
+
+    // SWEEP_EMPTY is set at the edge at which BUSY falls at the end of a
+    // sweep pass (the RUN exit above), from whether the pass sent a frontier
+    // record. Every record of a pass has left the block, and has been counted
+    // by record_sent, before the pass ends, since the pass waits for all its
+    // output credits. Taking a command clears both registers.
+    logic pass_end;
+    logic command_taken;
+    logic record_seen_q;
+
+    assign pass_end      = (state_q == RUN) && issue_done && (clear_pass_q || (credit_q == CREDIT_WIDTH'(OUTPUT_CREDITS)));
+    assign command_taken = cmd_clear || cmd_sweep;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            record_seen_q <= 1'b0;
+            sweep_empty   <= 1'b0;
+        end else if (command_taken) begin
+            record_seen_q <= 1'b0;
+            sweep_empty   <= 1'b0;
+        end else begin
+            if (record_sent) begin
+                record_seen_q <= 1'b1;
+            end
+            if (pass_end && !clear_pass_q) begin
+                sweep_empty <= !record_seen_q;
+            end
+        end
+    end
+
+    // -------------------------------------------------------------------------
     // Pass counter and source count
     // -------------------------------------------------------------------------
 
@@ -177,6 +211,9 @@
     credit_underflow: assert property (@(posedge clk) disable iff (!rst_n)
         !(sweep_issue && credit_q == '0));
 
+    record_after_pass_end: assert property (@(posedge clk) disable iff (!rst_n)
+        pass_end |-> !record_sent);
+
     command_while_busy: assert property (@(posedge clk) disable iff (!rst_n)
         (cmd_clear || cmd_sweep) |-> (state_q == IDLE) && !(cmd_clear && cmd_sweep));
 
diff -ru a/rtl/remote_egress.sv b/rtl/remote_egress.sv
--- a/rtl/remote_egress.sv
+++ b/rtl/remote_egress.sv
@@ -6,6 +6,7 @@
 module remote_egress (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         ports_open,
 
   // remote lanes from the split
   input  logic [3:0]   remote_valid,
@@ -36,6 +37,7 @@
   logic [2:0]             push_count;
   logic [3:0][2:0]        lane_slot;
   logic                   output_load;
+  logic                   ro_valid_q;
   logic                   pop;
 
   always_comb begin
@@ -54,7 +56,7 @@
     end
   end
 
-  assign output_load = ro_ready | ~ro_valid;
+  assign output_load = ro_ready | ~ro_valid_q;
   assign pop = output_load & (occupancy != 4'd0);
   assign occupancy_next = occupancy + {1'b0, push_count} - {3'b000, pop};
 
@@ -78,13 +80,18 @@
   // ---------------------------------------------------------------------------
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      ro_valid <= 1'b0;
+      ro_valid_q <= 1'b0;
     end
     else if (output_load) begin
-      ro_valid <= (occupancy != 4'd0);
+      ro_valid_q <= (occupancy != 4'd0);
     end
   end
 
+  // Closed from the first cycle of a core reset, before the register is
+  // cleared. The load enable keeps the bare ready pin, the tight path, so a
+  // record passed over while the port is closed is lost with the reset.
+  assign ro_valid = ro_valid_q & ports_open;
+
   always_ff @(posedge clk) begin
     if (pop) begin
       ro_data <= entry[read_pointer];
@@ -92,7 +99,7 @@
   end
 
   assign remote_sent = ro_valid & ro_ready;
-  assign front_idle = split_idle & (occupancy == 4'd0) & ~ro_valid;
+  assign front_idle = split_idle & (occupancy == 4'd0) & ~ro_valid_q;
 
   // ---------------------------------------------------------------------------
   // Invariants
diff -ru a/rtl/remote_ingress.sv b/rtl/remote_ingress.sv
--- a/rtl/remote_ingress.sv
+++ b/rtl/remote_ingress.sv
@@ -6,6 +6,7 @@
 module remote_ingress (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        ports_open,
 
     input  logic [95:0] ri_data,
     input  logic        ri_valid,
@@ -35,7 +36,7 @@
     logic [63:0] input_mask_q;
     logic        transfer;
 
-    assign transfer = ri_valid & ready_q;
+    assign transfer = ri_valid & ri_ready;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
@@ -108,7 +109,9 @@
         end
     end
 
-    assign ri_ready = ready_q;
+    // Closed from the first cycle of a core reset, before the register itself
+    // is cleared
+    assign ri_ready = ready_q & ports_open;
 
     // -------------------------------------------------------------------------
     // Crossbar lane and status
diff -ru a/rtl/seg_ingress.sv b/rtl/seg_ingress.sv
--- a/rtl/seg_ingress.sv
+++ b/rtl/seg_ingress.sv
@@ -6,6 +6,7 @@
 module seg_ingress (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         ports_open,
   input  logic         scan_en,
 
   // segment port
@@ -16,6 +17,7 @@
   input  logic         seg_valid,
   output logic         seg_ready,
   input  logic         accept_new_segments,
+  input  logic         command_start,
 
   // stored segments, buffer 1 in the upper field
   output logic [1:0]   stored,
@@ -41,25 +43,33 @@
   logic [1:0][15:0]  skid_keep;
   logic [1:0]        skid_first;
   logic [1:0]        skid_last;
+  logic [1:0]        skid_open;
   logic              skid_head;
   logic              skid_tail;
   logic [1:0]        skid_count;
   logic [1:0]        skid_count_next;
   logic              skid_push;
   logic              skid_pop;
+  logic              ready_q;
+  logic              segment_start_open;
 
   logic [127:0]      head_data;
   logic [15:0]       head_keep;
   logic              head_first;
   logic              head_last;
+  logic              head_open;
   logic              head_valid;
 
+  // Closed from the first cycle of a core reset, before the register itself
+  // is cleared
+  assign seg_ready = ready_q & ports_open;
   assign skid_push = seg_valid & seg_ready;
   assign head_valid = (skid_count != 2'd0);
   assign head_data = skid_data[skid_head];
   assign head_keep = skid_keep[skid_head];
   assign head_first = skid_first[skid_head];
   assign head_last = skid_last[skid_head];
+  assign head_open = skid_open[skid_head];
   assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
 
   always_ff @(posedge clk) begin
@@ -68,21 +78,28 @@
       skid_keep[skid_tail] <= seg_keep;
       skid_first[skid_tail] <= seg_first;
       skid_last[skid_tail] <= seg_last;
+      skid_open[skid_tail] <= seg_first & segment_start_open;
     end
   end
 
+  // A segment whose first window is taken before the edge that takes a
+  // command is the open one, and it starts while the command drains. Its
+  // first window waits in the skid only while its buffer is stored, so the
+  // drain sees it as stored or filling.
+  assign segment_start_open = accept_new_segments & ~command_start;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       skid_head <= 1'b0;
       skid_tail <= 1'b0;
       skid_count <= 2'd0;
-      seg_ready <= 1'b0;
+      ready_q <= 1'b0;
     end
     else begin
       skid_head <= skid_head ^ skid_pop;
       skid_tail <= skid_tail ^ skid_push;
       skid_count <= skid_count_next;
-      seg_ready <= (skid_count_next <= 2'd1);
+      ready_q <= (skid_count_next <= 2'd1);
     end
   end
 
@@ -124,7 +141,7 @@
   logic [1:0][4:0] last_bytes;
   logic [1:0]      malformed;
 
-  assign start_allowed = accept_new_segments & ~stored[fill_buffer];
+  assign start_allowed = (accept_new_segments | head_open) & ~stored[fill_buffer];
 
   always_comb begin
     skid_pop = 1'b0;
