# Deliberate test mutant: SWEEP_EMPTY is not cleared when a command is taken.
--- a/rtl/level_sweep.sv
+++ b/rtl/level_sweep.sv
@@ -116,7 +116,6 @@
             sweep_empty   <= 1'b0;
         end else if (command_taken) begin
             record_seen_q <= 1'b0;
-            sweep_empty   <= 1'b0;
         end else begin
             if (record_sent) begin
                 record_seen_q <= 1'b1;
