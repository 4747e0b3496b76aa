route-06: the route-04 change in the flow, and decoupling cells
===============================================================

This run takes the change of runs/route-04.rst into the flow, judges the two
parts of runs/route-05.rst one at a time, and places decoupling cells before
detailed routing. It ran on builds of its own, with the flow at 4 threads.
The baseline, rebuilt there from commit b8e1d71, gave route-03b's global
route (10 tracks over on 9 edges) and its layout cell for cell (32,588 cells,
790,879 um2). The decisive layout is the default draw of commit 4660f68.

The route-04 change
-------------------

``flow/regions.tcl`` sends a cell that the vote gives to a channel mouth, but
that another region also claims, to the east band. ``flow/pdn.tcl`` gives
the via stacks between the rails and the TopMetal1 straps six cuts a level.
Both are as route-04 tried them. Global routing ends 3 tracks over on the
same three upright edges as there::

  comment: capacity:17 usage:18 congestion:1   bbox = (2203.2000, 907.2000) - (2210.4000, 914.4000)
  comment: capacity:17 usage:18 congestion:1   bbox = (2217.6000, 907.2000) - (2224.8000, 914.4000)
  comment: capacity:5 usage:6 congestion:1     bbox = (309.6000, 1346.4000) - (316.8000, 1353.6000)

Two lie in the east band beside the ADAS write row's southeast corner and
one at the CPU write row's pins. Each has free tracks. As route-05 found,
the buses between the channel mouths and the east band fill the band's
western upright tracks beside the ADAS write row, and the tie cells under
the CPU write row's pins each take a track into its pin row. The layout
through the ECO gave route-04's figures again (+0.376 ns, 42 delay cells)
and signoff-05's cell count and area.

Route-05's setup loss
---------------------

Route-05's layout lost setup after the ECO (+0.070 ns) on
``u_regs.u_core.cfg_rate[0]`` to ``u_arbiter.credit[0][0]``. Its rebuild here
gave the same path and figure. The path ends behind three cells of the flow's
hold repair (``sg13g2_dlygate4sd3_1`` and two ``sg13g2_buf_1``, 0.84 ns at
the slow corner). Its launch register is clocked by group 0's tree behind the
register bank's clock gate, and its capture register by group 3's tree. At
the slow corner the launch clock arrives at 2.33 ns and the capture clock at
1.94 ns. After the clock tree the flow estimated the capture clock 0.29 ns
after the launch clock at the fast corner, where the extraction of the routed
layout reads 0.14 ns. The repair after the tree gave the path one buffer,
and the repair at global route made it a delay cell and added two more
buffers, to keep the flow's 0.1 ns hold margin.

The corridor did not move these registers. ``credit[0][0]`` stands at
(2356, 1478) um against (2365, 1493) um in route-04, north of the corridor's
end. What differs is group 3's tree. In route-04 its branch to the arbiter
stays in the east half of the die (eight buffers). In route-05 it runs from
the clock mux at the north edge through the west band and the south of the
die before it turns north in the east band (nine buffers).

The same padding occurs without route-05's parts. Route-04's third placement
draw (with decaps, below) ends with +0.128 ns on the credit update, and the
path from ``cfg_rate[27]`` to ``credit[3][12]`` carries a
``sg13g2_dlygate4sd3_1`` of 0.65 ns, with the launch clock at 2.28 ns and the
capture clock at 1.93 ns. The loss therefore belongs to the credit update
path between two group trees and to the flow's hold repair on estimated
parasitics, not to the corridor or the shared ties. It is not mended here.
The remedy lies in the balance of the register bank's branch against group 3
or in the hold repair, which this run does not change.

Route-05's parts
----------------

Each part was added alone to the route-04 change and taken through the
ECO. The draw is the placement seed (``GLOBAL_PLACEMENT_ARGS=-random_seed
N``), varied only to measure the noise. Overflow is in tracks over the
adjusted capacity at the end of ``5_1_grt``, and setup and hold are the ECO
timing's, after the ECO:

=====================================  =======  ========  ==========  ===========  ===========
layout                                 draw     overflow  setup, ns   worst hold,  ECO delay
                                                          func slow   ns           cells
