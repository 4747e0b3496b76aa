reset-01: planned reset trees
=============================

The core and APB resets reach their registers through buffer trees that a
flow stage of their own builds from the registers' places, in place of the
buffers that placement repair put on them. The run is the layout and ECO of
commit 56873c0 (``make layout``, ``make eco`` at 4 threads), its reset
figures from ``make reset-report`` and the sign-off command with ``--only
slack,electrical,structure`` on the ECO layout.

Cause
-----

Synthesis buffers the core reset for its 914 loads (210 buffers) and the APB
reset for its 165 (27). In release 1.0 the placement repair then buffered the
core reset again for fanout, slew and crosstalk, 544 buffers in all with up to
45 between the multiplexer and a register, and the later repairs left 465 of
them, 41 deep, on the final layout. The far registers met recovery by
0.375 ns only. The worst path runs through 41 buffers of 0.1 to 0.2 ns each::

   0.392    2.674 ^ u_core_rst_sync.sync_out$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
   0.204    3.008 ^ _10847_/X (sg13g2_mux2_2)
   0.146    3.154 ^ rebuffer19255/X (sg13g2_buf_8)
   0.127    3.282 ^ load_slew21809/X (sg13g2_buf_8)
   ...
   0.158    8.407 ^ load_slew23300/X (sg13g2_buf_2)
   0.004    8.411 ^ u_wbuf_cam.b_read$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)

Fix
---

``flow/reset_tree.tcl``, sourced at the end of the stitching script, finds
the multiplexer behind each synchronizer, takes the old buffers off its net
and builds the tree as the specification's section on reset trees gives it:
leaves of at most 8 loads within 200 um, levels above within four times the
span of the level below, the root beside the multiplexer, repeaters where the
root or the third level reaches a load over 500 um away, and every net and
buffer dont_touch. The log line of the stage::

  core reset tree: 914 loads, 7 levels, 180 buffers (46 sg13g2_buf_1, 97 sg13g2_buf_2, 37 sg13g2_buf_16), 210 earlier buffers taken out
  apb reset tree: 165 loads, 3 levels, 25 buffers (21 sg13g2_buf_2, 4 sg13g2_buf_16), 27 earlier buffers taken out

The planned tree sized every buffer by transition and had no repeaters: 4
levels and 169 buffers for the core. The placement repair's crosstalk
estimate flagged 13 of its nets, up to 0.78 of the supply on the root's
2.7 mm net, where release 1.0's repair had mended every such net but one.
Because the tree is kept from that repair, the trials below, each the
placement step alone on the same global placement, decided its drivers and
repeaters. The count is that of the core tree's nets left flagged after
placement repair, with the worst estimate.

=============================================================  ======  =======  =======  ======
core tree                                                      levels  buffers  flagged  worst
=============================================================  ======  =======  =======  ======
plan: sized by transition, no repeaters                        4       169      13       0.78
every buffer ``sg13g2_buf_16``, no repeaters                   4       169      2        0.76
leaves by transition, ``sg13g2_buf_16`` above, no repeaters    4       169      5        0.76
as the last, repeaters every 1,000 um (built)                  7       180      7        0.72
as the last, repeaters every 800 um                            8       185      5        0.72
as the last, repeaters every 700 um                            8       190      4        0.72
span growing threefold, repeaters every 800 um                 8       203      4        0.68
repeaters every 1,000 um, every buffer ``sg13g2_buf_16``       7       180      4        0.69
=============================================================  ======  =======  =======  ======

No trial cleared every net within 8 levels. The built tree keeps one level
in hand at 7, and larger leaves would have cost about 5,000 um2 for three
nets fewer. A spacing rule of twice the pitch on the nets above the leaves
changed nothing at placement and cost 7 more tracks of global route overflow,
and was left out.

The first layout of the built tree named each net after its buffer, and the
sign-off's structure check failed: its netlist reader refuses a net and an
instance of one name. The nets now end in ``_net``. The router then took
other ways for the trees' nets, and recovery in func at the slow corner went
from +4.514 to +3.871 ns. The figures below are those of the renamed layout.

Results
-------

Release 1.0 is route-07 as ``make signoff`` of 3645a21 rebuilt it (the
release build, read only), measured by the same ``make reset-report``. Slack
in ``func``, in ns.

======================================  =================  =================  =================  =================
figure                                  core, release 1.0  core, reset-01     APB, release 1.0   APB, reset-01
======================================  =================  =================  =================  =================
levels                                  41                 7                  6                  3
buffers                                 465                180                41                 25
largest fanout                          8                  8                  8                  8
cells                                   253 buf_1,         46 buf_1,          9 buf_1,           21 buf_2,
                                        108 buf_2,         97 buf_2,          32 buf_2           4 buf_16
                                        10 buf_4,          37 buf_16
                                        92 buf_8,
                                        2 buf_16
