# Deliberate test mutant: the end of a CLEAR pass also sets SWEEP_EMPTY.
--- a/rtl/level_sweep.sv
+++ b/rtl/level_sweep.sv
@@ -121,7 +121,7 @@
             if (record_sent) begin
                 record_seen_q <= 1'b1;
             end
-            if (pass_end && !clear_pass_q) begin
+            if (pass_end) begin
                 sweep_empty <= !record_seen_q;
             end
         end