=====================================  =======  ========  ==========  ===========  ===========
route-04 change, with decaps           default  3         +0.389      +0.046       28
route-04 change, with decaps           2        3         +0.357      +0.035       13
route-04 change, with decaps           3        1         +0.128      +0.050       33
shared tie cells                       default  2         +0.598      -0.016       70
shared tie cells                       2        4         +0.392      +0.021       8
shared tie cells                       3        1         +0.204      -0.012       352
corridors                              default  3         +0.330      -0.043       345
both (route-05's change)               default  0         +0.070      +0.030       77
=====================================  =======  ========  ==========  ===========  ===========

Neither part is taken into the flow. The shared ties gave 2, 4 and 1 tracks
against 3, 3 and 1, which is within the draws' noise, and the worst hold
before the ECO was lower in each draw (-0.055, -0.093 and -0.099 ns against
-0.016, -0.001 and -0.018 ns). Two draws ended with hold misses after the
ECO at the fast corner, at the ``cpu_rdata`` outputs in func and at
``u_regs.u_core.u_commit_req_sync.sync_meta`` in capture. The corridors
alone gave 3 tracks, and left ``u_regs.u_core.stage_set`` ends 43 ps short
of hold in capture and shift after 345 delay cells. With both parts the
overflow fell to 0 or 1 track (route-05), but route-05's third draw ended with
14 hold misses after the ECO. Every miss is at a port or at a register bank
end fed from the register bus tree. The flow does not time those crossings
in the test modes, the ECO gives each end one delay cell (the ``stage_set``
and ``sync_meta`` ends entered it 99 to 130 ps short), and the ECO does not
time func outputs. How the trees' balance at these ends follows from either
part was not found, so their cost in hold stands without a cause, against an
overflow gain of 1 to 3 tracks.

Decoupling cells
----------------

``flow/decaps.tcl`` runs before detailed routing (``PRE_DETAIL_ROUTE_TCL``).
It finds the free sites of every row and fills each gap, centred, with
``sg13g2_decap_8`` cells and at most one ``sg13g2_decap_4``, then runs
``global_connect``. It keeps free a 20 um square around every register whose
hold slack at the fast corner is under 0.15 ns on global-route parasitics, a
15 um strip along every macro's pin edge, and 40% of every other gap. The
cells are LOCKED, because ``remove_fillers``, which the ECO runs, removes
every spacer cell that is not. On the final layout a plain, a FIRM and a
dont_touch ``sg13g2_decap_8`` were removed, and a LOCKED one stayed. The
finishing stage still fills with fill cells alone.

The Liberty files give the decap cells area and leakage only. The capacitance
of each cell comes from an AC analysis at 1 MHz in ngspice of the kit's
``sg13g2_stdcell.spice`` subcircuits with its LV MOS models. With the typical
models at 1.2 V it is 17.9 fF for ``sg13g2_decap_4`` and 35.5 fF for
``sg13g2_decap_8``, and with the slow models at 1.08 V 17.3 and 34.3 fF.

============================================  ==========  ==========  ==========
figure                                        default     draw 2      draw 3
============================================  ==========  ==========  ==========
``sg13g2_decap_8``                            65,991      65,188      65,882
``sg13g2_decap_4``                            4,243       4,033       4,202
decap capacitance, pF                         2,418.6     2,386.4     2,414.0
decap area, um2                               868,877     857,155     867,195
ends kept free for the ECO's hold repair      1,747       2,043       1,761
free row space left, um2                      899,411     909,213     902,549
detailed-route violations                     0           0           0
ECO routing violations                        0           0           0
============================================  ==========  ==========  ==========

The rows hold 2,559,737 um2, of which the cells take 791,449 um2 before
routing. In the default draw the decaps take 868,877 um2 and 899,411 um2
stay free, 35% of the rows and 51% of the space that was free before. The
free space lies in the squares around the tight ends, in the strips along
the macros' pins, and as 40% of every gap elsewhere. Most decaps stand in
the channels, in the read rows' free slots and below the field, where the
cells are sparse. The ECO placed its 28 delay cells without moving any other
cell (the legalizer reports 0.0 um of displacement, as in draws 2 and 3) and
routed clean, and every decap was still in place after it. Their leakage is
54 uW at the typical corner.

Before and after
----------------

==========================================  ===========  ===========  ===========
figure                                      route-03b    route-04     route-06
                                                         change
==========================================  ===========  ===========  ===========
global-route overflow, tracks (edges)       10 (9)       3 (3)        3 (3)
setup at global route (flow), ns            +0.32        +0.46        +0.46
detailed-route violations                   0            0            0
ECO delay cells for hold                    9            42           28
after ECO, func slow setup, ns              +0.359       +0.376       +0.389
after ECO, worst hold of all modes, ns      +0.057       +0.047       +0.046
sign-off setup, func slow, ns               +0.294       +0.082       +0.005
sign-off hold, worst mode and corner, ns    +0.014       +0.023       +0.027
placed cells (no fill or decap)             32,588       33,178       33,162
cell area, um2                              790,879      792,641      792,426
decap cells                                 0            0            70,234
decap capacitance, nF                       0            0            2.42
==========================================  ===========  ===========  ===========

The sign-off figures of route-03b are signoff-04's. Those of the route-04
change come from ``--only slack,electrical`` on this run's rebuild, which
gave signoff-05's figures again. Sign-off's layout and timing checks were
run on route-06's final layout (``--only
routing,antenna,placement,grid,macros`` and ``--only slack,electrical``)::

  PASS  placement    3 of 3 items passed, 27 s
  PASS  antenna      1 of 1 items passed, 47 s
  PASS  grid         7 of 7 items passed, 88 s
  PASS  macros       11 of 11 items passed, 91 s
  PASS  routing      6 of 6 items passed, 460 s
  PASS  electrical   28 of 28 items passed, 833 s
  PASS  slack        57 of 57 items passed, 834 s
  setup/func/slow_1p08V_125C: 0.00507 ns (at least 0), u_wbuf_adas.bist_expect_pipe[2]$_DFF_P_/Q to u_wbuf_adas.bist_fail[0]$_DFF_PN0_/D
  hold/shift/fast_1p32V_m40C: 0.02706 ns (at least 0), u_regs.u_core.status_set[19]$_DFF_P_/Q to u_regs.u_apb.status_copy[19]$_DFF_PN0_/D

