ties-01: tie cells shared by place
==================================

Release 1.0 placed 3,860 tie cells (28,014 um2, 3.5% of the standard-cell
area), about one for each constant pin. This run shares them by the rule of
the specification (section Floorplan, tie cells): at most 8 pins of one level
and one placement group for each tie, within 40 um of it on the placed
layout. It ran on a build of its own from commit 247d50a at 4 threads:
``make ci-place``, ``make global-route``, ``make layout`` and ``make eco``,
then ``signoff run signoff/aisne_dmc.toml -D layout=.../eco --only
placement,structure,electrical,routing,antenna`` on the ECO layout.

Cause
-----

Synthesis ends with 26 tie cells: 24 for constant outputs of the top, one
``sg13g2_tiehi`` on 8,685 pins (7,787 ``RESET_B`` pins of the flip-flops
without a reset, 894 macro pins and 4 data inputs) and one ``sg13g2_tielo``
on 1,802 pins (1,797 macro pins and 5 data inputs). The floorplan step of the
flow then gives every constant pin a tie of its own, 10,511 in all, and the
placement repair merges ties that stand close into nets of up to 8 pins
(6,643 removed). It merges no tie of a macro pin, so the 15 macros kept 2,691
ties with one pin each (197 on each 256x32 macro and 109 on each 256x16). The
other 1,169 ties drove the reset pins, the data inputs and the 8 constant
outputs, a pin up to 196.5 um away. The Tools notes (section Tie cells) give
the tools' messages.

Fix
---

The floorplan's split stays, so that each tie enters global placement beside
its pin and global placement is that of release 1.0 up to the new stage,
rather than taking one net of 8,685 pins. ``flow/ties.tcl`` runs after the
scan chains are stitched, with the cells where global placement put them,
before the placement repair. It takes every tie but those of ports, groups
the constant pins by level and by the placement group that each cell had in
global placement, and from the westmost free pin adds the nearest free pins
while the tie, in the row nearest their centre, stays within 30 um of all of
them, up to 8. The first pin's tie drives the
group and the others are removed. A cell that global placement left over a
macro keeps its own tie, since detailed placement moves it far. Each shared
tie and its net are marked dont_touch, since the placement repair otherwise
gave every macro pin a tie of its own again (2,426 more in a trial).
``flow/ties_placed.tcl`` runs after detailed placement: a pin that it left
beyond 40 um gets a tie of its own at the pin, which the legaliser then
places, and this repeats until none is left (two rounds here)::

  [INFO FLW-0991] 10485 constant pins in 1494 clusters (pins:clusters 1:35 2:35 3:59 4:54 5:69 6:94 7:106 8:1042), farthest pin 30.0 um from its tie
  [INFO FLW-0992] 10503 tie cells before, 1512 after
  [INFO FLW-0993] 100 ties added and 1 moved beside pins that detailed placement left beyond 40.0 um
  [INFO FLW-0994] 1612 tie cells (pins:ties 1:156 2:41 3:54 4:56 5:73 6:101 7:140 8:991), farthest pin 40.0 um from its tie

The 10,503 ties of the stage are the floorplan's 10,511 less the 16 on the
scan outputs and with the 8 of the lockup latches. Ten pins whose cells stood
over a macro kept their ties, and so did the 8 constant outputs.

Before and after
----------------

Release 1.0's figures are those of its build. Placement timing is the flow's
report with ideal clocks, whose worst paths run from ``scan_en`` to reset
pins. Overflow is in tracks over the adjusted capacity at the end of global
routing, for the default draw and the placement draws 2 and 3
(``GLOBAL_PLACEMENT_ARGS=-random_seed N``, release 1.0's from run route-07).
Setup and hold are the flow's timing after the ECO.

=============================================  ==================  ==================
figure                                         release 1.0         ties-01
=============================================  ==================  ==================
tie cells at synthesis / after the floorplan   26 / 10,511         26 / 10,511
tie cells placed (area, um2)                   3,860 (28,014)      1,612 (11,699)
ties on macro pins (pins)                      2,691 (2,691)       487 (2,691)
ties with 8 pins                               902                 991
farthest pin from its tie, placed              196.5 um            40.0 um
ties with a pin beyond 40 um, placed / final   268 / 274           0 / 4
tie net wire, final (longest net)              104.0 mm (195 um)   99.5 mm (114 um)
WNS / TNS at placement, ns                     -1.673 / -17.297    -1.635 / -16.688
worst register path at placement, ns           -0.080              -0.051
design area at placement, um2 (with macros)    2,070,598           2,053,557
overflow, tracks (draws 1 / 2 / 3)             2 / 12 / 9          11 / 15 / 6
setup func slow / worst hold after ECO, ns     +0.321 / +0.015     +0.343 / +0.006
sign-off ``cell_area_um2``                     801,518             778,597
sign-off ``placed_cells``                      33,382              30,639
=============================================  ==================  ==================

The placed netlist is equivalent to the RTL (``make ci-place``), the floorplan
check passes and detailed routing ends clean. The sign-off run passed all five
checks (structure 7 items, placement 3, antenna 1, routing 6, electrical 28,
with the fanout, slew and capacitance limits on every net)::

  PASS  structure    7 of 7 items passed, 12 s
  PASS  placement    3 of 3 items passed, 20 s
  PASS  antenna      1 of 1 items passed, 50 s
  PASS  routing      6 of 6 items passed, 748 s
  PASS  electrical   28 of 28 items passed, 1108 s
  figures: die_area_um2=4.2113e+06 core_area_um2=4.1189e+06 cell_area_um2=7.786e+05 wire_length_um=3.9702e+06

Of the 22,921 um2 less cell area, the ties take 16,315 um2 (2,248 cells). The
rest is 302 fewer buffers (3,123 um2) and 184 fewer delay cells (2,910 um2)
from the repairs and the ECO of this layout, which follow where placement put
the cells rather than the rule.

The overflow is at the two places where release 1.0 had its 2 tracks, the ADAS
channel's west end (x 302.4 um, y 900 to 914 um) and beside the ADAS write
row's southeast corner (x 2196 to 2232 um, y 907 to 929 um), on edges with
free tracks. In the default draw no tie net crosses an overflowing edge, and
the tie nets take less wire than before, so the 9 more tracks of the default
draw come from where placement put the other cells. They lie within the spread
that release 1.0's flow showed over its draws.

Not checked
-----------

DRC, LVS, sign-off timing, power and IR drop were not run on this layout, nor
the own checks. Four ties of the final layout have a pin beyond 40 um (47.6 um
at most), moved there by the clock tree's and the ECO's legalisation after
placement. The overflow was not traced net by net beyond the tie nets. The
coupling noise on the longer tie nets into macro pins was not analysed, and
no check of the project reads it.
