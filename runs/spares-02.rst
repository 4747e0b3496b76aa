spares-02: spare plan 3, the expected change in reach of every register
=======================================================================

The review of spare plan 2 (the kept plan of spares-01) found two failing
cases. This run adds their measure to the floorplan check, shows plan 2
failing it, and builds plan 3, which meets it within the area budget except
for the comparison of a second clamp in the register bank. Each plan was
built from the synthesis of spares-01, whose inputs are unchanged, at 4
threads: ``make place``, ``make global-route``, ``make layout`` and
``make eco``. The kept plan also got ``make final-floorplan``,
``make ci-place`` and ``make views-ir`` (IR of both loads).

Failing cases
-------------

At the block's corners only one cluster lay within ``SPARE_ECO_DISTANCE``
(450 um) of many registers, so the change that the specification expects
could not be made there. Next to ``u_port_disp.rdata[60]`` at (25.2,
20.8) um, cluster ``west0`` was 284 um away and ``west1`` 606 um, so a
3-bit register group found its third flip-flop only at 585.4 um. Of the
base's 8,881 registers, 487 had only one cluster in reach.

After the REFRESH clamp of the ECO, which takes 17 of the 20 AND2s of
``north2`` and ``north3``, the register bank could not take a second clamp
on a 16-bit field: 3 free AND2s were left in reach of ``init_wait`` and 3 to
5 of each client's ``rate_value``.

Check
-----

The specification (section Spare cells) now defines the expected change
that every register must have in free spares within 450 um: 3 flip-flops, a
clock gate, a mux2, a buffer and 24 logic gates, and for the register bank's
fields 34 AND2s, the AND2s of two clamps (17 after an ECO). The floorplan
check counts them for every register and prints the register with the
fewest of each type (commit f7c2524). On plan 2's final layout it fails, as
the review found (exit 1)::

  FAIL  reach sdfrbpq    2 sdfrbpq within 450 um of u_flop_buffer.g_read_beat\[0\].value\[47\]$_DFF_P_, the fewest of any register (expected change 3, 451 registers below it)
  PASS  reach slgcp      1 slgcp within 450 um of ... (expected change 1)
  PASS  reach mux2       1 mux2 within 450 um of ... (expected change 1)
  PASS  reach buf        1 buf within 450 um of ... (expected change 1)
  FAIL  reach logic      14 logic within 450 um of u_flop_buffer.g_read_beat\[0\].value\[47\]$_DFF_P_, the fewest of any register (expected change 24, 535 registers below it)
  FAIL  reach bank and2  12 and2 within 450 um of u_regs.u_apb.g_client\[0\].rate_value\[6\]$_DFF_PN0_, the fewest of the register bank's fields (limit 34 for 2 clamps of a 16-bit field)

With ``--allow-used-spares`` on plan 2 after the REFRESH clamp (the layout
of run eco-02), the bank item fails with 1 free AND2 in reach of
``g_client[0].rate_value[4]``, against 17.

Plan 3
------

The mix and the places were worked out on plan 2's placed registers first,
with the cluster centres of the flow and a margin of 30 um for the width of
a cluster. A full cluster holds the expected change (3 flip-flops, a clock
gate, a mux2, a buffer, 24 logic gates, 2 diodes, 42 cells and 528.0 um2).
Full clusters stand so that every point of a region lies within about
420 um of one: four in the west band, three in the east band, three in each
channel at a sixth, a half and five sixths of its length, two in the north
band besides the register bank's, and one in the ADAS read row's slot. Light clusters of two NAND2s, two
NOR2s and two diodes (47.2 um2) stand between them, where the register
distance of 350 um needs a cluster, and in the display read row's slot. The
CPU read row's slot holds no register and lost its cluster. The register
bank's cluster keeps 34 AND2s.

