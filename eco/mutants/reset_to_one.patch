# Deliberate test mutant: the core reset sets SWEEP_EMPTY instead of clearing it.
--- a/rtl/level_sweep.sv
+++ b/rtl/level_sweep.sv
@@ -113,7 +113,7 @@
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             record_seen_q <= 1'b0;
-            sweep_empty   <= 1'b0;
+            sweep_empty   <= 1'b1;
         end else if (command_taken) begin
             record_seen_q <= 1'b0;
             sweep_empty   <= 1'b0;
