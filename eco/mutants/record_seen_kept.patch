# Deliberate test mutant: a taken command does not clear the record flag of the last pass.
--- a/rtl/level_sweep.sv
+++ b/rtl/level_sweep.sv
@@ -115,7 +115,6 @@
             record_seen_q <= 1'b0;
             sweep_empty   <= 1'b0;
         end else if (command_taken) begin
-            record_seen_q <= 1'b0;
             sweep_empty   <= 1'b0;
         end else begin
             if (record_sent) begin
