# Deliberate test mutant: the bus reset also clears SWEEP_EMPTY.
--- a/rtl/level_sweep.sv
+++ b/rtl/level_sweep.sv
@@ -8,6 +8,7 @@
 ) (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        bus_rst_n,
 
     input  logic        cmd_clear,
     input  logic        cmd_sweep,
@@ -111,7 +112,7 @@
     assign command_taken = cmd_clear || cmd_sweep;
 
     always_ff @(posedge clk) begin
-        if (!rst_n) begin
+        if (!rst_n || !bus_rst_n) begin
             record_seen_q <= 1'b0;
             sweep_empty   <= 1'b0;
         end else if (command_taken) begin
--- a/rtl/feu.sv
+++ b/rtl/feu.sv
@@ -349,6 +349,7 @@
         .idle                (sweep_idle),
         .busy                (sweep_busy),
         .clear_start         (clear_start),
+        .bus_rst_n           (axi_rst_n),
         .sweep_empty         (sweep_empty),
         .sweep_read          (sweep_read),
         .clear_write         (clear_write),
