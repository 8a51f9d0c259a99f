--- a/rtl/ipf_pkg.sv
+++ b/rtl/ipf_pkg.sv
@@ -111,7 +111,7 @@
   localparam logic [7:0] REG_BIST_FAIL_ADDR = 8'h08;
   localparam logic [7:0] REG_COUNTER = 8'h20;
 
-  localparam logic [31:0] ID_VALUE = 32'h4950_4601;
+  localparam logic [31:0] ID_VALUE = 32'h4950_4602;
 
   localparam logic [7:0] DEFAULT_PF_LATENCY = 8'd6;
   localparam logic [7:0] DEFAULT_DEST_WAIT = 8'd8;
--- a/rtl/ipf_regs.sv
+++ b/rtl/ipf_regs.sv
@@ -59,7 +59,7 @@
 
   always_ff @(posedge settings_clk) begin
     if (rst) begin
-      settings_q.pf_enable <= 1'b1;
+      settings_q.pf_enable <= 1'b0;
       settings_q.learn_enable <= 1'b1;
       settings_q.pf_latency <= DEFAULT_PF_LATENCY;
       settings_q.dest_wait <= DEFAULT_DEST_WAIT;
