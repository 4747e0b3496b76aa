route-08: both levels laid out afresh from the mended RTL
=========================================================

Release 1.5's RTL (run rtl-defects-01) was laid out at both levels with
``make layout`` and ``make eco`` (and their ``-b`` forms) at 4 threads, in
three draws of the level ``aisne_dmc`` and one of derivative B. Each was
judged on its ECO's timing of every mode and corner and on the floorplan
check of the final layout, and the kept ones on the sign-off's bench, size,
placement, power, slack, routing and constraint checks.

Release 1.3's RTL, laid out again
---------------------------------

As a reference, the RTL of release 1.3 (rtl/ of commit 5f06e07) went through
the same flow first. Derivative B gave its release 1.4 layout again, 780,506
um2 of cells. The level ``aisne_dmc``, laid out afresh rather than as the
base of run base-01 with two revisions on it, gave 775,903 um2, 3,103 um2
over the goal of 772,800, and 22.09 mW at full traffic, so a new draw of the
old RTL would have missed the area goal that release 1.3 met by 1,411 um2.

Draw 1: the spare distance
--------------------------

The mended RTL with the flop buffer's kept beats gave 736,278 um2 of cells
and +0.647 ns of setup in func at the slow corner, but the floorplan check
failed on one register::

  FAIL  spare distance  350.1 um from u_rbuf_cpu.b_capture_lo\[0\]$_DFF_P_ to cluster cpu0,
                        the farthest register from its nearest cluster (limit 350 um)

The register is a capture register of the CPU read pair's west macro, at the
CPU channel's south-west corner (322.8, 1226.6 um). The channel's first
cluster stands 315 um from the channel's end by the rule of the
specification (section Spare cells), and the west band's northern cluster,
at 0.875 of the band's height, was 351.8 um away. A sweep of that cluster's
place over the draw's registers read 341.7 um for the capture register and
341.1 um for the CPU port's northern registers with the cluster 12 um further
south, and more for one or the other at any other place, so it moved to
0.8675 of the height (commit dddd1dd).

Draw 2: setup below the floor
-----------------------------

The floorplan check passed (339.5 um), but setup in func at the slow corner
read +0.257 ns, under the release's floor of +0.50 ns, on five paths of the
BIST controller::

  u_bist.address[2] -> u_bist.state[1]   slack 0.257
   0.158 pF  2.019 ns  1.782 ns  _15091_/Y (sg13g2_nor2b_1)
   0.092 pF  0.318 ns  0.887 ns  _15104_/X (sg13g2_or2_2)

``_15091_`` at x 935 um drives ``_15104_``, which placement left at x 323 um
beside its other input, and the path returns to x 909 um: 612 um each way.
The repair before routing had sized ``_15091_`` down from ``nor2b_2`` on
the global route's estimate. The ECO stage now gives every driver with an
output slew above 1 ns on a path under ``SETUP_SLACK_MARGIN`` the next drive
strength of its family (commit dddd1dd)::

  [INFO FLW-0961] _15091_ sg13g2_nor2b_1 drives a slew of 2.019 ns on a path of 0.257 ns, now sg13g2_nor2b_2
  [INFO FLW-0961] _11809_ sg13g2_nor2_1 drives a slew of 1.739 ns on a path of 0.485 ns, now sg13g2_nor2_2
  [WARNING FLW-0960] _11818_/Y (sg13g2_nand3_1) on a path of 0.485 ns has no larger cell

After the ECO setup read +0.736 ns, and the sign-off's slack check +0.734 ns.
This draw is kept. Its global route ends with 7 gcell edges 1 track over
their adjusted capacity, each with free tracks, and the detailed route is
clean.

Derivative B
------------

Derivative B's first draw met every target: 739,415 um2 of cells, +0.695 ns
of setup in func at the slow corner, +0.010 ns of hold at worst, 1 gcell
edge over at global route, and a spare distance of 328.1 um. The ECO's new
setup step found no path under the floor and changed nothing.

Before and after
----------------

=================================  ==============  ==============  ==============  ==============
figure                             1.3 RTL, level  draw 1          draw 2 and ECO  derivative B
=================================  ==============  ==============  ==============  ==============
cell area                          775,903 um2     736,278 um2     739,582 um2     739,415 um2
setup, func at slow                +0.716 ns       +0.647 ns       +0.734 ns       +0.691 ns
hold, worst                        +0.007 ns       +0.013 ns       +0.022 ns       +0.010 ns
power at full traffic              22.09 mW        not measured    21.66 mW        22.13 mW
spare distance                     not measured    350.1 um        339.5 um        328.1 um
=================================  ==============  ==============  ==============  ==============

The figures of draw 2 and derivative B are the sign-off's from the record
run of commit 66de776; the others are the flow's own reports. The cell area
of both levels falls by about 36,000 to 41,000 um2 against the old RTL, the
448 read flip-flops of the flop buffer (about 28,400 um2) and the clock tree,
hold and repair cells that they needed. Not measured: draw 1's power, and
the old RTL's spare distance.
