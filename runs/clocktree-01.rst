clocktree-01: clock tree leaves sized to their load
===================================================

The clock tree was the largest power item of release 1.0, 11.07 mW of the
33.95 mW at full traffic. This run sets a slew limit on the clock paths before
the tree is built, so that the tree builder sizes its leaves and the levels
above them for their load. The layout was built from commit 3f8ac54 at 4
threads with ``make layout`` and ``make eco``, then judged by ``signoff run
signoff/aisne_dmc.toml -D layout=.../eco`` with ``--only power`` and with
``--only slack,clocks,electrical``, and by the own checks ``check-ir-shift``
and ``check-scan-enable`` on the ECO layout. A second build from the same
commit gave the same DEF.

Where the power went
--------------------

The tables come from ``scripts/clock_tree_report.py`` on each final DEF with
the sign-off's power of each instance at full traffic (``power/instances.tsv``
of the power check, slow corner). A leaf drives registers or macros. A branch
is gated when a clock gate stands between it and its clock mux. The levels
above the leaves count the clock muxes and the 105 clock gates, whose clock
inputs switch in every cycle.

=======================  ======  ===========  ============  =======  =======
release 1.0              cells   internal mW  switching mW  wire mm  fanout
=======================  ======  ===========  ============  =======  =======
leaves, not gated        621     2.641        3.248         61.2     6.70
levels above them        353     2.306        2.767         94.8     3.05
leaves, gated            708     0.036        0.035         120.4    6.74
inner cells, gated       226     0.013        0.017         63.0     3.67
=======================  ======  ===========  ============  =======  =======

The gated branches hold more than half of the leaves and wire, but their
clocks stop in most cycles and they drew 0.10 mW. Of the 10.96 mW in the
branches that are not gated, 4.95 mW was the internal power of their cells.
The internal power of a buffer follows its drive strength and hardly its load:
at the slow corner a cycle takes about 9 fJ in an ``sg13g2_buf_1``, 16 fJ in
an ``sg13g2_buf_2``, 29 fJ in an ``sg13g2_buf_4``, 57 fJ in an
``sg13g2_buf_8`` and 113 fJ in an ``sg13g2_buf_16``, from 10 to 200 fF of
load. The clock pins of the flip-flops draw the same internal power from 50 to
200 ps of clock slew, so slower edges cost the registers nothing.

Cause
-----

The tree builder sized every cell for a slew of 84 ps at the registers at the
slow corner, which it took from the library. A leaf of eight flip-flops with
about 100 um of wire is 35 fF, which an ``sg13g2_buf_4`` drives at 81 ps and
an ``sg13g2_buf_2`` at 126 ps. So 502 of the 621 leaves that are not gated were
``sg13g2_buf_4``, and the levels above them ``sg13g2_buf_8`` and
``sg13g2_buf_16``. At the typical corner, where sign-off allows 150 ps at a
clock pin, the tree reached 63 ps.

Fix
---

``flow/pre_cts.tcl`` sets ``set_max_transition 0.19 -clock_path`` on every
clock before the tree is built. That is about 0.12 ns at the typical corner.
The builder then aimed at 146 ps at the registers at the slow corner, and sized
395 leaves as ``sg13g2_buf_2`` with mostly eight flip-flops each. Leaves that
are not gated fell from 621 to 567, and the cells above them from 353 to 368
with 45 ``sg13g2_buf_16`` in place of 66.

=======================  ======  ===========  ============  =======  =======
clocktree-01             cells   internal mW  switching mW  wire mm  fanout
=======================  ======  ===========  ============  =======  =======
leaves, not gated        567     1.794        3.294         63.6     7.34
levels above them        368     1.978        2.355         83.0     2.82
leaves, gated            666     0.033        0.035         120.1    7.17
inner cells, gated       255     0.017        0.015         63.8     3.20
=======================  ======  ===========  ============  =======  =======

Buffers by level below the clock muxes, as ``sg13g2_buf_1/2/4/8/16``, with
their wire and power (``above``: between the clock ports and the muxes):

