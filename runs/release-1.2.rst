release-1.2: the release run
============================

``make signoff`` ran from a clean checkout of commit e998a4d under the
project's own folder, with ``build`` linked to an empty folder, from 08:47
to 09:34 (46 min 36 s of wall time, 4 threads for the flow). It synthesized
the base RTL, built the base layout with its spare cells and its timing ECO,
checked the base against the checksum of run base-01, applied the patches of
eco/ to a copy of the RTL and testbench and synthesized that copy, made the
REFRESH clamp on the base's spare cells (``make spare-eco``), held the
release's grid to the base's, wrote the hand-off views, ran the sign-off
command on the release with ``--release``, since signoff/pending lists
nothing, and then every own check on the release. The commit holds the
sign-off record renewed on the same release (run signoff-10).

Verdict
-------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 6 s
  PASS  equiv        6 of 6 items passed, 100 s
  PASS  bench        20 of 20 items passed, 116 s
  PASS  frozen       9 of 9 items passed, 170 s
  PASS  coverage     3 of 3 items passed, 209 s
  PASS  rtl          6 of 6 items passed, 253 s
  PASS  power        4 of 4 items passed, 257 s
  PASS  gatesim      24 of 24 items passed, 347 s
  PASS  mutants      2 of 2 items passed, 412 s
  PASS  ir           2 of 2 items passed, 470 s
  PASS  lvs          11 of 11 items passed, 632 s
  PASS  drc          3 of 3 items passed, 666 s
  PASS  slack        57 of 57 items passed, 850 s
  PASS  clocks       36 of 36 items passed, 1009 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       46 of 46 items passed, 0 s
  SIGNOFF PASS aisne_dmc: 31 passed; not applicable: rebuilt, levels, faults

The base check printed ``base as signed off`` and the grid check ``grid as
in the base: 2 supply nets, every wire and via the same``. The frozen check,
against the base's final layout, read 0 cells added, 0 removed, 0 moved and
0 resized, and 58 nets rerouted. The equivalence check proved the release's
8,881 registers against the synthesis of the patched RTL, and the rtl check
the release against the patched RTL itself.

The own checks ran on the release and passed, eight steps of eight (``ci: 8
passed, 0 failed``):

================================  ====================================================================
check                             result
================================  ====================================================================
``scan-shift``                    CHECK PASS, 16 chains, the base's
``reset-x``, ``reset-x-rtl``      CHECK PASS, on the release netlist and the patched RTL
``check-ir-shift``                CHECK PASS shift 38.05 mW, IR drop 11.03 mV, 1.021% of 1.08 V,
                                  limit 1.6% (full traffic 21.66 mW); groups 0 to 3 24.1%, 19.5%,
                                  15.1% and 24.1% of the shift power
``check-topmetal2``               CHECK PASS 0 TM2.bR violations, 0 TopMetal2 shapes
``check-scan-enable``             CHECK PASS scan_en latest 4.460 ns of 10.5 ns, 9,015 of 9,015 pins
``check-clock-slew``              CHECK PASS in each mode at each corner: worst 0.181 ns at slow,
                                  0.138 ns at typical and 0.121 ns at fast, limit 0.190 ns
``final-floorplan``               20 items pass, with the spares in use allowed: 17 free AND2s at the
                                  register bank, the expected change still in reach of every
                                  register, every free spare tied, none on a chain or clock net
``ir-picture``                    build/checks/ir.png drawn
================================  ====================================================================

The case of ``check-topmetal2-case`` failed as it must. After the run the
checkout was clean (``git status`` printed nothing).

The kit's extra DRC rules, which the release bars leave out above 10,000
cells, ran with the LVS and antenna checks on the release made by ``make
spare-eco`` in the working checkout's build of the same commit, made
before the release run and apart from its clean checkout, whose cells,
places, nets, wires and grid give the same checksum as this run's release (run
drc-03, ``--only drc,lvs,antenna`` without the release bars, 75 min 27 s)::

  PASS  antenna      1 of 1 items passed, 38 s
  PASS  lvs          11 of 11 items passed, 490 s
  PASS  drc          3 of 3 items passed, 4525 s
          note: density was not checked

