# Deliberate test mutant: STATUS shows a copy of SWEEP_EMPTY taken at the bus edges.
--- a/rtl/csr_axi.sv
+++ b/rtl/csr_axi.sv
@@ -144,11 +144,16 @@
     logic [31:0] read_value;
     logic        read_mapped;
     logic [31:0] status_value;
+    logic        sweep_empty_q;
+
+    always_ff @(posedge axi_clk) begin
+        sweep_empty_q <= sweep_empty;
+    end
 
     assign ar_take     = s_axi_arvalid && s_axi_arready;
     assign rvalid_next = ar_take || (s_axi_rvalid && !s_axi_rready);
 
-    assign status_value = {26'd0, sweep_empty, command_error_q, remote_error_q, decode_error_q, busy, idle};
+    assign status_value = {26'd0, sweep_empty_q, command_error_q, remote_error_q, decode_error_q, busy, idle};
 
     // The registers are read straight from the core domain at the bus edge that
     // takes the address, which is one core cycle after their last update.