=====  ===================  =======  ====  ===================  =======  ====
level  release 1.0          wire mm  mW    clocktree-01         wire mm  mW
=====  ===================  =======  ====  ===================  =======  ====
above  6/0/1/2/2            1.6      0.06  4/1/1/3/0            1.6      0.04
1      0/0/0/4/1            3.2      0.11  0/0/0/1/4            3.6      0.14
2      0/0/0/0/5            3.6      0.16  0/0/0/1/4            3.7      0.15
3      0/0/0/0/6            5.4      0.21  0/0/0/1/5            5.3      0.20
4      0/0/4/14/6           9.5      0.36  4/5/2/4/6            5.2      0.29
5      1/3/16/45/16         17.1     0.36  2/5/6/39/7           23.8     0.45
6      1/5/6/80/13          40.7     0.52  12/11/14/105/11      38.1     0.42
7      5/11/20/303/18       86.9     0.78  4/9/144/188/11       89.8     0.78
8      7/19/91/93/13        45.2     1.58  8/40/105/113/6       51.8     1.47
9      28/31/199/149/3      60.3     3.08  14/237/148/186/5     76.0     3.33
10     6/9/375/163/3        63.9     3.56  3/177/44/44/1        30.2     2.08
11     3/3/8/0/0            0.8      0.09
=====  ===================  =======  ====  ===================  =======  ====

Leaves that are not gated, by the registers they drive::

  release 1.0   1:11 2:10 3:10 4:35 5:35 6:96 7:181 8:243
  clocktree-01  1:5 2:6 3:5 4:15 5:24 6:31 7:83 8:398

The sign-off checks on the ECO layout::

  PASS  power        4 of 4 items passed, 151 s
  figures: power_mw=32.16
  PASS  electrical   28 of 28 items passed, 868 s
  PASS  slack        57 of 57 items passed, 869 s
  PASS  clocks       36 of 36 items passed, 1028 s
  figures: period_ns=7.1428 setup_slack_ns=0.34873 hold_slack_ns=0.009628

Before and after
----------------

Release 1.0's figures are those of its sign-off (run release-1.0) and build.
The tree's own latency, skew and slew are the builder's report after the tree
on ``clk``, with placement parasitics. Setup is the sign-off's figure, which is
the least of setup and recovery in func at the slow corner.

=============================================  ========================  ========================
figure                                         release 1.0               clocktree-01
=============================================  ========================  ========================
clock class (``clock_power_mw``)               11.07 mW                  9.53 mW
total at full traffic (``power_mw``)           33.95 mW                  32.16 mW
sequential, combinational class                19.70, 1.64 mW            19.49, 1.60 mW
shift load (own check ``check-ir-shift``)      40.13 mW                  39.58 mW
shift shares of groups 0 to 3                  24.0/18.9/14.5/25.9%      23.9/18.8/14.6/25.8%
static IR drop in shift                        1.02%                     1.03%
cells of the trees, with muxes and gates       1,908                     1,856
tree latency on ``clk`` (builder, slow)        1.92-2.18 ns              1.91-2.17 ns
tree skew, largest slew at a register          262 ps, 100 ps            262 ps, 148 ps
mean arrival of ``clk``, slow corner           2.120 ns                  2.107 ns
``clock_latency_ns``                           2.148 ns                  2.193 ns
``clock_skew_ns``, ``port_skew_ns``            0.306, 0.191 ns           0.314, 0.182 ns
port skew on ``clk``, func, slow corner        0.075 ns                  0.182 ns
slew at a clock pin, typical (limit 150 ps)    63 ps                     93 ps
setup path, func, slow corner                  +0.319 ns                 +0.603 ns
recovery, func, slow corner                    +0.375 ns                 +0.349 ns
``setup_slack_ns``, ``hold_slack_ns``          +0.319, +0.014 ns         +0.349, +0.010 ns
hold cells (``hold*`` in the final netlist)    2,216                     1,724
sign-off-equivalent cell area (6_report)       801,518 um2               791,058 um2
standard cells, final                          33,382                    32,681
overflow at global route                       2 tracks                  7 tracks
=============================================  ========================  ========================

The setup path from ``adas_rdata_ready`` gained 0.28 ns in the timing repair
of its data path, which made its register an ``sg13g2_sdfrbpq_2``, although
its clock comes 54 ps earlier. The recovery path from the core reset
synchronizer to ``u_wbuf_cam.b_read`` lost 26 ps. It runs through the string
of repair buffers that the planned reset tree of release 1.1 replaces. The
largest port skew on ``clk`` is 0.182 ns against a bound of 0.5 ns, at
``u_port_adas.g_read.occupancy[1]``. ``check-scan-enable`` passed, and the
rise of ``scan_en`` after the capture edge now needs 0.832 ns at the fast
corner and 1.672 ns at the slow corner, against 4 ns.

Trials
------

