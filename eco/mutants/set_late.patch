# Deliberate test mutant: SWEEP_EMPTY is set one core edge after BUSY falls.
--- a/rtl/level_sweep.sv
+++ b/rtl/level_sweep.sv
@@ -106,6 +106,11 @@
     logic pass_end;
     logic command_taken;
     logic record_seen_q;
+    logic pass_end_q;
+
+    always_ff @(posedge clk) begin
+        pass_end_q <= pass_end && !clear_pass_q;
+    end
 
     assign pass_end      = (state_q == RUN) && issue_done && (clear_pass_q || (credit_q == CREDIT_WIDTH'(OUTPUT_CREDITS)));
     assign command_taken = cmd_clear || cmd_sweep;
@@ -121,7 +126,7 @@
             if (record_sent) begin
                 record_seen_q <= 1'b1;
             end
-            if (pass_end && !clear_pass_q) begin
+            if (pass_end_q) begin
                 sweep_empty <= !record_seen_q;
             end
         end
