route-05: wiring corridors along the field's edges and shared macro ties
=========================================================================

Global routing of the route-04 change (commit eafc85a, which holds it on top
of 27fd21a, outside the flow) ended 3 tracks over
the adjusted capacity, and 1 to 5 over four placement draws. This run finds
why the east band is full beside the ADAS write row and why the write rows'
pin rows run over, and judges a fix at global route over the same four
draws. It ran on a build of its own from eafc85a, with the flow at 4
threads. The baseline was rebuilt there from the floorplan and gave the same
global route as route-04, edge for edge.

The change is not in the flow. It clears the strip beside the ADAS write
row, but it took setup after the ECO from +0.376 to +0.070 ns and left hold
misses in one of two draws taken through the ECO (see Not checked), so it
needs more work before a layout with it goes to sign-off.

Cause
-----

The last incremental route of ``5_1_grt`` in the default draw reported::

  violation type: Vertical congestion
      srcs: net:_06822_ net:net13249 net:net13255 ... net:u_write_select.mouth_adas\[25\] net:u_write_select.mouth_adas\[36\] ...
      comment: capacity:17 usage:18 congestion:1
      bbox = (2203.2000, 907.2000) - (2210.4000, 914.4000) on Layer -

The route guides give the use of every upright gcell edge. Beside the ADAS
write row (y 900 to 1060 um) the 20 columns of the east band's western 150
um (x 2203 to 2347 um) carry 7,306 crossings, close to all that their Metal2
and Metal4 tracks allow, and 135 of their edges are at 17 of 17. The 32
columns east of x 2350 um carry 3,933, about a third of theirs, and none of
their edges is full. Of the 152 nets that cross y 921.6 um in the nine
columns next to the field, 147 have every pin west of x 2300 um, so no
column further east lies on their way. Most crossings in the 20 columns come
from these nets:

======================================  =========  ==========================================
nets                                    crossings  cells that hold them to the field's edge
======================================  =========  ==========================================
write select mouths (185 nets)          2,541      72 a22oi gates that merge ``mouth_adas`` and
                                                   ``mouth_cpu``, at x 2187 to 2220 um and
                                                   y 843 to 1206 um
numbered nets (224), most of them the   2,702      buffers of ``beat_data`` at x 2205 to
read fanout's broadcast                            2261 um that drive the fill gates of the
                                                   CPU, ADAS and display mouths
safety buffer (176 nets)                826
clock (56 nets)                         535
arbiter's address mirror (86 nets)      455        ``mirror_addr`` registers at x 2210 to
                                                   2256 um and y 896 to 1331 um
======================================  =========  ==========================================

Each of these cells has most of its pins in the channel mouths, so global
placement puts it against the west edge of the ``east_band`` region. The
merge gates, which route-04 sent to the east band, stand halfway between the
ADAS and CPU mouths, that is beside the ADAS write row, and the mirror
registers stand along the way from the ADAS and camera channels to the
arbiter in the north. The write rows span the whole field, so every wire
between the ADAS channel and the CPU band passes beside the ADAS write row
in the east band. Beside a read row the free slot (x 1780 to 2200 um) offers
a second way. The west band shows the same on a smaller scale: beside the
CPU and ADAS write rows its eastern 50 um uses 13 to 17 of 17 upright
tracks, with the ports' write data on its way down into the channels.

The pin rows run over where several nets enter one gcell of a macro's pin
row, whose upright edges have 3 to 6 tracks. The resizer gives every tied
macro pin a tie cell of its own: 197 for each 256x32 macro and 109 for each
256x16, 2,691 of the 3,835 tie cells after global routing. A bit column of 17.7 um has
six tied pins, ``A_BM`` and ``A_BIST_BM`` high and ``B_DIN``,
``B_BIST_DIN``, ``B_BIST_BM`` and ``B_BM`` low, and each of their nets takes
a track of its own into the pin row, beside the data pins and any clock or
hold buffer there. Tie cells merged at the floorplan do not last: the
resizer gives each pin its own cell again, and the repair after the clock
tree splits every tie net that reaches more than one macro pin.

Fix
---

``flow/regions.tcl``. Two hard placement blockages keep the field's edges
free of cells: the east band's western 150 um, from the camera write row's
halo (y 410.8 um) up to the CPU write row's halo (y 1352.0 um), and the west
band's eastern 30 um, from the core's south edge to the north band. The
merge gates and the mirror registers move to the east side of the corridor
(median x 2355 um), so the upright runs of their nets can take any column
between, and the field's edge keeps its tracks for the broadcast, whose ends
all lie in the mouths. The blockages are hard, because a soft one held in
global placement only: legalization put the merge gates back into it. The
camera channel's height is left open. With the corridor over the whole
height of the band, the camera channel's exit ran over by one track in three
of sixteen draws, against one of twelve with it open.

``flow/macro_ties.tcl``, run after the resizer (``POST_RESIZE_TCL``). Tied
pins of one macro on one level share a tie cell, up to four pins within 9
um, and the shared nets are dont_touch, so that the later repairs keep them
whole. 1,743 tie cells go, and 2,088 remain after global routing.

The specification's section on placement regions describes both.

Runs
----

Every run starts from the floorplan. The placement seed
(``GLOBAL_PLACEMENT_ARGS=-random_seed N``) is varied only to measure the
noise; it is not part of the fix. Tracks over the adjusted capacity at the
end of ``5_1_grt``:

