release-1.3: the release run
============================

``make signoff`` ran from a clean checkout of commit c70a0ef under the
project's own folder, with ``build`` linked to an empty folder, from 15:24
to 16:08 (44 min 10 s of wall time, 4 threads for the flow). It synthesized
the base RTL, built the base layout with its spare cells and its timing ECO,
checked the base against the checksum of run base-01, applied the five
patches that ``eco/series`` lists to a copy of the RTL and testbench and
synthesized that copy, made release 1.2's REFRESH clamp on the base's spare
cells and checked the result against release 1.2's checksum, made release
1.3's pick stop on that layout with every other wire held (``make
spare-eco``), held the grid to the base's (``make grid-check``), wrote the
hand-off views, ran the sign-off command on the release with
``--release``, since signoff/pending lists nothing, and then every own
check on the release. The commit holds the sign-off record renewed on the
same release (run signoff-13).

Verdict
-------

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 3 s
  PASS  structure    7 of 7 items passed, 22 s
  PASS  placement    3 of 3 items passed, 77 s
  PASS  crossings    9 of 9 items passed, 80 s
  PASS  antenna      1 of 1 items passed, 94 s
  PASS  equiv        6 of 6 items passed, 94 s
  PASS  bench        20 of 20 items passed, 124 s
  PASS  grid         7 of 7 items passed, 145 s
  PASS  frozen       9 of 9 items passed, 152 s
  PASS  rtl          6 of 6 items passed, 214 s
  PASS  macros       11 of 11 items passed, 288 s
  PASS  coverage     3 of 3 items passed, 301 s
  PASS  gatesim      24 of 24 items passed, 312 s
  PASS  power        4 of 4 items passed, 332 s
  PASS  mutants      2 of 2 items passed, 394 s
  PASS  ir           2 of 2 items passed, 480 s
  PASS  routing      6 of 6 items passed, 510 s
  PASS  lvs          11 of 11 items passed, 592 s
  PASS  drc          3 of 3 items passed, 635 s
  PASS  parasitics   3 of 3 items passed, 828 s
  PASS  electrical   28 of 28 items passed, 828 s
  PASS  slack        57 of 57 items passed, 831 s
  PASS  corners      15 of 15 items passed, 832 s
  PASS  clocks       36 of 36 items passed, 978 s
  PASS  constrained  26 of 26 items passed, 978 s
  PASS  exceptions   3 of 3 items passed, 978 s
  PASS  sdc          37 of 37 items passed, 979 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       46 of 46 items passed, 0 s
  SIGNOFF PASS aisne_dmc: 31 passed; not applicable: rebuilt, levels, faults

The log printed ``base as signed off``, ``revision as released`` for
release 1.2's layout, ``wiring held: 13 nets differ from .../release_1_2/6_final.def,
all of them among the 13 touched; cells, ports and grid the same`` for
release 1.3's, and ``grid as in the base: 2 supply nets, every wire and via
the same``. The frozen check, against the base's final layout, read 0 cells
added, 0 removed, 0 moved and 0 resized, and 71 nets rerouted, the 58 of
release 1.2 and the 13 of this change. The equivalence check proved the
release's 8,881 registers against the synthesis of the twice-patched RTL,
and the rtl check the release against that RTL itself.

The own checks ran on the release and passed, eight steps of eight (``ci: 8
passed, 0 failed``):

================================  ====================================================================
check                             result
================================  ====================================================================
``scan-shift``                    CHECK PASS, 16 chains, the base's
``reset-x``, ``reset-x-rtl``      CHECK PASS, on the release netlist and the twice-patched RTL
``check-ir-shift``                CHECK PASS shift 38.06 mW, IR drop 11.03 mV, 1.022% of 1.08 V,
                                  limit 1.6% (full traffic 21.66 mW); groups 0 to 3 24.1%, 19.5%,
                                  15.1% and 24.1% of the shift power
``check-topmetal2``               CHECK PASS 0 TM2.bR violations, 0 TopMetal2 shapes
``check-scan-enable``             CHECK PASS scan_en latest 4.460 ns of 10.5 ns, 9,015 of 9,015 pins
``check-clock-slew``              CHECK PASS in each mode at each corner: worst 0.181 ns at slow,
                                  0.138 ns at typical and 0.121 ns at fast, limit 0.190 ns
