# Deliberate test mutant: SWEEP_EMPTY is updated from the last read on, before the output credits return.
--- a/rtl/level_sweep.sv
+++ b/rtl/level_sweep.sv
@@ -121,7 +121,7 @@
             if (record_sent) begin
                 record_seen_q <= 1'b1;
             end
-            if (pass_end && !clear_pass_q) begin
+            if ((state_q == RUN) && issue_done && !clear_pass_q) begin
                 sweep_empty <= !record_seen_q;
             end
         end
