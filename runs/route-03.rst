route-03: placement regions and the column gaps
===============================================

Global routing of route-02 ended 1,247 tracks over its adjusted capacity,
almost all of it in the two column gaps of the macro field (20 um each).
Detailed routing was clean, but the gaps carried far more north-south wire
than the floorplan meant them to.

Cause
-----

The router's congestion report of route-02 put 1,660 of the tracks over in
the first gap (x 932.8 to 952.8 um) and 286 in the second, over the whole
height of the field. The nets in those cells were the band mouths' buses
(``u_write_select.mouth_cpu``, ``u_read_fanout.fill_data_cpu``), the camera
and display capture registers and the write select's own registers. The
placement showed why: nothing held a unit to its region of the floorplan, so
the placer spread each bus's registers between the channels that feed them
and the DFI pins:

==========================  ================  ================
instances                   x, um             y, um
==========================  ================  ================
u_write_select.mouth_cpu    324 to 1,697      881 to 1,304
u_write_select.selected     411 to 2,102      801 to 1,240
u_read_fanout.fill_data_cpu 787 to 1,692      809 to 896
u_flop_buffer               149 to 1,802      15 to 1,195
u_port_saf                  10 to 1,510       15 to 1,270
u_arbiter                   86 to 1,600       166 to 1,610
==========================  ================  ================

The CPU band's mouth and fill registers sat in the ADAS band, and the
safety buffers west of the field, so their buses ran north and south through
the gaps.

Fix
---

``flow/regions.tcl`` gives each unit a placement region from the
specification's floorplan (section Placement regions), found from the
macros as placed: the ports in the west band in the order of their pins, the
mouth registers at each channel's east end, the register bank and BIST in
the north band, and the arbiter, sequencer, select, fanout and safety
buffers east of the field above the keep-out. The placer closes a region to
every cell outside its group, so unnamed cells and the port buffers join
the group that they connect to most, the floorplan step puts on the port
buffers itself (``DONT_BUFFER_PORTS``), and ``flow/post_global_place.tcl``
removes the regions after global placement. The scan swap keeps a flop in its
group. A first version with a region of two boxes failed: the placer bounds
such a region by its outline, and port cells went into the channels.

With the units in place, the west band's 220 um held the ports at 80% before
scan, so it became 300 um, and the east band 380 um. The remaining overflow
then sat at the cells that straddle a gap's edge and beside the TopMetal1
straps, whose via stacks to the rails take the upright tracks of an 8 um
column. The gaps grew to 30 um and then to 32.2 um, so that the field spans
25 strap pitches and a strap runs along each edge of the field over the
halo, where no rail lies under it. The Metal2 and Metal4 cuts are lifted in
a routing cell on each side of every gap as well as in the gap. The ADAS
channel, which also carries the safety port's crossing, became 220 um and
the other two 160 um, and the last overflow left the ADAS channel's west
mouth once the port buffers joined their port's region.

Global routes on the way, each after the clock tree and the repairs, tracks
over the adjusted capacity at the end of ``5_1_grt``:

===========================================================  ========
change                                                       overflow
===========================================================  ========
route-02                                                     1,247
regions, west band 320 um, gaps 20 um                        821
west band 300 um, gaps 30 um                                 15
lighter Metal3 cut in the channels (not kept)                45
channels 180 um                                              15
port buffers in a 20 um strip of free rows (not kept)        78
one region a port, 10 um strips (layout route-03a)           28
straps along the field's edges, gaps 32.2 um                 16
placer's routability target 0.9 (not kept)                   37
ADAS channel 220 um, others 160 um                           16
port buffers in their port's region (layout route-03b)       10
===========================================================  ========

Differences of 10 to 30 tracks between these runs are the router's noise
around a small figure; the rows marked not kept were reverted for that
reason or because they made things worse.

ECO margins
-----------

The first sign-off of route-03b failed hold in shift and capture at the
fast corner by 11 ps on three ends fed from ``apb_pwdata``::

  fail hold/capture/fast_1p32V_m40C: -0.011211 ns (at least 0), apb_pwdata[15] to u_regs.u_apb.refresh_interval[15]$_DFF_PN0_/D; 3 of 19179 endpoints miss

The ECO's own timing had given that end +0.036 ns. An input's budget counts
from its group's mean clock arrival, which follows the wires, while the
register bus tree, behind two delay cells on its scan clock, does not, and
sign-off's fast corner takes the minimum RC. The ECO now pads ends fed from
a port under 60 ps and other ends under 50 ps (a macro input end had read
28 ps short as well), which took nine delay cells.

Result
------

Both layouts were routed, given the ECO and run through sign-off's layout,
logic and timing checks (``--only``, without the function checks, DRC and the
record):

======================================  ===========  ===========  ===========
figure                                  route-02     route-03a    route-03b
======================================  ===========  ===========  ===========
global-route overflow, tracks           1,247        28           10
detailed-route violations               0            0            0
setup, func slow (sign-off), ns         +0.173       +0.053       +0.294
hold, worst (sign-off), ns              +0.025       +0.017       +0.014
clock skew (sign-off), ns               0.32         0.32         0.28
cell area after the ECO, um2            803,494      795,721      790,879
utilization, over the core area         51.6%        51.5%        51.4%
placed cells                            33,302       33,457       32,588
======================================  ===========  ===========  ===========

Route-03b's worst setup is now a macro read (u_rbuf_disp B_DOUT[2] into its
capture register), and its worst hold the apb_pwdata ends at the fast corner
in the test modes (+0.014 ns). A run with ``--record`` on it wrote
runs/signoff.csv. Its whole sign-off, with DRC and the function checks, is
the run that follows it (runs/signoff-03.rst). A clean clone built the same layout: its final DEF
equals route-03b's line for line.

The ten tracks left over the adjusted capacity of route-03b lie at the ADAS
channel's east mouth, where the read fanout's broadcast and the write
select's buses turn north and south beside the field (x 2,189 to 2,318 um,
y 900 to 936 um), and two in the CPU channel beside the write row's pins.
Every one has free tracks, one over the cut that the layer adjustments keep
back, and detailed routing ended with no violation. The item stays in
signoff/pending with this figure.