insertion delay, slow                   0.474 to 5.403     0.898 to 1.518     0.345 to 1.342     0.492 to 0.592
insertion delay, fast                   0.195 to 2.233     0.419 to 0.720     0.138 to 0.529     0.210 to 0.254
recovery, slow                          +0.375             +3.871             +16.942            +17.627
recovery, fast                          +4.213             +5.660             +18.425            +18.667
removal, slow                           +1.202             +1.728             +1.200             +1.357
removal, fast                           +0.486             +0.698             +0.445             +0.532
capture, bound from the port, slow      +0.678             +4.309             +3.147             +3.880
capture, bound from the port, fast      +4.408             +5.825             +5.479             +5.741
======================================  =================  =================  =================  =================

In shift ``scan_en`` holds both trees at 1, and the only reset checks are at
the synchronizers' own flip-flops (recovery +5.256 ns at slow, sign-off).
Capture has no removal check, since the constraints bound the ports' paths
with no hold check. The sign-off's slack check read the same recovery and
removal to the picosecond (func, slow: +3.871 at
``u_port_cam.g_write.g_direct.fill_slot[2]``, removal +1.357 at
``u_regs.u_apb.refresh_interval[9]``). The worst core path in reset-01::

   0.369    2.744 ^ u_core_rst_sync.sync_out$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
   0.219    3.267 ^ _10847_/X (sg13g2_mux2_1)
   0.178    3.445 ^ core_reset_root/X (sg13g2_buf_16)
   0.230    3.675 ^ core_reset_root_repeater_0_1/X (sg13g2_buf_16)
   0.188    3.863 ^ core_reset_root_repeater_0_2/X (sg13g2_buf_16)
   0.309    4.173 ^ core_reset_buffer_3_0/X (sg13g2_buf_16)
   0.188    4.361 ^ core_reset_buffer_3_0_repeater_3_1/X (sg13g2_buf_16)
   0.134    4.495 ^ core_reset_buffer_2_0/X (sg13g2_buf_16)
   0.280    4.775 ^ core_reset_buffer_1_3/X (sg13g2_buf_2)
  -0.278    8.651   library recovery time
            3.871   slack (MET)

The whole layout, release 1.0 against reset-01:

=======================================  ==============  ==============
figure                                   release 1.0     reset-01
=======================================  ==============  ==============
setup, func, slow (sign-off)             +0.319          +0.399
hold, worst (sign-off)                   +0.014          +0.010 (shift and capture, fast)
hold, func, fast (sign-off)              +0.018          +0.028
cell area, final (floorplan check)       801,518 um2     795,039 um2
instances, final, no fill or decaps      33,397          32,600
buffers, final                           8,475           7,717
delay cells, final                       1,351           1,313
global route overflow                    2 tracks        9 tracks
=======================================  ==============  ==============

The ECO changed no tree cell, and the detailed placement moved the trees'
buffers by 10 um at the median and 149 um at most. The sign-off command with
``--only slack,electrical,structure`` passed all three (57, 28 and 7 items).
Global route overflow moves with the placement draw (route-07 gives 2, 9 and
12 for three draws of one flow), and the nine tracks of reset-01 were not
traced to the trees.

The floorplan check now holds the trees to 8 levels and 8 loads a driver. It
was seen to fail on three bad inputs and to pass on the placement and final
layout of reset-01::

  release 1.0 final:   FAIL reset trees  core 914 pins, 41 levels, fanout 8 (limits 8 levels, fanout 8)
  branch under a leaf: FAIL reset trees  core 914 pins, 11 levels, fanout 8 (limits 8 levels, fanout 8)
  ninth pin on a leaf: FAIL reset trees  core 914 pins, 7 levels, fanout 9 (limits 8 levels, fanout 8)
  reset-01 final:      PASS reset trees  core 914 pins, 7 levels, fanout 8; APB 165 pins, 3 levels, fanout 8

The two edited inputs are copies of reset-01's final DEF: in one the root's
first repeater hangs from a leaf of another branch, in the other a RESET_B pin
moves onto a leaf that drives 8.

Not checked
-----------

- Crosstalk beyond the repair's estimate. It still flags 7, 6 and 5 of the
  trees' nets after placement, the clock tree and global route, at up to
  0.73 of the supply, and sign-off measures no crosstalk.
- The ports' own nets to the synchronizers, outside the trees: ``apb_presetn``
  reaches its synchronizer through 10 buffers, as in release 1.0.
- DRC, LVS, antennas, power, IR drop and the own checks (scan shift, the
  four-state reset simulation) on this layout, and a whole ``make signoff``.
- The typical corner's reset figures.