The first build (plan 3a) put the register bank's cluster at five eighths of
the north band's length, x 1,724 um. The bank's fields
were then placed between x 1,828 and 2,141 um, east of where plan 2 had
them (1,544 to 2,020 um), and the check failed::

  FAIL  reach bank and2  17 and2 within 450 um of u_regs.u_apb.g_client\[1\].burst_value\[2\]$_DFF_PN0_, the fewest of the register bank's fields (limit 34 for 2 clamps of a 16-bit field)

The cluster now stands at x 1,838 um, within about 390 um of the fields in
either placement, and a light cluster at x 1,498 um closes the gap that this
leaves in the register distance (plan 3b). Its placement passes every item
of the check, with 11,360.0 um2 of spares in 31 clusters, 948 cells.

On plan 3b's base the ECO stage's spare picking and edits, run by hand on
the REFRESH clamp's gate description, took 28 of its 29 gates from
``north3`` and a NOR2 from the light cluster ``north2``, at most 284.1 um
from their pins. The check with ``--allow-used-spares`` then passed its 20
items, with 17 free AND2s in reach of the bank's fields and the expected
change in reach of every register. A second clamp of the same form on
``init_wait`` stopped at its third NOR3::

  [ERROR FLW-0973] gate wait_clamp_bits15to13_low: no free sg13g2_nor3_1 within 450 um of (1619.404, 1595.038), the nearest free one is 484.652 um away

Two builds gave the register bank's cluster the comparison gates of two
clamps (6 NOR3s, 4 NOR2s, 2 each of OR2, O21AI, A21OI and the inverter, 4
buffers). Plan 3c paid for them with light clusters of a NAND2, a NOR2 and
an inverter (11,340.0 um2). Both clamps then fit on its base, all 58 gates
from ``north3``, and 17 free AND2s stayed in reach of the fields after the
first. Its clock tree, however, had 191.2 ps of skew (143.8 ps in
plan 3b), hold repair found 759 failing ends after the tree, against 452,
and took 2,068 hold buffers, spread over the whole block, so the cell area
ended at 776,721 um2 and global route at 10 tracks of overflow. Plan 3d
kept plan 3b's light clusters and left out the light cluster at x 1,498 um
(11,392.6 um2). It took 2,145 hold buffers, and two of them on the port path
of ``cpu_rdata_ready``, the path of spares-01, left setup at +0.264 ns and
the cell area at 780,270 um2. Neither was kept: plan 3b is the plan of this
run, and the second clamp's comparison a stated shortfall.

Before and after
----------------

Setup and hold are the flow's own timing after ``make eco``, hold the worst
over the three modes at the three corners. Cell area is every instance but
the macros, fill and decap cells. The reach figures are the fewest of any
register, from the floorplan check on the final layout.

==========================================  ==============  ==============  ==============  ==============
figure                                      plan 2          plan 3b         plan 3c         plan 3d
                                            (spares-01)     (kept)
==========================================  ==============  ==============  ==============  ==============
spare cells (area, um2)                     895 (11,267)    948 (11,360)    947 (11,340)    951 (11,393)
clusters                                    30              31              31              30
cell area, um2                              768,974         771,389         776,721         780,270
instances (without fill and decap)          30,371          30,458          30,923          31,190
placement WNS, ideal clocks, ns             -0.453          -1.102          -0.352          -0.418
setup after the tree's repair, ns           +0.588          +0.633          +0.689          +0.732
global route overflow, tracks               3               1               10              1
hold buffers, tree and global route         1,632           1,546           2,068           2,145
ECO delay cells for hold                    44              54              3               62
setup, func, slow, ns                       +0.609          +0.707          +0.759          +0.264
hold, worst, ns                             +0.010          +0.010          +0.014          +0.010
farthest register from a cluster, um        328.2           341.5           341.3           349.0
flip-flops in reach, fewest                 2               3               3               3
clock gates, mux2s, buffers in reach        1, 1, 1         1, 1, 1         1, 1, 1         1, 1, 1
logic gates in reach, fewest                14              24              24              24
AND2s in reach of the bank's fields         12              34              34              34
free AND2s after the REFRESH clamp          1               17              17              not run
a second clamp on ``init_wait``             not run         stops at NOR3   fits            not run
IR, full traffic (power, mW)                0.605% (21.55)  0.594% (21.57)  not run         not run
IR, shift (power, mW)                       1.036% (38.60)  1.025% (38.50)  not run         not run
==========================================  ==============  ==============  ==============  ==============

