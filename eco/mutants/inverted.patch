# Deliberate test mutant: SWEEP_EMPTY takes the wrong polarity of the record flag.
--- a/rtl/level_sweep.sv
+++ b/rtl/level_sweep.sv
@@ -122,7 +122,7 @@
                 record_seen_q <= 1'b1;
             end
             if (pass_end && !clear_pass_q) begin
-                sweep_empty <= !record_seen_q;
+                sweep_empty <= record_seen_q;
             end
         end
     end
