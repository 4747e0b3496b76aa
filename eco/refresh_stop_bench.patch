--- a/tb/tb_aisne_dmc.sv
+++ b/tb/tb_aisne_dmc.sv
@@ -762,10 +762,9 @@
   // A read handshake at edge n on an idle bus is picked at n + 3 and starts at n + 5, unless that pick would fall at
   // D - 2 or later, where D is the edge at which a refresh falls due. The refresh then starts at D + 3 with its REF
   // at D + 13, and the read starts at D + 31. A read picked in time delays the refresh to the end of its slot.
-  // Handshakes at D - 5 and D - 4 are left out: the reference model holds those reads for the refresh, and the
-  // sequencer picks them at D - 2 and D - 1.
+  // Handshakes at D - 7 and D - 6 are picked in time, with REF at D + 24 and D + 25, and those from D - 5 to D wait.
   task automatic check_refresh_meets_read(int interval);
-    int offsets[6] = '{7, 6, 3, 2, 1, 0};
+    int offsets[8] = '{7, 6, 5, 4, 3, 2, 1, 0};
     int refs;
     longint due;
     longint handshake;
