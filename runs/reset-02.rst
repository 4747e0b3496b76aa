reset-02: reset tree nets on Metal4 and Metal5
==============================================

The placement repair's crosstalk estimate flagged nets of the reset trees
that the trees' dont_touch keeps it from mending. In run reset-02 the nets
above the leaves are routed on Metal4 and Metal5, and the estimate flags none
of them after placement, the clock tree or global route. The run is the
layout and ECO of this change on the RTL with the datapath gating (``make
layout``, ``make eco`` at 4 threads), its reset figures from ``make
reset-report``, and the sign-off command with ``--only
slack,electrical,structure`` on the ECO layout.

Cause
-----

On the gated RTL the placement step first stopped in the reset tree stage
(``FLW-0971 reset net u_apb_rst_sync.sync_out passes inverter``), because the
APB synchronizer's output now also reaches logic through an inverter. The
search for the multiplexer takes such an inverter as a load, and an inverter
inside a tree still stops the stage.

The tree of reset-01 then gave 5, 4 and 3 flagged nets after placement, the
clock tree and global route. The warning names only the worst net, so each
net was listed by letting the repair mend it in a trial that was undone and
reading the next warning. After placement, all driven by ``sg13g2_buf_16``:

=========================================  =====  =====  ========  ==========
net                                        move   loads  farthest  wire load
=========================================  =====  =====  ========  ==========
``core_reset_root_repeater_0_1_net``       0.71   1      870 um    166 fF
``core_reset_buffer_2_18_net``             0.70   8      337 um    258 fF
``core_reset_root_repeater_0_2_net``       0.67   1      800 um    172 fF
``core_reset_buffer_2_3_net``              0.65   4      506 um    173 fF
``core_reset_root_repeater_1_1_net``       0.63   1      764 um    147 fF
=========================================  =====  =====  ========  ==========

Length and driver alone do not decide it: the third level's nets of up to
438 fF were not flagged. The flagged ones cross the macro channels or run
beside them. At global route ``core_reset_buffer_2_18_net`` had 1,130 um of
its guides on Metal3 and 432 um on Metal2, and shared its routing cells mostly
with the write buffer's capture buses (``u_wbuf_cpu.b_capture_*``), clock nets
(``clknet_0__00945_``) and repair buffers. Metal4 carried 15% of global route
demand and Metal5 24%, against 37% on Metal3.

Fix
---

``flow/reset_tree.tcl`` gives every tree net above the leaves the routing
layers Metal4 and Metal5, through a hook of the router's in ``tools/``. The
estimate takes the layers into account, and the nets cross the macros instead of going round them, so the
formerly flagged nets' wire load fell by 15 to 30% (258 to 187 fF on
``core_reset_buffer_2_18_net``, 172 to 137 fF on the root's second
repeater). The tree itself is unchanged.

Each trial below is the placement step alone on the same global placement.

=================================================================  ======  =======  =======  =========
trial                                                              levels  buffers  flagged  recovery
=================================================================  ======  =======  =======  =========
tree of reset-01, every layer                                      7       191      5        +2.36
as that, dont_touch off the nets above the leaves for the repair   7 (*)   321      0        -0.61
as that, nets above the leaves on Metal4 and Metal5 (built)        7       191      0        +3.04
=================================================================  ======  =======  =======  =========

(*) before the repair, which mended 66 nets with 130 more buffers in the
second trial and left recovery at the slow corner failing, so that trial was
dropped. Recovery is the worst asynchronous slack at the slow corner in ns on
the placement's wire estimate.

Results
-------

===========================================  ================  ================
figure                                       trees on every    reset-02
                                             layer
===========================================  ================  ================
flagged nets, placement                      5 (0.70)          0
flagged nets, clock tree stage               4 (0.68)          0
flagged nets, global route                   3 (0.65)          0
global route overflow                        10 tracks         1 track
===========================================  ================  ================

Global route put 2 of the 51 nets with layers partly off them (0.6 and
1.9 um, ways into pins) and the detailed routing none.

The trees of reset-02: core 925 loads, 7 levels, 191 buffers (41
``sg13g2_buf_1``, 103 ``sg13g2_buf_2``, 47 ``sg13g2_buf_16``, 3,364 um2); APB
165 loads, 3 levels, 25 buffers (21 ``sg13g2_buf_2``, 4 ``sg13g2_buf_16``,
372 um2). The layers cost no cell. The floorplan check passes the placement
and the final layout (``core 925 pins, 7 levels, fanout 8; APB 165 pins, 3
levels, fanout 8``). ``make reset-report``, slack in ns:

=========================  =========  =========
figure, ``func``           core       APB
=========================  =========  =========
insertion delay, slow      0.837 to   0.491 to
                           1.547      0.586
insertion delay, fast      0.380 to   0.210 to
                           0.721      0.253
recovery, slow             +4.145     +17.612
recovery, fast             +5.723     +18.673
removal, slow              +1.421     +1.387
removal, fast              +0.568     +0.532
capture recovery, slow     +4.369     +3.995
=========================  =========  =========

The whole layout, sign-off figures:

=======================================  ==============  ==============
figure                                   reset-01        reset-02
=======================================  ==============  ==============
setup, func, slow                        +0.399          +0.761
hold, worst                              +0.010          +0.010 (capture, fast)
hold, func, fast                         +0.028          +0.018
cell area, final (floorplan check)       795,039 um2     793,214 um2
=======================================  ==============  ==============

Reset-01 was on the RTL without the datapath gating, so setup and area differ
for that reason too. No layout of the gated RTL with the trees on every layer
was carried past global route, so the layers' own effect on setup and hold
after routing is not measured.

The sign-off command with ``--only slack,electrical,structure`` passed all
three (57, 28 and 7 items) in 12 minutes, and its slack check read the same
recovery as ``make reset-report``::

  recovery/func/slow_1p08V_125C: 4.1447 ns (at least 0), u_core_rst_sync.sync_out$_DFF_PN0_/Q to u_port_saf.g_write.g_cross.free_pipe[1]$_DFF_PN0_/RESET_B
  removal/func/fast_1p32V_m40C: 0.53226 ns (at least 0), u_apb_rst_sync.sync_out$_DFF_PN0_/Q to u_regs.u_apb.refresh_interval[3]$_DFF_PN0_/RESET_B

Not checked
-----------

- Crosstalk beyond the repair's estimate: sign-off measures none.
- DRC, LVS, antennas, power, IR drop and the own checks on this layout, and a
  whole ``make signoff``.
- The typical corner's reset figures.
