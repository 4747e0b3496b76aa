run,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,instances
place-01,876d97f,detailed placement,-2.307,-84.047,-0.656,,,734215,
place-02,876d97f,detailed placement,-0.182,-0.182,-0.667,0.0994,,721614,27655
place-03,db9e8e2,detailed placement,0.130,0.000,-0.663,0.0998,,720999,27562
synth-qd4,63d09ca,synthesis,,,,,,498189,17342
synth-qd8,63d09ca,synthesis,,,,,,524201,18179
synth-qd12,63d09ca,synthesis,,,,,,550381,19129
place-04,e776ea0,detailed placement,0.137,0.000,-0.683,0.0998,,721943,27628
cts-01,e776ea0,clock tree,0.460,0.000,0.100,,,795429,33975
cts-02,55037f0,clock tree,0.567,0.000,0.100,,,806653,34700
cts-03,89d70e0,clock tree,0.569,0.000,0.100,,,777764,31842
grt-01,89d70e0,global route,0.517,0.000,0.100,4421,,790970,33010
route-01,3d5e94d,GDS,0.259,0.000,0.036,1455,0,798753,33532
route-02,0ad2800,GDS,0.221,0.000,-0.000,1247,0,802300,33220
eco-01,9b61384,GDS,0.355,0.000,0.023,,0,803493,33302
signoff-01,db9e8e2,sign-off (route-01; stopped in DRC),-0.110,-0.110,-0.311,1455,not finished,798753,33532
signoff-02,1d682f9,sign-off (eco-01; DRC not ended),0.173,0.000,0.025,1247,not finished,803494,33302
grt-02,2d47300 + regions,global route (regions; west band 320 um; gaps 20 um),,,,821,,,
route-03a,2d47300 + regions,GDS after the ECO (one region per port; gaps 30 um; channels 180 um),0.053,0.000,0.017,28,0,795721,33457
route-03b,951d711,GDS after the ECO (straps on the field edges; channels 160/220 um; port buffers in regions),0.294,0.000,0.014,10,0,790879,32588
signoff-03,8ac9946,sign-off (make signoff from a clean clone; route-03b layout; FAIL only on a stale pending row and missing record figures),0.294,0.000,0.014,10,0,790879,32588
route-04,2577fdc + probe,GDS after the ECO (probe on its own build: mouth cells with another vote to the east band; six-cut rail stacks; not adopted; no sign-off),0.376,0.000,0.047,3,0,,
signoff-04,2577fdc,sign-off (make signoff from a clean clone; route-03b layout; SIGNOFF PASS; own checks pass),0.294,0.000,0.014,10,0,790879,32588
route-05,eafc85a + probe,GDS after the ECO (probe on its own build: hard corridors of 150 um east and 30 um west of the field; shared macro tie cells; not adopted; no sign-off),0.070,0.000,0.030,0,0,,
signoff-05,eafc85a,sign-off (make signoff from a clean clone of the route-04 change; FAIL on the record alone: setup and excepted endpoints moved; own checks pass; change not in the flow),0.082,0.000,0.023,3,0,792641,33178
timing-01,006f93d,GDS after the ECO (ECO and its timing reports timed as sign-off times them; figures from sign-off's slack group only),0.294,0.000,0.011,10,0,790864,32587
route-06,4660f68,GDS after the ECO (route-04 change in the flow; decaps before detailed routing: 70234 cells and 2.42 nF; sign-off checks slack electrical routing antenna placement grid macros only; DRC on four windows; no whole sign-off),0.005,0.000,0.027,3,0,792426,33162
route-07,f577a88,GDS after the ECO (closing layout: capture registers at their macros; port-voted gates at their port; no rail stacks under the field's edge straps; flow timing after the ECO; draws 2 and 3 measured noise only),0.321,0.000,0.015,2,0,801518,33382
signoff-06,f577a88,sign-off of the route-07 layout with every check but DRC (--record; every check that ran passed; own checks pass; no make signoff),0.319,0.000,0.014,2,,801518,33382
drc-01,4660f68,DRC alone (--only drc on route-06's final layout with 70234 decoupling cells; main and extra rules; PASS in 3818 s; density not checked),,,,,0,,
release-1.0,3645a21,make signoff from a clean checkout with --release (SIGNOFF PASS; extra DRC rules left out above 10000 cells; own checks pass; 59 min 39 s),0.319,0.000,0.014,2,0,801518,33382
signoff-07,3645a21,make signoff from a clean checkout without the release bars (SIGNOFF PASS; the kit's extra DRC rules included; own checks pass; 104 min 35 s),0.319,0.000,0.014,2,0,801518,33382
recovery-01,3645a21,cell classes and power of the release-1.0 layout (no new layout; make cell-classes on the build of make signoff from the release sources; power from the sign-off's per-instance table),0.319,0.000,0.014,2,0,801518,33382
handoff-01,e67696a,hand-off IR report of the release 1.0 layout (full traffic 33.87 mW from the measured activity of every pin; was 40.56; sign-off 33.95; shift 40.58 unchanged; views-ir only),,,,,,,
gating-01,83c4f64,"ECO; sign-off power alone (power_mw 23.217 from 33.951, PASS), slack and electrical (PASS), gatesim (PASS); own checks pass; the write select, read fanout and buffers load their datapath registers behind 29 new clock gates",0.482,0.000,0.009,1,0,793444,32453
reset-01,56873c0,ECO layout with planned reset trees; sign-off --only slack electrical structure (all pass; core tree 7 levels and recovery +3.871 ns in func at slow; DRC and the rest not run),0.399,0.000,0.010,9,,795039,
ties-01,247d50a,GDS after the ECO (tie cells shared by place: 1612 ties where release 1.0 had 3860; sign-off placement structure electrical routing and antenna passed; draws 2 and 3 to global route only),0.343,0.000,0.006,11,,778597,30639
reset-02,8b314d8,ECO layout with the reset trees' upper nets on Metal4 and Metal5; sign-off --only slack electrical structure (all pass; no reset net flagged by the repair's crosstalk estimate at placement clock tree or global route against 5 4 3; recovery +4.145 ns in func at slow; DRC and the rest not run),0.761,0.000,0.010,1,,793214,32116
repair-01,6c3dbc4,GDS after the ECO (SRAMs clocked from higher up their trees; hold margin 40 ps; sign-off placement slack clocks and electrical only: all pass; draws 2 and 3 measured noise only),0.384,0.000,0.009,2,,786412,32136
clocktree-01,3f8ac54,GDS after the ECO (clock slew limit of 0.19 ns before the tree; sign-off power 32.16 mW and clock class 9.53 mW against 33.95 and 11.07; sign-off slack clocks and electrical passed; check-ir-shift 39.58 mW and check-scan-enable pass; DRC LVS and the rest not run),0.349,0.000,0.010,7,,791058,32681
clkslew-01,90177d4,own check check-clock-slew on the ECO layouts of clocktree-01 and of 90177d4 (fail at the slow corner in every mode: worst clock slew 0.198 and 0.219 ns against 0.19; typical 0.158 and 0.179 ns; fast 0.132 and 0.150 ns; seen to fail on a leaf made sg13g2_buf_1 and on a missing or unparsed limit),,,,,,,
area-01,35d2da1,GDS after the ECO of the integrated layout with skew bounds 0.25 0.15 0.10 ns and hold margins 40 and 20 ps (kept 0.15 ns and 20 ps: 758936 um2 setup +0.534 hold +0.010; power check 21.58 mW; own clock slew check fails at slow 0.224 ns; DRC LVS IR not run),0.534,0.000,0.010,5,,758936,29562
clkslew-02,6851c88,GDS after the ECO (clock nets sized to the clock-path slew limit in the tree stage; check-clock-slew passes in all nine sessions with 0.178 ns worst at slow against 0.224; 95 drivers resized; sign-off not run),0.621,0.000,0.012,,,759727,
signoff-08,de721df,sign-off with --record and --only bench size placement routing power slack constrained exceptions on the layout of de721df (the layout of d72438e): 8 of 8 pass; SIGNOFF PARTIAL; renews runs/signoff.csv,0.620,0.000,0.017,5,,759727,29682
release-1.1,d72438e,make signoff from a clean checkout with --release (SIGNOFF PASS; goals pass; extra DRC rules left out above 10000 cells; own checks pass; 42 min 56 s),0.620,0.000,0.017,5,0,759727,29682
drc-02,de721df,sign-off drc lvs and antenna without the release bars on the release 1.1 layout (the kit's extra DRC rules included: clean; LVS and antennas clean; 70 min 35 s),0.620,0.000,0.017,5,0,759727,29682
bench-clamp-01,0bcd887,sign-off with --only bench coverage mutants (and design) on the ECO copy in build/eco/source with both REFRESH clamp patches: 12 of 12 runs pass; lines 99.769% and branches 99.045%; mutants 30 of 30 and 20 of 20; clamp mutants of seeds 3 7 and 8 caught; the patched bench fails the registers run on the release 1.1 RTL (6 errors),,,,,,,
spares-01a,9611aad,GDS after the ECO (spare plan 1: 30 clusters of 860 cells and 10995 um2; as few as 12 AND2s and 2 NOR3s within 450 um of the REFRESH register for a 16-bit clamp),0.707,0.000,0.015,8,0,765443,30408
spares-01b,764f3cb,GDS after the ECO (spare plan 2: north band clusters with 10 AND2s and 3 NOR3s; 895 cells and 11267 um2; setup below 0.50 ns since the global route's hold repair made the port buffer of adas_rdata_ready a 0.66 ns delay cell),0.322,0.000,0.012,9,0,769830,30374
spares-01,dae2cb0,GDS after the ECO (spare plan 2 with a 0.5 ns setup margin in the repairs; farthest register 328.2 um from a cluster; IR 0.605% full and 1.036% shift; sign-off structure crossings placement routing antenna pass),0.609,0.000,0.010,3,0,768974,30371
spares-02a,f7c2524,global route (spare plan 3a built on a459841: full clusters with the expected change and light ones between; the register bank's fields placed east of its cluster at x 1724 um had only 17 AND2s in reach),0.699,0.000,0.056,4,,,
spares-02,baafb39,GDS after the ECO (spare plan 3b: 31 clusters of 948 cells and 11360 um2; every register has 3 flip-flops a clock gate a mux2 a buffer and 24 logic gates within 450 um and the bank's fields 34 AND2s; after the REFRESH clamp a second clamp stops at its third NOR3 485 um away; IR 0.594% full and 1.025% shift),0.707,0.000,0.010,1,0,771389,30458
spares-02c,baafb39,GDS after the ECO (spare plan 3c built on f8e0e2a with the register bank's cluster holding two clamps' comparisons and light clusters of three gates: both clamps fit but the tree's 191 ps of skew brought 2068 hold buffers and the cell area above 772800 um2),0.759,0.000,0.014,10,0,776721,30923
spares-02d,baafb39,GDS after the ECO (spare plan 3d built on f8e0e2a with 3c's register bank cluster and 3b's light clusters less the one at x 1498 um: 2145 hold buffers and two on the port path of cpu_rdata_ready),0.264,0.000,0.010,1,0,780270,31190
eco-02,253a024,GDS of flow variant release (REFRESH clamp on 29 spares of the spare base of dae2cb0: 60 nets touched and 61 rewired; 6737 um of wire; sign-off frozen and equiv pass; slack electrical routing antenna structure drc and lvs pass on a copy of the base with the same cells; IR and power not run),0.609,0.000,0.010,,0,,
mutants-02,c4457fb,sign-off with --only bench coverage mutants on the ECO copy in build/eco/source with eco/survivor_tests.patch after both REFRESH clamp patches: 12 of 12 runs pass; lines 99.769% and branches 99.045%; mutants default 30 of 30 and 20 of 20; --seed 4 29 of 30 (24 before) and 20 of 20 (19 before) with survivor 22 argued; --seed 2 29 of 30 and 15 of 20 as before; RTL picks reads at D - 2 and D - 1 where the reference model holds them for the refresh,,,,,,,
signoff-09,29d5881,sign-off with --record and --only bench size placement routing power slack constrained exceptions on the base with spare plan 3 (the layout of 29d5881): 8 of 8 pass; SIGNOFF PARTIAL; renews runs/signoff.csv,0.705,0.000,0.009,1,,771389,30458
signoff-10,78acf10,sign-off with --record and the same checks on release 1.2 (the REFRESH clamp by make spare-eco on the base of 2993dbd) with the release configuration: 8 of 8 pass; SIGNOFF PARTIAL; renews runs/signoff.csv,0.702,0.000,0.011,1,,771389,30458
base-01a,29d5881,make signoff of the base from a clean checkout: stopped in its own checks after check-clock-slew was seen failing on the 60 spare flip-flops' tied clock pins in the same layout (fixed in 2993dbd); the sign-off's checks that had ended passed,0.705,0.000,0.009,1,,771389,30458
base-01,2993dbd,make signoff from a clean checkout with --release on the base with spare plan 3 (SIGNOFF PASS; goals pass; extra DRC rules left out above 10000 cells; own checks 8 of 8 pass; 43 min 34 s),0.705,0.000,0.009,1,0,771389,30458
drc-03,e998a4d,sign-off drc lvs and antenna without the release bars on the release 1.2 layout (the kit's extra DRC rules included: clean; LVS and antennas clean; 75 min 27 s),0.702,0.000,0.011,1,0,771389,30458
release-1.2,e998a4d,make signoff from a clean checkout with --release: base checked against base-01 then the REFRESH clamp on 29 spares (SIGNOFF PASS with frozen and equiv; goals pass; frozen cells added removed moved resized 0 and 58 nets rerouted; own checks 8 of 8 pass; 46 min 36 s),0.702,0.000,0.011,1,0,771389,30458
signoff-11,b4b9d51,sign-off with --record and --only bench size placement routing power slack constrained exceptions on the base layout of base-01 with the base's configuration (aisne_dmc_base): 8 of 8 pass; SIGNOFF PARTIAL; adds its rows to runs/signoff.csv,0.705,0.000,0.009,1,,771389,30458
base-02,cf5da1b,make signoff-base from a clean checkout: the base alone with signoff/aisne_dmc_base.toml and the release bars (SIGNOFF PASS; own checks 8 of 8 pass on the base; 40 min 50 s; checkout clean),0.705,0.000,0.009,1,0,771389,30458
handoff-02,28f0ece,hand-off SDC of func shift and capture written at the slow corner and read back alone with the same worst slack (slow and fast); make layout-diff base against release 1.2: 58 nets and Metal2 to Metal5 and Via1 to Via4 changed in 30 s; floorplan check on release 1.2: no register short of the expected change (views and checks only),,,,,,,
bench-stop-01,ee2c551,bench in Verilator and sign-off with --only bench on the ECO copy in build/eco/source with eco/refresh_stop_bench.patch after the three patches of release 1.2 (the refresh check at handshakes D - 7 to D): 11 of 12 runs pass; registers fails at D - 5 and D - 4 on the release 1.2 RTL as expected and passes the other six offsets; sign-off bench 15 of 20 items (registers and the four scan clocks that only its capture section toggles); 20 of 20 without the patch,,,,,,,
rtl-stop-01,397e4bf,bench in Verilator on the ECO copy with eco/refresh_stop_rtl.patch after eco/refresh_stop_bench.patch (refresh_near at a count of 5 or less): 12 of 12 runs pass with the refresh check at every offset D - 7 to D; make function design bench coverage mutants pass (99.769% lines 99.045% branches 30 of 30 and 20 of 20 mutants); model tests 14 pass; reset-x-rtl CHECK PASS; every latency figure within its bound; eco/refresh_stop.gates on the release 1.2 netlist proved equivalent to the synthesis of the patched copy,,,,,,,
eco-03,325b89b,GDS of flow variant release (release 1.3's pick stop on 3 spares of north4 made on release 1.2's layout with every other wire held: 13 nets touched and 13 rewired of which 6 kept their wiring and got a branch; 1075 um of wire on Metal2 and Metal3 alone; flow variant release_1_2 gives release 1.2's checksum; sign-off frozen equiv slack power ir drc with the extra rules lvs and antenna pass; frozen 0 cells added removed moved resized and 71 nets rerouted),0.702,0.000,0.011,,0,771389,30458
eco-04,28797fa,GDS of flow variant release (release 1.3's pick stop on release 1.2's layout with held wiring; _07164_ which loses _15842_/D keeps its Metal5 run and both via stacks as a stub and is cut at the pin on Via1 Metal2 and Via2 (3 of its 20 paths); make layout-diff release 1.2 against release: 13 nets and GDS layers Via1 Metal2 Via2 Metal3 alone changed (Via3 Metal4 Via4 Metal5 before); router check 0 violations; 0 antenna violations; flow variant release_1_2 gives release 1.2's checksum; sign-off frozen equiv lvs antenna routing pass (0 cells added removed moved resized; 71 nets rerouted; 0 opens 0 shorts); reload path through _07164_ +1.335 ns (+1.445 before)),0.704,,0.012,,0,,
signoff-12,0e81ee1,sign-off with --record and --only bench size placement routing power slack constrained exceptions on release 1.3 as made in run eco-03 with the release configuration: 8 of 8 pass; SIGNOFF PARTIAL; renews runs/signoff.csv,0.702,0.000,0.011,1,,771390,30458
release-1.3a,0e81ee1,make signoff from a clean checkout with --release: base checked against base-01; release 1.2's clamp checked against its checksum; release 1.3's pick stop on 3 spares with every other wire held (SIGNOFF PASS with frozen and equiv; goals pass; frozen 0 0 0 0 and 71 nets rerouted; own checks 8 of 8 pass; 50 min 43 s); its masks changed Via3 to Metal5 by a removed branch (run eco-04 followed),0.702,0.000,0.011,1,0,771389,30458
signoff-13,8c09db1,sign-off with --record and --only bench size placement routing power slack constrained exceptions on release 1.3 with the stub rule of run eco-04 with the release configuration: 8 of 8 pass; SIGNOFF PARTIAL; renews runs/signoff.csv,0.702,0.000,0.011,1,,771390,30458
drc-04,8c09db1,sign-off drc lvs and antenna without the release bars on the release 1.3 layout with the stub rule (the checksum of run release-1.3; the kit's extra DRC rules included: clean; LVS and antennas clean; 69 min 58 s),0.702,0.000,0.011,1,0,771389,30458
release-1.3,c70a0ef,make signoff from a clean checkout with --release: base checked against base-01; release 1.2's clamp checked against its checksum; release 1.3's pick stop on 3 spares with every other wire held and the cut net kept as a stub above Metal3 (SIGNOFF PASS with frozen and equiv; goals pass; frozen 0 0 0 0 and 71 nets rerouted; own checks 8 of 8 pass; 44 min 10 s; masks Via1 Metal2 Via2 Metal3),0.702,0.000,0.011,1,0,771389,30458
floorplan-b01,4938797,derivative B at placement and global route (4 threads): back gap above the enable row 6.7 to 21.8 um (global route 645 to 7 over); enable row packed to the west (782 over; dropped); spare clusters at centres of their own; the display buffer's logic and the enable channel as regions; west band 340 to 367 um for the east edge's straps (0 over),-0.498,,,0,,738657,
route-b01,4938797,derivative B routed and through the timing ECO in six layouts (4 threads): layout 1 setup -0.013 at the display buffer's captures; layouts 2 and 3 global route over 5000 from a region closing the camera channel; layout 4 clock slew 0.219 ns; layout 5 slew margin split nets across rows (0.346 ns); layout 6 clock gates copied into the enable channel (0.166 ns),0.731,0.000,0.012,1,0,781894,31002
area-b01,9d621ed,derivative B's cell area and power goals in three attempts (4 threads): A slew margin 0.10 ns on row-crossing clock nets (782618 um2; 22.90 mW); B without it (780506 um2; 22.45 mW; kept); C inverter tree by the cell list (780615 um2 own count; 22.29 mW; clock slew 0.240 ns); both goals open,0.625,0.000,0.010,0,0,780506,30882
release-1.4,9d621ed,make signoff from a clean checkout (4 threads; 2 h 14 min): release 1.3 SIGNOFF PASS with --release (base; release 1.2 and 1.3 checked against their checksums; own checks 8 of 8) and derivative B SIGNOFF OPEN without the release bars (checked against its checksum; 28 passed; cell area and power goals open; the kit's extra DRC rules; LVS and antennas clean; own checks 8 of 8),0.625,0.000,0.010,0,0,780506,30882
rtl-defects-01,335b31f,bench on the released and the mended RTL (Verilator and the four-state simulator): safety beat 0 at S+21 then S+14; a_tag_room fails at PHY read latency 48 then all reads delivered; 89 core resets fire the status assertions then none; workload 79.4% and 5 cycles on both,,,,,,,
route-08,66de776,both levels laid out from the mended RTL (4 threads): release 1.3's RTL 775903 um2; draw 1 spare distance 350.1 um; draw 2 setup +0.257 ns before the ECO's new sizing step and +0.734 ns after (kept); derivative B's first draw kept,0.734,0.000,0.022,7,0,739582,29817
release-1.5,a196875,make signoff from a clean checkout (4 threads; both levels side by side; 57 min 31 s): SIGNOFF PASS with --release at both levels (30 passed each); own checks 8 of 8 for aisne_dmc; derivative B 7 of 8 (check-clock-slew 0.194 ns at one pin at slow),0.734,0.000,0.022,7,0,739582,29817
release-1.5-b,a196875,derivative B in the same run: SIGNOFF PASS with --release; check-clock-slew failed at one pin (0.194 ns against 0.19 at slow); a halfway buffer by the ECO read 0.313 ns and was not kept,0.691,0.000,0.010,1,0,739415,29724
clkslew-03,d37ccd8,both levels laid out (4 threads) with the clock tree passes along the global routes and after routing: worst clock pin 0.173 and 0.177 ns (aisne_dmc and derivative B; release 1.5 0.177 and 0.194); the first form (73e0aaa) drew 22.41 mW at derivative B and all-net splits doubled its skew,0.756,0.000,0.016,9,0,741837,30129
release-1.6,81fecda,make signoff from a clean checkout (4 threads; both levels side by side): derivative B SIGNOFF PASS with --release; aisne_dmc's sign-off killed for memory by two separate DRC runs and run again by make signed-layout in the same clone: SIGNOFF PASS with --release (30 passed); own checks 8 of 8,0.756,0.000,0.016,9,0,741837,30129
release-1.6-b,81fecda,derivative B in the same run: SIGNOFF PASS with --release (30 passed); own checks 8 of 8; check-clock-slew 0.177 ns at slow,0.706,0.000,0.016,3,0,741162,29913
drc-05,d37ccd8,sign-off drc alone without the release bars on the level aisne_dmc's layout of the checksum of run release-1.6 (the kit's extra DRC rules included: 862 rules clean; density not checked; 97 min); the same run on derivative B's layout was stopped to give the release run memory,0.756,0.000,0.016,9,0,741837,30129
release-1.7,8ba8086,make signoff from a clean checkout (layouts 4 threads each side by side; then the sign-off runs one after the other at -j 8; 60 min on 15 cores): SIGNOFF PASS with --release (30 passed); own checks 8 of 8; layout of release 1.6's checksum,0.756,0.000,0.016,9,0,741837,30129
release-1.7-b,8ba8086,derivative B in the same run: SIGNOFF PASS with --release (30 passed); own checks 8 of 8; layout of release 1.6's checksum,0.706,0.000,0.016,3,0,741162,29913
release-1.7-limit,8ba8086,make signoff again from a clean checkout on 8 cores in a memory group of 24101 MB (66 min): both levels SIGNOFF PASS with --release and own checks 8 of 8; 16.9 GB resident at most; the limit never reached,0.756,0.000,0.016,9,0,741837,30129
drc-06,8ba8086,sign-off drc alone without the release bars on derivative B's layout of release 1.6's checksum (the kit's extra DRC rules included: 862 rules clean; density not checked; 51 min),0.706,0.000,0.016,3,0,741162,29913
bench-ordering-01,5bbd6a4,bench in Verilator and sign-off with --only design bench: +test=ordering passes at seeds 1 to 40 (seed 6 failed before); 12 of 12 runs pass at seed 1 in 10.5 s; workload 79.4% and 5 cycles; negative cases: read_tag_swap and saf_read_yields_display fail at 40 of 40 seeds and saf_read_yields_cpu at 24 of 40 (every seed at which it changes a pick),,,,,,,
density-01,445be3f,sign-off drc alone with decks.density on the level aisne_dmc's layout of release 1.6's checksum (extra rules out; 26 min): FAIL on AFil.g M1.j to M5.j M2Fil.h to M5Fil.h TM1.c and TM2.c with no fill; Activ 34.05% Metal1 31.63% Metal2 15.23% Metal3 20.55% Metal4 17.46% Metal5 10.81% TopMetal1 10.30% TopMetal2 0%,0.756,0.000,0.016,9,0,741837,30129
density-01-b,445be3f,the same on derivative B's layout of release 1.6's checksum (24 min): FAIL on the same rules; Activ 33.72% Metal1 31.17% Metal2 16.13% Metal3 20.22% Metal4 18.47% Metal5 10.93% TopMetal1 10.09% TopMetal2 0%,0.706,0.000,0.016,3,0,741162,29913
mutants-03,2ae861d,sign-off with --only design bench coverage mutants at --seed 2 and at the default draw: 12 of 12 runs pass; lines 99.770% and branches 99.062%; mutants --seed 2 29 of 30 and 15 of 20 and default 29 of 30 and 20 of 20 as before; all seven survivors proved equal at every output of their module or harness by make proofs (22 cases as expected); no bench check added since none changes an output,,,,,,,
release-1.8,d7c3469,make signoff from a clean checkout on 15 cores (90 min; 18.1 GB in use at most): SIGNOFF PASS with --release (30 passed); own checks 8 of 8; layout of release 1.6's checksum; record 53 of 53 with the mended ordering scoreboard,0.756,0.000,0.016,9,0,741837,30129
release-1.8-b,d7c3469,derivative B in the same run: SIGNOFF PASS with --release (30 passed); own checks 8 of 8; layout of release 1.6's checksum,0.706,0.000,0.016,3,0,741162,29913