``final-floorplan``               21 items pass, with the spares in use allowed: 32 in use, the
                                  expected change still in reach of every register (none short),
                                  17 free AND2s at the register bank
``ir-picture``                    build/checks/ir.png drawn
================================  ====================================================================

The case of ``check-topmetal2-case`` failed as it must. After the run the
checkout was clean (``git status`` printed nothing).

An earlier release run, from a clean checkout of commit 0e81ee1 (run
release-1.3a), ended the same way: SIGNOFF PASS with ``--release``, 31
checks, frozen 0, 0, 0, 0 with 71 nets rerouted, every own check passed and
the checkout clean, in 50 min 43 s. In that layout the net that lost the
moved pin was routed anew without its branch, so release 1.3's masks
differed from release 1.2's on Via3, Metal4, Via4 and Metal5 as well, by
that removed branch alone. The held-wiring stage now keeps such wiring above
the revision's layers as a stub (run eco-04), and this run is of that
layout.

The kit's extra DRC rules, which the release bars leave out above 10,000
cells, ran with the LVS and antenna checks on the same release, built by
``make spare-eco`` in the working checkout's build of commit 8c09db1, whose
cells, places, nets, wires and grid give this run's checksum (run drc-04,
``--only drc,lvs,antenna`` without the release bars, 69 min 58 s)::

  PASS  antenna      1 of 1 items passed, 42 s
  PASS  lvs          11 of 11 items passed, 525 s
  PASS  drc          3 of 3 items passed, 4195 s
          note: density was not checked

The change
----------

``make spare-eco`` took three spares of the full cluster ``north4``, which
stands east of the sequencer's timer logic, for the three gates of
``eco/refresh_stop.gates``, and moved ``_15842_/D``, the pick request's
input from the old comparison, onto the new net:

==================  ========================  ==================  ========================
gate                spare                     place, um           from its pins' centre
==================  ========================  ==================  ========================
``stop_above15``    ``spare_north4_nand3_0``  2,303.28, 1,555.47  158.6 um (limit 450)
``stop_above7``     ``spare_north4_or2_0``    2,299.44, 1,559.25  110.5 um
``stop_near``       ``spare_north4_a21oi_0``  2,287.92, 1,555.47  98.0 um
==================  ========================  ==================  ========================

It touched 13 nets and gave those 13, and no other, new wiring: the three
new nets, the three tie nets that the spares left, six base nets that gained
a spare input (``u_sequencer.refresh_count[1]`` to ``[3]`` and the
comparison terms ``_07160_`` to ``_07162_``), which kept their wiring and got
a branch each, and ``_07164_``, which lost ``_15842_/D`` and was cut back on
Metal2 and Metal3 at that pin, keeping its wiring above them as a stub. It
added 1,194.8 um of wire, routed on Metal2 and Metal3 alone, and took no
spare diode, since no net breaks the antenna rule.

