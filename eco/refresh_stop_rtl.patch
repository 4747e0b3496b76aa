--- a/rtl/dmc_sequencer.sv
+++ b/rtl/dmc_sequencer.sv
@@ -215,10 +215,11 @@
   assign ref_now = last_refresh && step == REF_STEP;
 
   // refresh timer
-  // Picks stop two cycles before a refresh falls due, so the refresh wins
-  // every pick edge from its due edge on and starts three cycles later.
+  // refresh_near rises four cycles before the due edge D, because the pick
+  // request and the arbiter's pick are each registered: no pick is taken at
+  // D - 2 or later, and the refresh starts three cycles after D at the earliest.
   assign refresh_expire = st_init_done && refresh_count <= 16'd1;
-  assign refresh_near = st_init_done && refresh_count <= 16'd3;
+  assign refresh_near = st_init_done && refresh_count <= 16'd5;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
