# Deliberate test mutant: a SWEEP refused while BUSY still reaches the sequencer and clears SWEEP_EMPTY.
--- a/rtl/csr_axi.sv
+++ b/rtl/csr_axi.sv
@@ -278,7 +278,7 @@
     // The level sequencer takes a command at the core edge that ends the write
     // strobe, the same edge at which a configuration write lands.
     assign cmd_clear = command_request && !command_reject && w_data_q[0];
-    assign cmd_sweep = command_request && !command_reject && w_data_q[1];
+    assign cmd_sweep = command_request && !w_data_q[0] && w_data_q[1];
 
     // -------------------------------------------------------------------------
     // Sticky errors
