--- a/rtl/dmc_regs_apb.sv
+++ b/rtl/dmc_regs_apb.sv
@@ -54,6 +54,7 @@
   logic [8:0]  rate [5];
   logic [3:0]  burst [5];
   logic [8:0]  saf_rate_write;
+  logic [15:0] refresh_write;
 
   logic        refresh_clk;
   logic        init_wait_clk;
@@ -179,6 +180,9 @@
   // with reset already low, and so sees no reset edge, still resets them
   assign in_reset = ~rst_n;
 
+  // refresh interval clamp
+  assign refresh_write = (apb_pwdata[15:0] > REFRESH_DEFAULT) ? REFRESH_DEFAULT : apb_pwdata[15:0];
+
   // wide configuration registers
   dmc_clock_gate u_refresh_gate (
     .clk     (clk),
@@ -191,7 +195,7 @@
     if (!rst_n) begin
       refresh_interval <= REFRESH_DEFAULT;
     end else begin
-      refresh_interval <= apb_pwdata[15:0];
+      refresh_interval <= refresh_write;
     end
   end
 
