repair-01: hold margin, SRAM clocks and placement repair
========================================================

This run traces the buffers, inverters and delay cells that the flow adds
after synthesis, and changes the hold fixing, which caused most of what could
go. It starts from release 1.0's build (commit 3645a21, route-07's layout),
which a rebuild here gave again bit for bit. Every layout ran at 4 threads.
Draws 2 and 3 (``GLOBAL_PLACEMENT_ARGS=-random_seed N``) were run to measure
the noise, which is large on this block: the same flow ends global routing
with 792,588 to 800,330 um2 of cells over the three draws. Cell areas below
are the flow's count from the netlists, which leaves out the 166 antenna cells
(985 um2) that sign-off's ``cell_area_um2`` counts.

Where the cells come from
-------------------------

Release 1.0's stages hold these classes (clock tree buffers apart):

=========================  ========  ==========  =========  ==========  =========  ==========
stage                      buffers   um2         inverters  um2         delay      um2
=========================  ========  ==========  =========  ==========  =========  ==========
synthesis                  939       6,815       903        4,924       0          0
global placement           4,225     32,509      3,333      21,277      0          0
placement (repair_design)  6,020     49,813      3,333      21,989      0          0
clock tree and its repair  5,782     45,349      3,110      19,728      854        12,919
global route and repair    6,682     52,545      3,110      19,726      1,337      21,187
ECO                        6,682     52,545      3,110      19,726      1,351      21,390
=========================  ========  ==========  =========  ==========  =========  ==========

Global placement is timing driven, and the repairs that it runs at two points
of its spreading stay in the netlist: 3,286 buffers and 2,453 inverters named
``rebuffer``. It repairs setup, on cell places that are still rough and before
any net is buffered, when the worst path reads -4.7 ns. Its worst paths are
``scan_en`` through the reset gates to the reset pins (-1.65 ns at its end)
and nets not yet buffered for fanout. 1,676 of its cells went on ``scan_en``,
whose tree then held 2,472 cells up to 21 levels deep for 8,978 loads.
Placement's ``repair_design`` then added 1,763 buffers for slew (89 nets),
fanout (19) and capacitance (61), and for nets into or over the macros. The
repair after the tree starts from 26 reset recovery ends at -1.95 ns, and once
any end fails it sizes every cell for slack and area: it took out 1,943
buffers, put in 904 and resized 3,053 cells. The 5,840 ``sg13g2_buf_1`` of the
final netlist are 2,447 such rebuffers, 1,249 fanout buffers, 1,071 hold
buffers, 422 output port buffers, 344 input port buffers and others.

