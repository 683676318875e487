# Deliberate test mutant: the core reset does not reset SWEEP_EMPTY.
--- a/rtl/level_sweep.sv
+++ b/rtl/level_sweep.sv
@@ -113,7 +113,6 @@
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             record_seen_q <= 1'b0;
-            sweep_empty   <= 1'b0;
         end else if (command_taken) begin
             record_seen_q <= 1'b0;
             sweep_empty   <= 1'b0;