The ECO
-------

``make spare-eco`` took 29 spares for the 29 gates of
eco/refresh_clamp.gates, 28 of them in the register bank's cluster
``north3`` and one NOR2 in the light cluster ``north2``, at most 284 um from
the centre of the pins that each joins (limit 450 um). No spare diode was
needed: the routed release has no antenna violation.

==================  ======  ================================================
spare cell          taken   gates
==================  ======  ================================================
``and2_1``          17      16 bits and one term of the comparison
``nor3_1``          3       comparison
``nor2_1``          2       comparison
``buf_2``           2       ``clamp_within`` split into two loads of 8
``or2_1``           1       comparison
``nand2_1``         1       comparison
``o21ai_1``         1       bits 9 to 0 above 1092
``a21oi_1``         1       ``clamp_within``
``inv_1``           1       bit 10
==================  ======  ================================================

The stage touched 57 nets (29 new, the 16 D nets and the tie nets that the
spares left) and rerouted 58: the router also moved the wiring of one
untouched net, ``apb_reset_buffer_1_14_net`` of the APB reset tree. It added
6,255 um of wire. The frozen check counts the same 58.

``make eco-paths`` timed the 16 moved D pins and the 29 new nets with each
corner's extraction of the release:

=========  =====================  ====================  ====================
mode       setup at slow, ns      hold at fast, ns      new nets' worst slew
=========  =====================  ====================  ====================
func       +6.557                 +0.262                0.646 ns slow, 0.219 ns fast
shift      +7.274                 +0.346                the same
capture    +7.274                 +0.346                the same
=========  =====================  ====================  ====================

The release's timing of every mode and corner by ``make spare-eco`` counted
no slew, capacitance or fanout violation, and the sign-off's slack and
electrical checks passed.

Targets
-------

==============================================  =======================  ==================  ==================  ==================
target                                          specification or goal    release 1.1         base (base-01)      release 1.2
==============================================  =======================  ==================  ==================  ==================
standard-cell area                              at most 772,800 um2      759,727 um2         771,389 um2         771,389 um2
power at full traffic, slow corner              at most 22.20 mW         21.76 mW            21.66 mW            21.66 mW
setup in func, slow                             at least +0.50 ns        +0.620 ns           +0.705 ns           +0.702 ns
hold, every mode, slow and fast                 met                      +0.017 ns           +0.009 ns           +0.011 ns
shift power at 50% toggle                       at most 40.13 mW         38.18 mW            38.05 mW            38.05 mW
largest shift group's share                     at most 25.9%            24.4%               24.1%               24.1%
shift groups apart                              at most 10%              8.9%                8.9%                8.9%
static IR drop, full traffic                    at most 1.6%             0.57%               0.59%               0.59%
static IR drop, shift                           at most 1.6%             1.01%               1.02%               1.02%
reset tree levels, core and APB                 at most 8                7 and 3             7 and 3             7 and 3
recovery in func, slow corner                   at least +0.375 ns       +3.995 ns           not measured        +4.025 ns
hand-off full-traffic power against sign-off    within 5%                21.67 against 21.76 not written         21.57 against 21.66
DFI data bus busy                               at least 75%             79.4%               79.4%               79.4%
idle read latency                               at most 6 cycles         5 cycles            5 cycles            5 cycles
die                                             as released             2,590 x 1,626 um    2,590 x 1,626 um    2,590 x 1,626 um
utilization                                     within the check's       50.7%               51.0%               51.0%
                                                bounds (49.5 to 54.5%)
spare cells                                     at most 11,400 um2       none                11,360 um2          11,360 um2, 29 used
DRC (extra rules), LVS, antennas                clean                    clean               clean, main rules   clean (drc-03)
TopMetal2                                       none                     none                none                none
every own check                                 passes                   8 of 8              8 of 8              8 of 8
mutant and coverage bars                        hold                     pass                pass                pass
==============================================  =======================  ==================  ==================  ==================