Each trial took the placement of this commit through the tree and global
routing, with the tree's clock power estimated by OpenSTA at the slow corner
with placement parasitics and the workload's activity of release 1.0. That
read 11.42 mW for release 1.0's tree and 9.95 mW for this run's, which the
sign-off read as 11.07 and 9.53 mW on the routed layouts. Trials 1 to 6 were
dropped.

==  ============================================  ========  ======  =======  ==================
#   setting                                       clock mW  cells   setup    hold cells
                                                                    at GRT   (tree, GRT stage)
==  ============================================  ========  ======  =======  ==================
0   release 1.0                                   11.42     1,908   +0.383   1,431 + 785
1   ``sg13g2_buf_2`` for every leaf               9.60      2,892   +0.564   1,317 + 366
2   slew aim 125 ps at the registers              9.91      2,029   +0.441   1,447 + 664
3   slew aim 160 ps at the registers              9.25      1,891   +0.229   1,658 + 908
4   slew aim 145 ps at the registers              9.26      1,792   +0.451   1,466 + 923
5   clock slew limit 0.125 ns                     11.60     1,922   +0.434   1,370 + 474
6   clock slew limit 0.188 ns                     9.56      1,945   +0.661   1,152 + 511
7   clock slew limit 0.19 ns (this run)           9.95      1,856   +0.405   1,304 + 420
==  ============================================  ========  ======  =======  ==================

Trial 1 sized the leaves to a cell and not to their load. It kept the 84 ps
aim, so a leaf took 4.6 flip-flops on average, and the tree grew by 984
cells. Trials 2 to 4 set the aim at the registers alone, by an option of the
tree builder. Trial 3 took 2,566 hold cells and lost 0.15 ns of setup at
global routing. Trial 4 was routed with its ECO. Its tree drew 8.88 mW by the
same estimate on the extracted layout, but setup in func at the slow corner
ended at +0.277 ns, below the +0.29 ns that release 1.1 must hold. A slew
limit of 0.125 ns (trial 5) moved the aim to 96 ps only, which left the
leaves ``sg13g2_buf_4`` and ``sg13g2_buf_8``. With 0.188 ns (trial 6) the
builder used inverters in the trunks and in the gated branches, with a latency
of 1.55 to 1.81 ns, while 0.19 ns gave a tree of buffers alone again, with the
latency and skew of release 1.0's tree. Trial 6 was not routed, since the kind
of its tree turned on a change of the limit by 1%. Trial 7 is the routed
layout above, 9.53 mW at sign-off. Inverters named in the cell list with the
0.19 ns limit gave 9.98 mW, inverters with a 125 ps aim 10.18 mW, and
``sg13g2_buf_2`` leaves with a 125 ps aim 9.75 mW with 3,212 cells.

With the datapath gating
------------------------

The same commit was applied to the main line's 2a79416, which holds the
datapath clock gating of run gating-01, and both that commit and the pair
were built with ``make layout`` and ``make eco`` and judged by the sign-off's
power check and ``check-ir-shift``. With the gating fewer leaves switch in
every cycle, and the limit takes about 1.1 mW off those that remain. Setup is the
flow's timing after the ECO, func at the slow corner. The main line's 3982a83,
with the reset trees and shared ties, stopped in both builds at the
placement repair (FLW-0971, the APB reset net passes an inverter), so the
limit was not tried with them.

=============================================  ==================  ==================
figure                                         2a79416             2a79416 with 0.19
=============================================  ==================  ==================
``power_mw``, ``clock_power_mw``               23.22, 8.07 mW      22.01, 6.93 mW
leaves not gated (``sg13g2_buf_2``, ``_4``)    371 (93, 204)       353 (251, 28)
shift load, largest group share                39.26 mW, 24.5%     38.66 mW, 24.2%
setup, worst hold after the ECO                +0.483, +0.015 ns   +0.403, +0.010 ns
cell area (6_report), standard cells           793,444 um2,        786,551 um2,
                                               32,453              32,271
=============================================  ==================  ==================

Not checked
-----------

DRC, LVS, antennas, the gate-level and scan simulations, the equivalence of
the final netlist, the static IR drop at full traffic and the rest of the
sign-off were not run on this layout. The router's own check of the detailed
route was clean. The global routing ends 7 tracks over its adjusted capacity,
against 2 in release 1.0, and the overflow was not traced. The limit was
tried with the datapath gating for power, the shift load and the flow's
timing only, and not with the tie sharing or the reset trees. The trials'
power is an estimate, and only trial 7 was judged by the sign-off.
