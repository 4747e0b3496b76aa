--- a/tb/tb_aisne_dmc.sv
+++ b/tb/tb_aisne_dmc.sv
@@ -593,6 +593,13 @@
     if (log_bus)
       bus_busy[edge_count - 1] = dfi_wrdata_en_p0 | dfi_rddata_en_p0;
 
+  // REF commands at the dfi
+  longint refresh_edges[$];
+
+  always @(posedge clk)
+    if (dfi_cs_n_p0 === 1'b0 && dfi_ras_n_p0 === 1'b0 && dfi_cas_n_p0 === 1'b0 && dfi_we_n_p0 === 1'b1)
+      refresh_edges.push_back(edge_count);
+
   // no transfer while the core is in reset or the ports are closed; a reset or a close that starts on a rising
   // edge is judged from the next edge on
   bit reset_held = 0;
@@ -729,6 +736,29 @@
     repeat (n) @(posedge clk);
   endtask
 
+  // On an idle bus each REF follows the one before by exactly the applied interval. The first two REFs after a
+  // commit are skipped, since a new interval takes effect only at the next due edge.
+  task automatic check_refresh_spacing(int interval);
+    int first = refresh_edges.size();
+    longint last = edge_count;
+    longint gap;
+    while (refresh_edges.size() < first + 4) begin
+      @(posedge clk);
+      if (refresh_edges.size() > first)
+        last = refresh_edges[$];
+      if (edge_count - last > REFRESH_DEFAULT + 64) begin
+        fail($sformatf("refresh interval %0d: no REF at the dfi for %0d cycles", interval, edge_count - last));
+        return;
+      end
+    end
+    for (int i = first + 2; i < first + 4; i++) begin
+      gap = refresh_edges[i] - refresh_edges[i - 1];
+      note($sformatf("refresh interval %0d: REF %0d cycles after the one before", interval, gap));
+      if (gap != interval)
+        fail($sformatf("refresh interval %0d: REF at the dfi %0d cycles after the one before", interval, gap));
+    end
+  endtask
+
   // all accepted work done, then every pattern owned and the memory as the picks left it
   task automatic drain(int timeout = 20000);
     longint start = edge_count;
@@ -1540,6 +1570,8 @@
     int traffic_burst[5] = BENCH_BURST;
     int write_data_cycles = 0;
     logic [11:0] unmapped[9] = '{12'h024, 12'h03C, 12'h04C, 12'h100, 12'h800, 12'hFFC, 12'h001, 12'h00A, 12'h013};
+    logic [31:0] refresh_written[5] = '{32'd1091, 32'd1092, 32'd1093, 32'h0000_7FFF, 32'h0000_FFFF};
+    logic [31:0] refresh_stored[5] = '{32'd1091, 32'd1092, 32'd1092, 32'd1092, 32'd1092};
 
     // reset values
     apb_expect(REG_CTRL, 32'h0);
@@ -1552,11 +1584,18 @@
     apb_expect(REG_ERROR, 32'h0);
     apb_expect(REG_BIST_FAIL, 32'h0);
 
+    // refresh interval clamp, each write after a smaller interval so that a dropped write shows
+    foreach (refresh_written[i]) begin
+      apb_write(REG_REFRESH, 32'd100);
+      apb_write(REG_REFRESH, refresh_written[i]);
+      apb_expect(REG_REFRESH, refresh_stored[i]);
+    end
+
     // read and write, read-only bits
     apb_write(REG_REFRESH, 32'hFFFF_FFFF);
-    apb_expect(REG_REFRESH, 32'h0000_FFFF);
-    apb_write(REG_REFRESH, 32'h0000_1234);
-    apb_expect(REG_REFRESH, 32'h0000_1234);
+    apb_expect(REG_REFRESH, 32'd1092);
+    apb_write(REG_REFRESH, 32'h0000_0434);
+    apb_expect(REG_REFRESH, 32'h0000_0434);
     apb_write(REG_INIT_WAIT, 32'hFFFF_FFFF);
     apb_expect(REG_INIT_WAIT, 32'h0000_FFFF);
     apb_write(REG_INIT_WAIT, 32'h0000_A5C3);
@@ -1588,7 +1627,7 @@
       apb_write(unmapped[i], 32'hFFFF_FFFF, 0);
       apb_expect(unmapped[i], 32'h0);
     end
-    apb_expect(REG_REFRESH, 32'h0000_1234);
+    apb_expect(REG_REFRESH, 32'h0000_0434);
     apb_write(REG_STATUS, 32'hFFFF_FFFF, 0);
     apb_write(REG_ERROR, 32'hFFFF_FFFF, 0);
     apb_write(REG_BIST_FAIL, 32'hFFFF_FFFF, 0);
@@ -1617,7 +1656,7 @@
       apb_write(REG_CLIENT0 + 12'(4 * c), 32'h0007_0007, 1);
     apb_write(12'h100, 32'h1, 0);
     apb_expect(REG_CTRL, 32'h0);
-    apb_expect(REG_REFRESH, 32'h0000_1234);
+    apb_expect(REG_REFRESH, 32'h0000_0434);
     apb_expect(REG_INIT_WAIT, 32'h0000_A5C3);
     apb_expect(REG_CLIENT0 + 12'h4, 32'h0005_00A1);
     wait_cycles(9);
@@ -1646,6 +1685,20 @@
     release_to_ready(functional_edges);
     note($sformatf("functional mode: cpu_req_ready %0d edges after the core reset release", functional_edges));
 
+    // refresh intervals at the dfi, one below the clamp and one clamped, then a core reset before the next INIT
+    configure(rate, burst, REFRESH_DEFAULT, 1);
+    apb_write(REG_REFRESH, 32'd1091);
+    apb_expect(REG_REFRESH, 32'd1091);
+    commit();
+    u_phy.expect_refresh(1091);
+    check_refresh_spacing(1091);
+    apb_write(REG_REFRESH, 32'h0000_FFFF);
+    apb_expect(REG_REFRESH, 32'd1092);
+    commit();
+    u_phy.expect_refresh(1092);
+    check_refresh_spacing(1092);
+    core_reset(RESET_MIN_NS);
+
     // capture mode: with clk and apb_pclk stopped, the four aligned scan clocks run every group and the APB side
     configure(rate, burst, REFRESH_DEFAULT, 1);
     functional_clocks = 0;
@@ -1999,6 +2052,7 @@
     int value;
     logic [19:0] addr;
     int c;
+    int refs;
 
     case_file = $fopen(case_path, "r");
     expect_file = $fopen(expect_path, "r");
@@ -2066,6 +2120,10 @@
     foreach (request_client[i])
       push_request(request_client[i], request_write[i], request_addr[i]);
     wait_cycles(400);
+
+    // the register keeps the interval at 1092 or less, so the replay starts right after a refresh
+    refs = u_phy.ref_count;
+    wait (u_phy.ref_count > refs);
     from = edge_count;
     for (c = 0; c < CLIENTS; c++)
       apb_write(REG_CLIENT0 + 12'(4 * c), {12'h0, 4'(burst[c]), 7'h0, 9'(rate[c])});