Recovery is from ``make reset-report`` on the same release layout
(doc/integration.rst), and the base's was not measured apart. The
base's hand-off power was not written, since its views were written only to
sign it. The sign-off's clock figures: clock skew 0.334 ns (release 1.1:
0.402 ns), port register skew 0.229 ns (0.250 ns).

Cell classes
------------

Count and area of each class in the release, from ``make cell-classes`` on
this run's build, with each class's power at full traffic from the
sign-off's per-instance table of this run. The spare cells are a class of
their own.

==============  ===============================  ===============================  ============  ============
class           release 1.1, cells / um2         release 1.2, cells / um2         1.1, mW       1.2, mW
==============  ===============================  ===============================  ============  ============
flip-flops      8,881 / 564,460                  8,881 / 564,462                  12.210        12.183
lockup latches  8 / 232                          8 / 232                          0.011         0.006
clock gates     134 / 4,133                      134 / 4,133                      0.216         0.216
buffers         6,267 / 53,692                   6,506 / 58,251                   5.847         5.911
tie cells       1,593 / 11,561                   1,610 / 11,685                   0             0
inverters       4,552 / 36,740                   4,360 / 36,012                   1.500         1.402
delay cells     954 / 15,237                     717 / 11,387                     0.131         0.088
other logic     7,138 / 72,828                   7,137 / 73,011                   0.291         0.295
antenna diodes  155 / 844                        157 / 855                        0             0
spare cells     none                             948 / 11,360                                   0.00043
 in use                                          29 / 254
 free                                            919 / 11,106
SRAM macros     15                               15                               1.545         1.544
decaps          71,811                           70,819                           0.014         0.014
total                                                                             21.764        21.659
cells, area     29,682 / 759,727                 30,458 / 771,389
==============  ===============================  ===============================  ============  ============

The spare cells draw 0.43 uW at full traffic, leakage and the switching of
the clamp's inputs, whose APB writes reach them. Their 948 cells hold 60
flip-flops (3,810 um2), 20 clock gates, 20 muxes, 22 buffers, 62 diodes,
217 tie cells (1,575 um2) and 547 logic gates.

Bench lines changed
-------------------

The testbench of the release is tb/ with the patches eco/refresh_clamp_bench.patch
and eco/survivor_tests.patch. Run bench-clamp-01 lists every changed line of
the first with its reason, and run mutants-02 the checks of the second. In
short:

============================================  ================================================
change                                        reason
============================================  ================================================
new: writes of 1091, 1092, 1093, 0x7FFF and   the clamp's stored value, each after a write of
0xFFFF read back as 1091 and 1092             100
new: REF spacing at the DFI after commits of  the clamp applied, and a value below it applied
1091 and 0xFFFF (1091 and 1092 cycles)        as written
the field-width check of ``REFRESH`` expects  the clamp
1092, not 0x0000_FFFF
the read-write value of ``REFRESH`` is        0x1234 (4660) is above the clamp; 0x0434 keeps
0x0434, not 0x1234 (three checks)             what the three checks test
the model run waits for a REF before the      the case's 65535 is stored as 1092, so a refresh
commit that starts the case                   fell inside the replay
new checks for six mutant survivors           run mutants-02
============================================  ================================================

Each new clamp check was first seen failing on the release 1.1 RTL but the
read-back of 1091 and 1092 and the spacing at 1091, which check that the
clamp leaves smaller values alone and pass on release 1.1 by design
(bench-clamp-01).

Not run
-------

Density was not checked. Dynamic IR drop, crosstalk and current density were
not analysed, and the timing models keep one extraction's resistance at
every corner. The base's extra DRC rules were not run apart from the
release's. The cell area goal is met in one placement draw at 4 threads, by
1,411 um2.