Setup at sign-off fell from +0.082 to +0.005 ns, on a BIST compare like
signoff-05's limiter but in the ADAS write buffer. The ECO's timing reads
this path at +0.447 ns against +0.584 ns in the layout without decaps. Most
of the difference lies on two long nets, 308 um of Metal5 driven by an
``sg13g2_a221oi_1`` and 415 um driven by an ``sg13g2_and3_2``. The first net
loads its driver with 0.073 pF against 0.060 pF. Its route is the same in both
layouts, and removing every decap before extraction leaves its load at
0.073 pF and the path's slack within 2 ps, so the decaps add no capacitance
of their own. The rise comes from wires beside the net that the router laid
differently once the decaps were in the rows. Over the whole design the
ECO's timing is no worse with the decaps (17 ends under 0.5 ns of setup
slack against 25, 147 under 0.7 ns against 167). The loss is taken as the
router's variation on a path that has no margin for it, and the BIST compare
stays the path that limits setup.

The project's floorplan check passed on route-06's final layout (51.4%
utilization without the decaps).

The kit's DRC deck (every table but density) ran on four windows of 150 by
150 um cut from the final GDS, each holding decaps beside cells and wires.
They lie in the west band, in the CPU channel under the write row's pins, in
the east band and below the field, and hold 50 to 1,010 decaps each. Every
marker lies in a cell that the cut crossed or within 1 um of the window's
edge. None lies in a whole cell or in the wiring inside a window, and no
M1.b marker was found in any window.

Not checked
-----------

Sign-off was not run whole on this layout. Its function checks, power and
static IR, DRC, LVS and the record were not run, and the record's figures
have moved (setup +0.005 against +0.294 ns). Setup passes by 5 ps, so any
further change to the routing may fail it until the BIST compare gains
margin. Static IR was not measured. Decaps change it by their leakage
alone, and the narrower via stacks raised it from 0.56% to 0.72% in
signoff-05. DRC covered four windows, not the die. The credit update's hold
padding, the hold misses after the ECO in other draws, and the 3 tracks that
remain are open. Only the default draw is the flow's layout, and only it went
through sign-off's layout checks.