By the loads behind them, the 7,073 repair cells of the final netlist
(rebuffers, fanout, slew and capacitance buffers, 54,485 um2) are 2,061
(14,379 um2) on ``scan_en``, 2,129 (17,736 um2) on 1,111 nets of 8 loads or
fewer that span 500 um or more, 1,309 (11,033 um2) on the other nets of over
64 loads (the core reset's 460 among them), 1,141 on nets of 9 to 64 loads and
433 on short nets of 8 loads or fewer. The long nets carry about one cell a
millimetre: flip-flops that feed a register or a macro row across the die, and
the scan chain's next flip-flop. Nets into the macros need it, since the SRAM
inputs allow 0.595 ns of slew.

The hold cells were 2,216 (25,600 um2) from the two repairs and 14 from the
ECO, with 169 input port buffers sized to delay cells (2,760 um2). By the ends
that they pad: 1,023 at flip-flop D pins (about 840 of them behind the client
and DFI input ports, whose minimum input delay is 0 at the mean clock
arrival), about 800 at the SRAM inputs, and 336 inside buffer trees. On the
global routing estimate, without any hold repair, the flip-flop ends at the
fast corner fell short of 0, 50 and 100 ps of margin by 38, 90 and 155 ns in
all, and the macro inputs by 75, 97 and 122 ns at the slow corner.

Fixes
-----

The SRAMs are clocked from higher up their trees (``flow/post_cts.tcl``), as
the specification's section Hold describes. The log of the tree stage gives
each move, for example::

  u_rbuf_disp.u_sram_hi.u_macro clocked 3 levels higher: hold at slow and fast -0.572 and -0.246 now -0.119 and -0.057 ns, setup at its inputs 1.828 now 1.419 ns
  u_wbuf_cam.u_sram_mask.u_macro clocked 2 levels higher: hold at slow and fast -0.212 and -0.116 now 0.149 and 0.031 ns, setup at its inputs 1.040 now 0.755 ns

Without the bar on trunk nets, the leaves climbed 3 to 8 levels, and legs from
the trunks crossed the east band beside the ADAS write row: global routing
ended 13 to 18 tracks over there, against 2.

The hold margin of both repairs falls from 100 to 40 ps (``flow/config.mk``).
At the fast corner, route-07's extraction read 5% of the 397 ends that the
repair had padded to 100 ps more than 29 ps below their global routing
estimate, 1% more than 74 ps below, and the worst, three APB output ports, 157
ps below. 40 ps are the ECO's 10 ps and that 30 ps, and the ECO pads the few
ends beyond it. It padded 19 here::

  [INFO FLW-0952] 19 delay cells for hold

Before and after
----------------

The default draw, commit 6c3dbc4, after the ECO. Setup and hold are the ECO's
timing, which reads sign-off's extraction, and overflow is in tracks over the
adjusted capacity at the end of global routing.

===============================  ====================  ====================
figure                           release 1.0           repair-01
===============================  ====================  ====================
buffers, clock tree apart        6,682 / 52,545 um2    6,028 / 46,893 um2
of them ``sg13g2_buf_1``         5,787                 5,219
inverters                        3,110 / 19,726 um2    3,105 / 19,234 um2
delay cells                      1,351 / 21,390 um2    784 / 12,525 um2
hold cells of the repairs        2,216 / 25,600 um2    1,547 / 16,690 um2
repair cells, hold cells apart   7,073 / 54,485 um2    6,511 / 48,914 um2
input port buffers as delays     169 / 2,760 um2       110 / 1,720 um2
ECO delay cells                  14                    19
clock tree buffers               1,793 / 35,591 um2    1,793 / 35,591 um2
tie cells                        3,860 / 28,014 um2    3,860 / 28,014 um2
all cells (flow's count)         33,201 / 800,533 um2  31,975 / 785,535 um2
setup, func, slow                +0.321 ns             +0.388 ns
worst hold, every mode, fast     +0.015 ns             +0.010 ns
worst hold, slow                 +0.138 ns             +0.074 ns
overflow                         2                     2
===============================  ====================  ====================

Sign-off ran its placement, slack, clocks and electrical checks on this layout
(``--only placement,slack,clocks,electrical``, 14 min 42 s), and each passed::

  PASS  placement    3 of 3 items passed, 21 s
  PASS  electrical   28 of 28 items passed, 718 s
  PASS  slack        57 of 57 items passed, 718 s
  PASS  clocks       36 of 36 items passed, 880 s
  figures: die_area_um2=4.2113e+06 core_area_um2=4.1189e+06 cell_area_um2=7.8641e+05 period_ns=7.1428 setup_slack_ns=0.38387 hold_slack_ns=0.009478

It read ``cell_area_um2`` 786,412 (801,518 in release 1.0, 1.9% less),
``placed_cells`` 32,136 (33,382), setup in func at the slow corner +0.384 ns
(adas_rdata_ready to ``u_port_adas.g_read.avail[8]``), recovery there +0.579
ns (+0.375), and hold +0.013 ns in func and +0.009 ns in shift and capture at
the fast corner (+0.014). Its worst hold at the slow corner is +0.074 ns, at
``u_wbuf_cpu.u_sram_lo.u_macro/A_DIN[7]``.

Each change alone, on the default draw: the SRAM clocks with the 100 ps margin
gave 787,372 um2 (1,072 delay cells, 24 ECO cells, +0.398 ns, 1 track over),
and the 40 ps margin alone gave 795,349 um2 (1,222 delay cells, 19 ECO cells,
+0.275 ns, no overflow).

Over three draws, after the ECO:

============================  ============================  ============================
figure, draws 1 / 2 / 3       release 1.0 (route-07)        repair-01
============================  ============================  ============================
all cells after the ECO, um2  800,533 / n.m. / n.m.         785,535 / 784,204 / 792,924
at global routing, um2        800,330 / 792,588 / 798,263   785,258 / 783,472 / 792,909
setup, func, slow, ns         +0.321 / +0.399 / +0.409      +0.388 / +0.380 / +0.251
worst hold, ns                +0.015 / +0.007 / +0.033      +0.010 / +0.010 / +0.016
ECO delay cells               14 / 48 / 2                   19 / 50 / 1
overflow, tracks              2 / 12 / 9                    2 / 17 / 8
============================  ============================  ============================

The areas at global routing fall by 10,000 um2 on average, and the delay cells
from 1,319 to 1,411 to 645 to 853. The third draw's worst setup is the core
reset's recovery at ``u_port_cam.queue_read_ptr[1]``, through the reset's
buffer string. Its register paths meet setup by +0.363 ns.

Changes judged and not kept
---------------------------

Global placement without its repairs (``GPL_KEEP_OVERFLOW = 0``). The placer's
rebuffers and 1,000 of its inverters go, but placement's ``repair_design``
then puts 6,028 buffers, mostly larger, in 1,481 nets, and the repair after
the tree reworks them. At the end of global routing the three draws gave
785,209, 789,953 and 797,748 um2 (3,800 um2 more on average than with the
placer's repairs), 3, 5 and 13 tracks over (2, 17, 8) and setup of +0.436,
+0.240 and +0.418 ns (+0.474, +0.251, +0.157).

A planned ``scan_en`` tree, built after global placement from the cells'
places: the placer's 1,677 cells taken out, the 8,975 scan enable pins split
in halves by place down to groups of 8, 1,284 buffers in 4 levels sized to
their wires, and the reset gates on the port buffer. The repair after the tree
reworked it, since it sizes every cell once an end fails, and at the end of
global routing ``scan_en`` had 1,957 cells (13,494 um2), against 1,845 (12,692
um2) in the final netlist without it. The three draws gave 792,274, 813,332
and 787,038 um2 (8, 4 and 14 tracks over). The second draw's hold repair put
1,497 cells on flip-flop D pins, against 716, with its port input ends 0.59 ns
short after the tree. Setup at global routing was better, +0.453, +0.682 and
+0.701 ns, because ``scan_en`` reached its pins in about 2 ns. The script is
not committed.

Not checked
-----------

The areas of release 1.0's draws 2 and 3 after the ECO were not measured
(n.m.), only at global routing. The repair after the tree runs its all-cell
pass because the core reset misses recovery before the tree, on paths from
``scan_en``. Once the reset meets it there, that pass will no longer run and
the placer's rebuffers stay, so the cell count should then be taken again. No
own check ran on these layouts, and sign-off ran only the four checks above:
power, IR drop, routing, DRC and LVS were not run. The SRAMs' clock legs were
not looked at in the routed layout beyond global routing's congestion. The
margin of 40 ps rests on the spread measured on route-07's layout alone.