=============================================================  =======  ===  ===  ===
change                                                         default  2    3    4
=============================================================  =======  ===  ===  ===
route-04 (eafc85a)                                             3        3    1    5
soft blockage of 60 um beside the ADAS write row (not kept)    1        2    0    1
soft blockage of 60 um over the band's height, region moved    1        1    2    4
east by as much (not kept)
shared ties alone (not kept)                                   2
shared ties, hard 60 um over the band's height (not kept)      0        1    1    1
shared ties, hard 100 um over the band's height (not kept)     1        1    0    1
shared ties, hard 150 um over the band's height (not kept)     1        0    1    0
shared ties, hard 150 um from y 405 to 1360 um (not kept)      0        0    0    1
the same and the west 30 um (not kept)                         1        1    0    0
shared ties, hard 150 um over the band's height, west 30 um    1        0    1    0
(not kept)
the change                                                     0        1    0    1
the change with a corridor of 100 um (not kept)                0        1    1    0
the change with the corridor ending at the CPU read row (not   1        0    1    0
kept)
the change with ties shared only within 2 um (not kept)        2        0    1    0
=============================================================  =======  ===  ===  ===

Where the edges over lie, and the margin beside the ADAS write row (upright
edges at 17 of 17 in x 2203 um and east, y 900 to 1060 um). WNS is the setup
slack of the flow's report at global route:

========  ========  ==================================================  =====  =======
draw      layout    edges over                                          at 17  WNS, ns
========  ========  ==================================================  =====  =======
default   route-04  x 2203.2 and 2217.6, y 907.2 (strip); x 309.6,      135    +0.457
                    y 1346.4 (CPU write row's pins)
default   change    none                                                49     +0.378
2         route-04  x 2203.2, y 907.2 (strip); x 1735.2, y 907.2,       121    +0.391
                    across, in the ADAS channel's top row; x 1893.6,
                    y 1346.4 (pins)
2         change    x 684.0, y 1339.2, across, in the CPU channel's     42     +0.144
                    top row
3         route-04  x 2217.6, y 907.2 (strip)                           147    +0.356
3         change    none                                                76     +0.578
4         route-04  x 2232.0 to 2246.4, y 921.6 and 936.0 (strip);      153    +0.333
                    x 2203.2, y 410.4 (camera write row's corner);
                    x 1094.4, y 1346.4 (pins)
4         change    x 1735.2, y 907.2, across, in the ADAS channel's    59     +0.548
                    top row
========  ========  ==================================================  =====  =======

The change differs from the run with the west 30 um and a corridor from y 405
to 1360 um only in the corridor's ends (y 410.8 and 1352.0 um). No upright
edge beside the field's east edge ran over in the change's draws, nor in any
of the 24 draws with shared ties and a corridor of 100 um or more. Pin rows
ran over in three of those 24 draws, by one track each (a shared tie and a
clock net in two, and the lone tie of ``B_DLY`` under a strap, where the
edge has no track), and in none of the change's. The two edges left are
horizontal, one track over, in the top row of a channel under a write row's
pins. The ADAS channel's top rows run at a mean of 17 to 19 tracks of 19 to
23 across the field, in route-04's draws as in these, and its edge at
x 1735.2 um was also over in route-04's second draw. The CPU channel's top
row went from a mean of 16.0 to 16.3 tracks in route-04's draws to 17.0 to
17.5 in the change's.

After global route
------------------

The change's default draw was taken through detailed routing, the flow's final
report and the project's ECO and per-mode timing script, in the same build:

==============================================  ===========  ===========
figure                                          route-04     the change
==============================================  ===========  ===========
detailed-route violations                       0            0
detailed-route wire length, um                  4,124,765    4,155,140
vias                                            268,880      267,879
final report, setup / hold, ns (before ECO)     +0.380 /     +0.026 /
                                                -0.037       +0.035
ECO hold delay cells                            42           77
ECO wire length, um                             4,125,057    4,155,758
ECO routing violations                          0            0
after ECO, func slow setup, ns                  +0.376       +0.070
after ECO, worst hold of all modes, ns          +0.047       +0.030
after ECO, slew, capacitance, fanout failures   0            0
==============================================  ===========  ===========

The worst setup path after the ECO runs from ``u_regs.u_core.cfg_rate[0]``
to ``u_arbiter.credit[0][0]``. It had +1.07 ns in route-04's layout. Here
the flow's hold repair put three cells on its end, 0.84 ns at the slow
corner. With them the path has 0.51 ns of hold slack in func and 0.62 ns in
shift at the fast corner, of which the cells give 0.32 ns, so those modes
need none of them. The next path has +0.13 ns. The project's floorplan check
passed on the change's final layout. A rough run of the router's own grid
analysis (cut resistances from the technology LEF, a flat input activity,
its default sources) read the worst drop 3 mV higher on VDD and 6 mV on VSS
than on route-04's layout.

Not checked
-----------

Sign-off was not run on this layout, and no figure here stands for it. The
setup margin after the ECO fell from +0.376 to +0.070 ns on one path, and
sign-off's extraction and 5% OCV read setup lower than the ECO's own timing
(route-03: +0.294 against +0.359), so setup may fail at sign-off until that
path's hold padding is taken off. The third draw was also taken through the
ECO: setup was +0.071 ns on another path (``u_wbuf_adas.bist_fail[0]``),
and 14 ends missed hold by up to 62 ps in shift and capture at the fast
corner after the ECO, the worst at ``apb_prdata`` outputs. The default draw
with a corridor of 100 um left 11 ends up to 3 ps short of hold and two SRAM
outputs over their capacitance limit after the ECO. The ECO's margins were
not revisited. The east band now holds its cells in 324,000 um2 outside the
corridor, 64% against a placement density of 0.65. The static IR drop and
the cuts' current density must be measured by sign-off. The corridors' rows
get no fill cells, since fill placement keeps out of placement blockages, so
density rules (not configured in the sign-off) would see them empty.
KLayout's DRC, LVS, antennas in the GDS and the scan chain checks were not
run. The channels' top rows under the write rows' pins are untouched and
still run over by one track in some draws.
