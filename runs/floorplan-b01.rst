floorplan-b01: derivative B's floorplan at placement and global route
=======================================================================

Derivative B's floorplan (specification, section Derivative B) was judged
at placement and global route before any detailed routing, and again on
the first routed layouts, each run on 4 threads from the synthesis of the
patched copy of the RTL in build/flow_b. The steps below are in the order
in which they were run, each with what it showed and what followed.

Reset tree. The first placement stopped in the reset tree stage: ``reset
net _01153_ passes inverter _09848_``. Synthesis of the patched copy reads
the APB reset through an OAI21 whose output is inverted for other logic,
where the base's synthesis did not, and the stage's search for the reset
multiplexer treated every inverter behind the synchronizer as a fault. The
search now stops at an inverter, which takes it out of the tree, and the
trees of the base are unchanged (7 and 3 levels, 925 and 165 pins).

Spare clusters. With the clusters on the regions' centre lines, as in
release 1.3, the floorplan check failed: 230 registers lacked the expected
change within 450 um, in the enable channel and along the east band's
west edge, and the farthest register lay 585.6 um from a cluster. Each
cluster now has a centre of its own, found by ``scripts/spare_plan.py``
from the registers of the placements below. The check then passed, last
with 329.9 um to the nearest cluster and no register short.

Back gap above the enable row. Global route ran over in the 6.7 um back gap
between the display row and the enable row, on Metal3 and Metal5, where nets
from the enable channel turn towards the display row's column gap.

============================================  ========  ===========  ==========
floorplan                                     overflow  worst edge   placed WNS
============================================  ========  ===========  ==========
back gap 6.7 um, enable row spread             645      10 H / 4 V   +0.205 ns
back gap 14.2 um                               276      4 H / 2 V
enable row packed to the west                  782      10 H / 5 V
back gap 21.8 um, enable row spread            7        1 H / 1 V    -0.498 ns
============================================  ========  ===========  ==========

Packing the enable row to the west, which opens 465 um at its east end,
drew more wiring round the row than it saved and was dropped. The back gap
of 21.8 um was kept, taken from the CPU and camera channels (154.1 um), and
blocked to cells after a placement put the display buffer's fill address
register in its 11.8 um of open rows, 463.5 um from any spare cluster.

Display buffer. The first routed layout (route-b01, layout 1) missed setup
in func at the slow corner by 0.013 ns at ``u_rbuf_disp.b_capture_hi[9]``:

::

   5.571    7.311 ^ u_rbuf_disp.u_sram_hi.u_macro/B_DOUT[9]
   0.979    8.290 ^ max_cap20715/X (sg13g2_buf_1)
   0.170    8.460 ^ u_rbuf_disp.b_capture_hi[9]$_DFF_P_/D (sg13g2_sdfrbpq_1)
           -0.013   slack (VIOLATED)

63 of the display buffer's 64 port B capture registers stood in the enable
channel, next to the display port, with their DOUT pins facing up on the
other side of the display and enable rows. The camera and display channel
west of its mouth became a region for ``u_rbuf_disp``. That alone closed it
to the camera write buffer's logic, which moved into the ADAS channel, and
global route ran 5,673 tracks over, most of them there, so the region now holds both
buffers that face the channel. The enable channel became a region for the
enable macros' own registers, which closes it to the safety port's crossing
registers and the camera intake bits that had also gone there. Global route
then ended with no overflow.

East edge. Global route ran over by 1 to 2 tracks along the core's east
edge, on Metal4, from y 300 to 1,450 um. With a 340 um west band the last
TopMetal1 strap stood at x 2,239.92 um, 16 um from the core's edge, and its
rail stacks closed the upright tracks of its column beside the DFI pins. A
west band of 367 um puts the straps nearest both core edges 64.6 um inside
them, and the overflow there went.

Figures of the floorplan kept, from the placement of run route-b01's last
layout: utilization 51.1% before the clock tree, aspect 1.250, the keep-out
empty, 15 macros each facing 154.1 to 218.3 um of channel, 948 spare cells
of 11,360 um2, 16 chains of 555 and 556 flip-flops with 8 lockup latches,
shift clock groups 8.9% apart, reset trees of 7 and 3 levels. Region fill:
the east band 203,158 um2 of cells in 626,765 um2, the enable channel 8,165
in 215,460, the camera and display channel 36,821 in 185,339.

The floorplan check with derivative B's bounds was seen to fail on a bad
outline: on release 1.3's final layout it reads ``FAIL aspect core 2570 x
1606 um, 1.600:1 (target 1.25 +- 0.025)`` and ``FAIL utilization 50.9% ...
(target 52.0 +- 1.0)``. Before that run it had taken the core from the
settings alone and passed there, so it now takes the die from the layout
and the core as the die less the settings' margins. With a keep-out of
300 um in a copy of the settings it fails on derivative B's layout, with
filler cells and two DFI pins inside the square. The checks of pin sides,
supply pins and layers are those of release 1.3, and were seen to fail in
its runs.
