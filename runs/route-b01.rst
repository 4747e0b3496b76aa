route-b01: derivative B routed, closed for setup, hold and clock slew
=======================================================================

Six layouts of derivative B were routed and put through the timing ECO
stage (``make layout-b eco-b``, 4 threads), each after a change found on
the one before. The figures are those of the ECO stage's timing, with the
sign-off's extraction, and of the own check ``check-clock-slew`` on the
ECO's layout.

=======  =================================================  ========  =========  ===========  ========  ==========
layout   change                                             setup     hold       global       router    clock slew
                                                            func      worst      route        faults    at slow
                                                            slow                 overflow
=======  =================================================  ========  =========  ===========  ========  ==========
1        floorplan of run floorplan-b01, west band 340 um   -0.013    +0.013     171          0         not run
2        display buffer's region, enable channel region,    ECO       -0.414     5,545        0         not run
         west band 367 um; slew gap 0.15 ns on nets        stopped   (base)
         crossing any macro row, scan clocks in the pass
3        slew gap 0.15 ns on nets crossing the enable row   +0.134    +0.013     5,673        0         not run
         alone, scan clock port buffers of size 4
4        one region for both buffers of the camera channel  +0.541    +0.010     0            0         0.219 ns
5        slew gap 0.10 ns on nets crossing any macro row    +0.704    +0.010     320          0         0.346 ns
6        clock gates copied into the enable channel         +0.731    +0.012     1            0         0.166 ns
=======  =================================================  ========  =========  ===========  ========  ==========

Layout 1 missed setup at the display buffer's capture registers, which had
been placed in the enable channel (run floorplan-b01 gives the path and the
regions that followed). Layouts 2 and 3 ran global route 5,545 and 5,673
tracks over, mostly in the ADAS channel, because the display buffer's
region closed the camera and display channel to the camera write buffer's
logic. Run floorplan-b01 gives the fix, one region for both buffers.
Layout 2 also timed the scan clocks in the tree stage's slew pass and gave
every clock net that crosses a macro row 0.15 ns of margin. That pass
resized 222 drivers and split 124 nets, and the ECO stage stopped when the
legalization of a resized register left it on a locked neighbour:

::

   [WARNING DPL-0005] Overlap check failed (1).
    u_wbuf_cam.b_capture_hi\[12\]$_DFF_P_ (sg13g2_sdfrbpq_2) overlaps u_port_saf.g_read.g_cross.data_pipe\[0\]\[17\]$_DFF_P_ (sg13g2_sdfrbpq_1)
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The ECO stage now legalizes again with the cells within 20 um of each
changed cell free to move, and routes the nets of any that moved, where the
locked legalization leaves an overlap. Release 1.3's ECO never takes that
branch, and its layout keeps its checksum.

Layout 4 met setup and hold, but six clock pins read over the clock-path
limit of 0.19 ns at the slow corner, the worst 0.219 ns at
``clkbuf_leaf_5__00919_/A``. Each was on a net that crosses a macro row and
is routed round it, so extraction read more than the tree stage's estimate
from placement: ``clknet_0__00926_`` runs from its root buffer in the camera
channel at (1,360, 601) um to loads in the ADAS channel at (890, 1,092) um
and the east band. Layout 5 gave such nets 0.10 ns of margin. The pass split
40 nets, and two of its new buffers landed across the rows from their driver,
at 0.346 and 0.323 ns.

The crossing nets were the gated branches of the write buffers' intake and
capture gates, whose registers stand both in their band's channel and in
the enable channel. Layout 6 copies each of those nine gates before the
tree, with the same clock, enable and test enable, and places the copy
among the enable channel's registers (``flow/pre_cts.tcl``). No gated
branch then crosses a row, the worst clock pin reads 0.166 ns at the slow
corner, 0.124 ns at the typical one (the sign-off's limit there is 0.150 ns)
and 0.108 ns at the fast one, global route ends 1 track over on Metal2, and
the router reports no fault.

Layout 6, with its three settings (``CLOCK_SLEW_ROW_GAP`` 0.10 ns,
``CLOCK_PORT_BUFFER``, the gate copies), is derivative B's layout. Its
layout checksum is 9b29fb8e...01fdf5ad, 366,047 cells and 31,539 nets, and
make signoff builds the same layout again from the committed files.