``make eco-paths`` timed the moved pin, the paths through the touched base
nets and the slew of the new nets, with each corner's extraction, on the
same layout in run eco-04 (release 1.2's column from the same script on
release 1.2's layout):

====================================  ==================  ==================
figure, worst                         release 1.2         release 1.3
====================================  ==================  ==================
setup through ``_15842_/D``,          +3.952 ns           +2.737 ns
func slow
hold through ``_15842_/D``,           +1.171 ns           +1.378 ns
func slow
setup through the touched base        +2.050 ns at        +1.335 ns at
nets, func slow                       ``count[5]/D``      ``count[5]/D``
hold through the touched base         +0.190 ns           +0.244 ns
nets, func and shift fast
slew on the new nets, slow            0.160 ns            0.482 ns
====================================  ==================  ==================

Nets and masks changed from release 1.2
---------------------------------------

``make layout-diff`` compared the DEF and GDS of flow variant ``release_1_2``
(release 1.2's layout, with its checksum) with those of the release, in the
same build::

  cells: 359759; 0 added, 0 removed, 0 moved, 0 resized
  supply nets: 2; changed: none
  signal nets: 31013; 13 with changed wiring or pins (3 new, 10 reconnected)
    Via1: shapes of 13 nets changed
    Metal2: shapes of 13 nets changed
    Via2: shapes of 13 nets changed
    Metal3: shapes of 12 nets changed
  net changes (state, net, layer -shapes gone +shapes new; wires and patches by metal, vias by cut layer):
    reconnected _07160_: Via1 -0 +1, Metal2 -0 +11, Via2 -0 +5, Metal3 -0 +5
    reconnected _07161_: Via1 -0 +1, Metal2 -0 +3, Via2 -0 +5, Metal3 -0 +10
    reconnected _07162_: Via1 -0 +1, Metal2 -0 +13, Via2 -0 +6, Metal3 -0 +5
    reconnected _07164_: Via1 -1 +0, Metal2 -1 +0, Via2 -1 +0
    reconnected spare_north4_tielo_2_net: Via1 -5 +2, Metal2 -5 +2, Via2 -1 +2, Metal3 -2 +3
    reconnected spare_north4_tielo_4_net: Via1 -5 +2, Metal2 -7 +4, Via2 -1 +4, Metal3 -1 +4
    reconnected spare_north4_tielo_9_net: Via1 -2 +0, Metal2 -2 +0, Via2 -2 +1, Metal3 -2 +1
    new         stop_above15: Via1 -0 +2, Metal2 -0 +3, Via2 -0 +2, Metal3 -0 +1
    new         stop_above7: Via1 -0 +2, Metal2 -0 +2, Via2 -0 +2, Metal3 -0 +2
    new         stop_near: Via1 -0 +2, Metal2 -0 +7, Via2 -0 +8, Metal3 -0 +7
    reconnected u_sequencer.refresh_count\[1\]: Via1 -0 +1, Metal2 -0 +8, Via2 -0 +1, Metal3 -0 +7
    reconnected u_sequencer.refresh_count\[2\]: Via1 -0 +1, Metal2 -0 +6, Via2 -0 +3, Metal3 -0 +2
    reconnected u_sequencer.refresh_count\[3\]: Via1 -0 +1, Metal2 -0 +14, Via2 -0 +3, Metal3 -0 +8
  GDS cells: 331; every cell but the top defined alike
  top instances: 657763; 10 gone, 50 new (5 VIA_Via1_XY, 8 VIA_Via1_YY, 47 VIA_Via2_YX)
  GDS layers: 34; 4 with a nonzero XOR area, 1 where shapes or vias changed over the same area (XOR 0)
    layer                        gds      XOR um2  XOR polygons  top shapes -gone +new
    Metal1.drawing             8/0         0.0000             0                  -0 +0
    Metal2.drawing            10/0       149.8950            42                -15 +73
    Via1.drawing              19/0         0.2827            11                  -0 +0
    Via2.drawing              29/0         1.5751            47                  -0 +0
    Metal3.drawing            30/0        96.3210            23                 -5 +55
  summary: 13 nets changed on Via1, Metal2, Via2, Metal3; GDS layers changed: Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing; 0 cells added, removed, moved or resized; supply nets changed: none

The masks of this revision are therefore Via1, Metal2, Via2 and Metal3.
Metal1's shapes change only where new Via1 pads land inside cell pins, over
the same area, and no layer above Metal3 changes. TopVia1 to TopMetal2 hold
no signal in either layout, and the grid is the base's.

Targets
-------

==============================================  =======================  ==================  ==================
target                                          specification or goal    release 1.2         release 1.3
==============================================  =======================  ==================  ==================
no pick at D - 2 or D - 1 before a due refresh  specification, REFRESH   picks at both       none (bench)
standard-cell area                              at most 772,800 um2      771,389 um2         771,389 um2
power at full traffic, slow corner              at most 22.20 mW         21.66 mW            21.66 mW
setup in func, slow                             at least +0.50 ns        +0.702 ns           +0.702 ns
hold, every mode, slow and fast                 met                      +0.011 ns           +0.011 ns
shift setup, slow                               met                      +1.466 ns           +1.458 ns
shift power at 50% toggle                       at most 40.13 mW         38.05 mW            38.06 mW
largest shift group's share                     at most 25.9%            24.1%               24.1%
shift groups apart                              at most 10%              8.9%                8.9%
static IR drop, full traffic                    at most 1.6%             0.59%               0.60%
static IR drop, shift                           at most 1.6%             1.02%               1.02%
reset tree levels, core and APB                 at most 8                7 and 3             7 and 3
recovery in func, slow corner                   at least +0.375 ns       +4.025 ns           +4.025 ns
hand-off full-traffic power against sign-off    within 5%                21.57 against 21.66 21.57 against 21.66
DFI data bus busy                               at least 75%             79.4%               79.4%
idle read latency                               at most 6 cycles         5 cycles            5 cycles
utilization                                     within the check's       51.0%               51.0%
                                                bounds (49.5 to 54.5%)
spare cells in use                              the expected change in   29                  32, none short
                                                reach of every register
DRC (extra rules), LVS, antennas                clean                    clean (drc-03)      clean (drc-04)
TopMetal2                                       none                     none                none
every own check                                 passes                   8 of 8              8 of 8
mutant and coverage bars                        hold                     pass                pass
==============================================  =======================  ==================  ==================

Recovery is from ``make reset-report``, run in this run's build after it
ended, and the hand-off power from the views that it wrote. The
sign-off's clock figures are unchanged: clock skew 0.334 ns, port register
skew 0.229 ns. Synthesis of the twice-patched RTL gives 17,743 cells
(17,722 for release 1.2's).

Latency against the bounds
--------------------------

The bench's worst head wait of each client, from the latency run, and the
safety processor's turnaround, from the chains run, on the patched copies
of release 1.2 and 1.3 (run rtl-stop-01), with the figures of this run's
bench check (the sign-off's record) for 1.3:

==============================  =======  ===========  ===========
figure                          bound    release 1.2  release 1.3
==============================  =======  ===========  ===========
safety processor, head wait     55       31           44
display, head wait              113      59           56
camera, head wait               245      94           94
ADAS, head wait                 587      269          269
CPUs, head wait                 2,041    689          689
safety read turnaround, idle    35       35           35
safety read turnaround, loaded  85       78           78
idle read latency               6        5            5
==============================  =======  ===========  ===========

The safety processor's longer worst wait is a pick now held for a refresh,
which release 1.2 let through at D - 2 or D - 1. Every figure is within the
bound that the specification derives and the model's search confirms.

Spare reach after this revision
-------------------------------

The floorplan check on the release (``final-floorplan``) counts the free
spares within the ECO distance of 450 um of every register. The expected
change of the specification's section Spare cells (3 flip-flops, a clock
gate, a mux2, a buffer and 24 logic gates) is still in reach of all 8,881
registers. At the fewest there are 3 free flip-flops and 1 clock gate (at
``u_arbiter.mirror_addr[2][1]``), 1 mux2, 1 buffer, and 24 logic gates at
``u_flop_buffer.deliver_data[52]``, the expected change's figure with none
to spare, as in the base and release 1.2. The register bank still has 17
free AND2s. No register is named
short, and the base is still held to the whole expected change.

Bench lines changed
-------------------

The testbench of the release is tb/ with the four bench patches of
``eco/series``. Release 1.3 adds ``eco/refresh_stop_bench.patch``, which
changes two lines of the refresh check (run bench-stop-01):

============================================  ================================================
change                                        reason
============================================  ================================================
the handshake offsets are D - 7 to D, eight   D - 5 and D - 4 are the handshakes that release
of them, where they were 7, 6, 3, 2, 1 and 0  1.2 picked at D - 2 and D - 1, which the
                                              specification does not allow
the check's comment names the cycles of       every offset is checked
D - 7 and D - 6 and says that reads from
D - 5 to D wait
============================================  ================================================

The check failed on release 1.2's RTL at D - 5 and D - 4 (ACT at D + 0 and
D + 1, REF at D + 26 and D + 27, expected D + 31 and D + 13) and passes on
release 1.3's at every offset.

Not run
-------

Density was not checked. Dynamic IR drop, crosstalk and current density were
not analysed, and the timing models keep one extraction's resistance at
every corner. The mutants were run with the default draw only, and the
gate-level runs are the sign-off's. The extra-rule DRC ran on the working
checkout's build of the same layout, not inside this run.