The distance and reach figures of plans 3c and 3d are those of their
placement. The placement WNS of plan 3b is a BIST read enable of
``u_wbuf_cam`` to its low macro, which the tree's repair mends.
The one overflow edge of plan 3b lies at the ADAS channel's west end (x
309.6 um, y 907.2 um), as in every earlier plan, and no cluster is near it.
The farthest register from its cluster is ``u_port_disp.g_read.g_prefetch
[2].value[55]``, 341.5 um from ``west0``. The farthest spare stands 17.5 um
from its tie, and every tie net has at most 8 pins.

Spares and their checks
-----------------------

The floorplan check on the kept layout::

  PASS  spare cells        948 cells in 31 clusters, 11360.0 um2 with ties and diodes (39 a21oi, 91 and2, 22 buf, 62 diode, 20 inv, 20 mux2, 119 nand2, 39 nand3, 119 nor2, 42 nor3, 39 o21ai, 39 or2, 60 sdfrbpq, 20 slgcp, 217 tielo), 0 in use
  PASS  spare distance     341.5 um from u_port_disp.g_read.g_prefetch\[2\].value\[55\]$_DFF_P_ to cluster west0, the farthest register from its nearest cluster (limit 350 um)
  PASS  reach sdfrbpq      3 sdfrbpq within 450 um of u_arbiter.mirror_addr\[2\]\[1\]$_DFF_P_, the fewest of any register (expected change 3)
  PASS  reach slgcp        1 slgcp within 450 um of u_arbiter.mirror_addr\[2\]\[1\]$_DFF_P_, the fewest of any register (expected change 1)
  PASS  reach mux2         1 mux2 within 450 um of u_arbiter.mirror_addr\[0\]\[19\]$_DFF_P_, the fewest of any register (expected change 1)
  PASS  reach buf          1 buf within 450 um of u_arbiter.mirror_addr\[1\]\[18\]$_DFF_P_, the fewest of any register (expected change 1)
  PASS  reach logic        24 logic within 450 um of u_flop_buffer.deliver_data\[52\]$_DFF_P_, the fewest of any register (expected change 24)
  PASS  reach bank and2    34 and2 within 450 um of u_regs.u_apb.ctrl\[0\]$_DFFE_PN0P_, the fewest of the register bank's fields (limit 34 for 2 clamps of a 16-bit field)
  PASS  spare ties         217 tie nets of at most 8 pins, each cell within 40 um of its tie (cell centres)
  PASS  spares off chains  no spare cell on a scan chain
  PASS  spare clocks       80 spare flip-flops and clock gates, none on a clock net
  20 items: 20 pass, 0 not judged yet, 0 fail

The 948 spares stand FIRM with the same cell, place, orientation and pin
nets in the placement, after the tree, in the routed layout, in the base's
final layout and after the ECO. ``make ci-place`` passes: the floorplan
check passes its 20 items on the placement, with the same spare figures,
and the equivalence check of the placed netlist ends::

  Verdict: EQUIVALENT (exit 0) ... cells of the candidate that only load a net let off: 62

The kept layout was built twice, before and after plans 3c and 3d, and came
out the same in its final floorplan check and its timing reports. Its IR
is from the views' reports at the slow corner, full traffic with the
workload's activity and shift at 50% toggle.

Not run
-------

The sign-off, the hand-off views and the own checks other than
``final-floorplan`` and ``ci-place`` were not run. IR was not run on plans
3a, 3c and 3d. The second clamp was tried with the ECO stage's spare picking
and edits alone, without its routing and timing, on the REFRESH clamp's gate
description with its register names changed to ``init_wait``. It is no
change of function of this block. Each plan was built in one placement
draw.
