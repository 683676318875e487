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
@@ -147,7 +148,7 @@
     assign ar_take     = s_axi_arvalid && s_axi_arready;
     assign rvalid_next = ar_take || (s_axi_rvalid && !s_axi_rready);
 
-    assign status_value = {27'd0, command_error_q, remote_error_q, decode_error_q, busy, idle};
+    assign status_value = {26'd0, sweep_empty, command_error_q, remote_error_q, decode_error_q, busy, idle};
 
     // The registers are read straight from the core domain at the bus edge that
     // takes the address, which is one core cycle after their last update.
diff -ru a/rtl/feu.sv b/rtl/feu.sv
--- a/rtl/feu.sv
+++ b/rtl/feu.sv
@@ -86,6 +86,7 @@
     logic         sweep_idle;
     logic         sweep_busy;
     logic         clear_start;
+    logic         sweep_empty;
     logic [7:0]   bank_writes;
     logic         remote_sent;
     logic         remote_received;
@@ -124,6 +125,7 @@
         .idle              (sweep_idle),
         .busy              (sweep_busy),
         .clear_start       (clear_start),
+        .sweep_empty       (sweep_empty),
         .bank_writes       (bank_writes),
         .remote_sent       (remote_sent),
         .remote_received   (remote_received),
@@ -347,6 +349,7 @@
         .idle                (sweep_idle),
         .busy                (sweep_busy),
         .clear_start         (clear_start),
+        .sweep_empty         (sweep_empty),
         .sweep_read          (sweep_read),
         .clear_write         (clear_write),
         .command_word        (command_word),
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
 
