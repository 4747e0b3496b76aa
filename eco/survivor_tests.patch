--- a/tb/tb_aisne_dmc.sv
+++ b/tb/tb_aisne_dmc.sv
@@ -759,6 +759,68 @@
     end
   endtask
 
+  // A read handshake at edge n on an idle bus is picked at n + 3 and starts at n + 5, unless that pick would fall at
+  // D - 2 or later, where D is the edge at which a refresh falls due. The refresh then starts at D + 3 with its REF
+  // at D + 13, and the read starts at D + 31. A read picked in time delays the refresh to the end of its slot.
+  // Handshakes at D - 5 and D - 4 are left out: the reference model holds those reads for the refresh, and the
+  // sequencer picks them at D - 2 and D - 1.
+  task automatic check_refresh_meets_read(int interval);
+    int offsets[6] = '{7, 6, 3, 2, 1, 0};
+    int refs;
+    longint due;
+    longint handshake;
+    longint start;
+    longint ref_cycle;
+    longint expected_start;
+    longint expected_ref;
+    request_t list[$];
+    apb_write(REG_REFRESH, 32'(interval));
+    commit();
+    u_phy.expect_refresh(interval);
+    set_backpressure(CPU, 0, 0, 0, 0, 1);
+
+    // the new interval holds from the second REF after the commit, and the last REF sets the due edges
+    refs = u_phy.ref_count;
+    wait (u_phy.ref_count >= refs + 3);
+    if (u_phy.ref_edges[$] - u_phy.ref_edges[$ - 1] != interval) begin
+      fail($sformatf("refresh meets read: REFs %0d cycles apart, interval %0d", u_phy.ref_edges[$] -
+                     u_phy.ref_edges[$ - 1], interval));
+      return;
+    end
+    due = u_phy.ref_edges[$] - 13 + interval;
+    foreach (offsets[i]) begin
+      // the client raises valid at the first edge after the push, and the handshake is at the next one
+      while (edge_count + 1 < due - offsets[i]) begin
+        @(posedge clk);
+        #1;
+      end
+      u_cpu.push(0, 20'h4_0500 + 20'(i));
+      wait_served(CPU, 500);
+      client_requests(CPU, list);
+      handshake = list[$].accept_edge;
+      start = list[$].start_edge;
+      ref_cycle = -1;
+      foreach (u_phy.ref_edges[j])
+        if (u_phy.ref_edges[j] >= due && u_phy.ref_edges[j] < due + 60)
+          ref_cycle = u_phy.ref_edges[j];
+      if (handshake + 3 <= due - 3) begin
+        expected_start = handshake + 5;
+        expected_ref = (expected_start + 16 > due + 3 ? expected_start + 16 : due + 3) + 10;
+      end else begin
+        expected_start = due + 31;
+        expected_ref = due + 13;
+      end
+      note($sformatf("refresh meets read: handshake at D - %0d, ACT at D + %0d, REF at D + %0d", due - handshake,
+                     start - due, ref_cycle - due));
+      if (handshake != due - offsets[i])
+        fail($sformatf("refresh meets read: handshake at D - %0d, D - %0d intended", due - handshake, offsets[i]));
+      if (start != expected_start || ref_cycle != expected_ref)
+        fail($sformatf("refresh meets read: handshake at D - %0d, ACT at D + %0d and REF at D + %0d, expected D + %0d and D + %0d",
+                       due - handshake, start - due, ref_cycle - due, expected_start - due, expected_ref - due));
+      due += interval;
+    end
+  endtask
+
   // all accepted work done, then every pattern owned and the memory as the picks left it
   task automatic drain(int timeout = 20000);
     longint start = edge_count;
@@ -989,6 +1051,46 @@
       if (judged < 10)
         fail($sformatf("only %0d requests of %s judged", judged, client_name(c)));
     end
+    check_first_picks();
+  endtask
+
+  // BURST 0 holds every credit at 0 while one request of each client waits. A commit of BURST 1 lets every credit
+  // grow by its RATE from the same edge, and a client whose credit first holds 4096 in cycle t is picked at edge
+  // t + 1, so its READ starts at t + 3 and its WRITE at t + 4. The rates are 2 mod 4, so that the low bits of every
+  // credit count, the picks lie far apart, and the commit follows a refresh, so that none falls among them.
+  task automatic check_first_picks();
+    int rate[5] = '{46, 10, 6, 14, 22};
+    int no_burst[5] = '{0, 0, 0, 0, 0};
+    int refs;
+    longint apply_edge[5];
+    request_t list[$];
+    configure(rate, no_burst, REFRESH_DEFAULT, 0);
+    for (int c = 0; c < CLIENTS; c++)
+      set_backpressure(c, 0, 0, 0, 0, 1);
+    u_saf.push(0, 20'h0_0700);
+    u_disp.push(0, 20'h1_0700);
+    u_cam.push(1, 20'h2_0700);
+    u_adas.push(1, 20'h3_0700);
+    u_cpu.push(0, 20'h4_0700);
+    wait_cycles(100);
+    for (int c = 0; c < CLIENTS; c++)
+      apb_write(REG_CLIENT0 + 12'(4 * c), {12'h0, 4'd1, 7'h0, 9'(rate[c])});
+    refs = u_phy.ref_count;
+    wait (u_phy.ref_count > refs);
+    commit();
+    for (int c = 0; c < CLIENTS; c++)
+      wait_served(c, 1500);
+    for (int c = 0; c < CLIENTS; c++) begin
+      int cycles = (4096 + rate[c] - 1) / rate[c];
+      client_requests(c, list);
+      apply_edge[c] = list[$].start_edge - cycles - (list[$].write ? 4 : 3);
+      note($sformatf("first pick: %s at RATE %0d starts %0d cycles after the commit, credit from edge %0d",
+                     client_name(c), rate[c], list[$].start_edge - commit_edge, apply_edge[c] - commit_edge));
+    end
+    for (int c = 0; c < CLIENTS; c++)
+      if (apply_edge[c] != apply_edge[CPU] || apply_edge[c] < commit_edge || apply_edge[c] > commit_edge + 16)
+        fail($sformatf("first pick: %s at RATE %0d implies credit from edge %0d after the commit, cpu from edge %0d",
+                       client_name(c), rate[c], apply_edge[c] - commit_edge, apply_edge[CPU] - commit_edge));
   endtask
 
   // every cycle from the first to the last data beat of a chain carries data
@@ -1253,6 +1355,22 @@
                          client_name(writers[i]), free_cycle[i] - first_write));
       end
     end
+
+    // malformed atoms of the other writers: each sets its own bit, which stays until a clear
+    u_saf.push(1, 20'h0_0060, ATOM_EARLY_LAST);
+    u_saf.push(0, 20'h0_0060);
+    u_cam.push(1, 20'h2_0060, ATOM_MISSING_LAST);
+    u_cam.push(1, 20'h2_0061);
+    u_cpu.push(1, 20'h4_0060, ATOM_EARLY_LAST);
+    u_cpu.push(0, 20'h4_0060);
+    drain();
+    apb_expect(REG_ERROR, 32'h0000_0015);
+    wait_cycles(500);
+    apb_expect(REG_ERROR, 32'h0000_0015);
+    apb_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
+    commit();
+    wait_cycles(20);
+    apb_expect(REG_ERROR, 32'h0);
   endtask
 
   // core reset alone, mid-atom and mid-traffic
@@ -1697,6 +1815,7 @@
     commit();
     u_phy.expect_refresh(1092);
     check_refresh_spacing(1092);
+    check_refresh_meets_read(300);
     core_reset(RESET_MIN_NS);
 
     // capture mode: with clk and apb_pclk stopped, the four aligned scan clocks run every group and the APB side
@@ -1951,6 +2070,33 @@
     wait_cycles(1500);
     drain();
 
+    // refused with camera write data ahead of its request
+    u_cam.hold_requests = 1;
+    u_cam.push(1, 20'h2_0400);
+    wait (u_cam.beats.size() == 0);
+    apb_write(REG_CTRL, 32'h0);
+    commit();
+    apb_write(REG_CTRL, CTRL_BIST);
+    commit();
+    wait_status(STATUS_BIST_REFUSED, 1, 500, "bist refused with camera write data held");
+    apb_expect(REG_STATUS, 32'h4, 32'h6);
+    apb_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
+    commit();
+    u_cam.hold_requests = 0;
+    drain();
+
+    // The fanout keeps four read tags on pointers that count to eight. Reads up to a count of 4 mod 8 since the
+    // reset leave the pointers half way round, and every start below must still be accepted.
+    begin
+      int reads = 0;
+      foreach (seen[i])
+        if (!seen[i].write)
+          reads++;
+      for (int i = 0; i < (12 - reads % 8) % 8; i++)
+        u_cpu.push(0, 20'h4_0410 + 20'(i));
+      drain();
+    end
+
     // the macro models plant a stuck-at bit in every macro in the second run, then in the macros of BIST_FAIL bits
     // whose index plus one has bit j set in run 3 + j. run 7 has a coupling fault in every macro that only the last
     // read element sees, at the last read of the run, so its result must wait for the last compare
--- a/tb/tb_ddr2_phy.sv
+++ b/tb/tb_ddr2_phy.sv
@@ -139,6 +139,7 @@
   int init_kind[11];
   logic [2:0] init_bank[11];
   logic [13:0] init_addr[11];
+  int init_wait_after[10];
 
   // read return pipeline
   longint return_edge[$];
@@ -148,6 +149,7 @@
     init_kind = '{CMD_PREA, CMD_MRS, CMD_MRS, CMD_MRS, CMD_MRS, CMD_PREA, CMD_REF, CMD_REF, CMD_MRS, CMD_MRS, CMD_MRS};
     init_bank = '{3'd0, 3'd2, 3'd3, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd1, 3'd1};
     init_addr = '{14'h0400, 14'h0000, 14'h0000, 14'h0004, 14'h0953, 14'h0400, 14'h0000, 14'h0000, 14'h0853, 14'h0384, 14'h0004};
+    init_wait_after = '{4, 4, 4, 4, 4, 4, 19, 19, 4, 4};
     dfi_init_complete = 1'b0;
     dfi_rddata_valid = 1'b0;
     dfi_rddata = '0;
@@ -278,6 +280,10 @@
       if (tick - last_cmd_tick < gap)
         fail($sformatf("init step %0d %0d dram clocks after %s, minimum %0d", init_step, tick - last_cmd_tick,
                        kind_name(last_cmd_kind), gap));
+      // each wait is exact, in core cycles
+      if (tick - last_cmd_tick != 2 * init_wait_after[init_step - 1])
+        fail($sformatf("init step %0d %0d dram clocks after %s, the specification's wait is %0d", init_step,
+                       tick - last_cmd_tick, kind_name(last_cmd_kind), 2 * init_wait_after[init_step - 1]));
     end
     if (kind == CMD_MRS && bank == 0 && address[8])
       dll_reset_tick = tick;
