release-1.1: the release run
============================

``make signoff`` ran from a clean checkout of commit d72438e under the
project's own folder, with ``build`` linked to an empty folder, from
03:08 to 03:51 (42 min 56 s of wall time, 4 threads for the flow). It
synthesized the RTL, built the layout and its ECO, wrote the hand-off views
with their timing and IR reports, ran the sign-off command with
``--release``, since signoff/pending lists nothing, and then every own check
and the IR picture into build/checks. Release 1.1 keeps release 1.0's
function, outline and targets, and adds the sign-off goals of at most
761,400 um2 of standard cells and at most 32.25 mW at full traffic, 5% below
release 1.0. The commit holds the sign-off record renewed on the same layout
(run signoff-08, below).

Verdict
-------

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        20 of 20 items passed, 269 s
  PASS  coverage     3 of 3 items passed, 331 s
  PASS  power        4 of 4 items passed, 362 s
  PASS  gatesim      24 of 24 items passed, 383 s
  PASS  mutants      2 of 2 items passed, 555 s
  PASS  ir           2 of 2 items passed, 583 s
  PASS  lvs          11 of 11 items passed, 685 s
  PASS  drc          3 of 3 items passed, 738 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  slack        57 of 57 items passed, 969 s
  PASS  clocks       36 of 36 items passed, 1108 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       46 of 46 items passed, 0 s
  SIGNOFF PASS aisne_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks passed, eight steps of eight (``ci: 8 passed, 0 failed``):

================================  ====================================================================
check                             result
================================  ====================================================================
``scan-shift``                    CHECK PASS, 16 chains
``reset-x``, ``reset-x-rtl``      CHECK PASS
``check-ir-shift``                CHECK PASS shift 38.18 mW, IR drop 10.95 mV, 1.014% of 1.08 V,
                                  limit 1.6%, shift/full 1.75 (full traffic 21.76 mW); groups 0 to 3
                                  24.0%, 19.3%, 15.0% and 24.4% of the shift power
``check-topmetal2``               CHECK PASS 0 TM2.bR violations, 0 TopMetal2 shapes
``check-scan-enable``             CHECK PASS scan_en latest 5.100 ns of 10.5 ns, 9015 of 9015 pins
                                  reached, 0 macro control pins reached; the rise 4 ns after capture
                                  needs more than 0.742 ns at the fast corner and 1.641 ns at the slow
``check-clock-slew``              CHECK PASS in each mode at each corner: worst 0.178 ns at slow,
                                  0.123 ns at typical and 0.109 ns at fast, limit 0.190 ns, 0 of
                                  13,353 to 13,357 pins over
``final-floorplan``               9 items: 9 pass, 0 not judged yet, 0 fail, the reset trees among
                                  them (core 7 levels, APB 3)
``ir-picture``                    build/checks/ir.png drawn
================================  ====================================================================

The case of ``check-topmetal2-case`` failed as it must (1 TM2.bR violation in
6 shapes).

After the run the checkout was clean (``git status`` printed nothing), since
the run drew its IR picture into ``build/checks/ir.png``.

The record
----------

Before the release commit, run signoff-08 ran the sign-off command with
``--record`` and ``--only bench,size,placement,routing,power,slack,constrained,exceptions``
on the same layout, built by ``make layout`` and ``make eco`` from the
commit de721df (whose layout inputs are those of d72438e), and renewed
runs/signoff.csv: SIGNOFF PARTIAL, 8 of 8 checks passed. The release run's
record check compares with those figures.

The kit's extra DRC rules, which the release bars leave out above 10,000
cells, ran on that same layout with the LVS and antenna checks (run drc-02,
``--only drc,lvs,antenna`` without the release bars, 70 min 35 s)::

  PASS  antenna      1 of 1 items passed, 36 s
  PASS  lvs          11 of 11 items passed, 575 s
  PASS  drc          3 of 3 items passed, 4234 s
          note: density was not checked

Targets against release 1.0
---------------------------

=============================================  ======================  ====================  ====================
target                                         specification or goal   release 1.0           release 1.1
=============================================  ======================  ====================  ====================
standard-cell area                             at most 761,400 um2     801,518 um2           759,727 um2
power at full traffic, slow corner             at most 32.25 mW        33.95 mW              21.76 mW
shift power at 50% toggle                      at most 40.13 mW        40.13 mW              38.18 mW
largest shift group's share                    at most 25.9%           25.9%                 24.4%
reset tree levels, core and APB                at most 8               41 and 6 (no tree)    7 and 3
recovery in func, slow corner                  at least +0.375 ns      +0.375 ns             +3.995 ns
tie cells                                      shared, 8 pins, 40 um   3,860 (one a pin)     1,593
hand-off full-traffic power against sign-off   within 5%               40.56 against 33.95   21.67 against 21.76
setup in func, slow                            at least +0.29 ns       +0.319 ns             +0.620 ns
hold, every mode, slow and fast                met                     +0.014 ns             +0.017 ns
shift groups apart                             at most 10%             8.9%                  8.9%
static IR drop, full traffic                   at most 1.6%            0.84%                 0.57%
static IR drop, shift                          at most 1.6%            1.02%                 1.01%
DFI data bus busy                              at least 75%            79.4%                 79.4%
idle read latency                              at most 6 cycles        5 cycles              5 cycles
die                                            as released             2,590 x 1,626 um      2,590 x 1,626 um
utilization                                    52%                     51.7%                 50.7%
instances                                      about 32,000            33,382                29,682
DRC (extra rules), LVS, antennas               clean                   clean                 clean
TopMetal2                                      none                    none                  none
=============================================  ======================  ====================  ====================

Reset recovery and removal are from ``make reset-report`` on the layout
of signoff-08, and the shift figures from ``check-ir-shift`` in this run.
The static drop at full traffic is 6.20 mV at 21.76 mW. The sign-off's
clock figures moved with the earlier SRAM clocks and the gated branches:
clock skew 0.402 ns (release 1.0: 0.306 ns), port skew 0.250 ns (0.191 ns),
latency 1.82 ns (2.15 ns), worst clock slew 87 ps at typical (63 ps), and
its clocks check passed.

The scan shift simulation shifted every one of the 16 chains of the final
netlist at the real stagger, through the pause and a capture cycle, and read
back each chain's length and contents against the chain definition: CHECK
PASS. The sign-off's gate-level check ran every bench run on the final
netlist, ``+test=bist`` among them with a fault planted in every macro, from
three random starts and from all ones: 24 of 24 items passed.

Cell classes
------------

Count and area of each class in the final layout, from ``make cell-classes``
on release 1.0's release build and on the layout of signoff-08, with each
class's power at full traffic from the sign-off's per-instance table.

==============  ===============================  ===============================  ============  ============
class           release 1.0, cells / um2         release 1.1, cells / um2         1.0, mW       1.1, mW
==============  ===============================  ===============================  ============  ============
flip-flops      8,870 / 563,743                  8,881 / 564,460                  19.684        12.210
lockup latches  8 / 232                          8 / 232                          0.013         0.011
clock gates     105 / 3,239                      134 / 4,133                      0.161         0.216
buffers         8,475 / 88,136                   6,267 / 53,692                   11.777        5.847
tie cells       3,860 / 28,014                   1,593 / 11,561                   0             0
inverters       3,110 / 19,726                   4,552 / 36,740                   0.243         1.500
delay cells     1,351 / 21,390                   954 / 15,237                     0.210         0.131
other logic     7,422 / 76,052                   7,138 / 72,828                   0.306         0.291
antenna diodes  181 / 985                        155 / 844                        0             0
SRAM macros     15                               15                               1.544         1.545
decaps          70,259                           71,811                           0.013         0.014
total                                                                             33.951        21.764
cells, area     33,382 / 801,518                 29,682 / 759,727
==============  ===============================  ===============================  ============  ============

The flip-flops draw 7.5 mW less because 2,048 of them now load only with
valid data behind 29 clock gates (run gating-01). The buffers lost 2,208
cells and 5.9 mW: the clock tree's leaves are sized to their load
(clocktree-01, clkslew-02), the core reset's 465 repair buffers became a
tree of 191 (reset-01, reset-02), and the hold buffers fell with the SRAM
clocks and the lower margin (repair-01, area-01). The inverters grew by
1,442 cells and 1.26 mW: the clock tree now holds 1,560 inverters drawing
1.24 mW, most of them below the clock gates, where release 1.0's tree held
none, since at the 0.19 ns slew aim the tree builder builds much of the tree
of inverters. The tie cells fell by 2,267
(ties-01), and the delay cells by 397.

What failed on the way
----------------------

The first integrated layout stopped in placement: the reset tree stage
refused an inverter on the APB synchronizer's output, which the gated RTL
gives (fixed in run reset-02). The next integrated layout met the power
goal but came to 768,293 um2 and left three output ends 4 ps short of hold
after its ECO (run area-01). The own clock slew check failed on every layout
with the clock slew limit until the tree stage sized the clock nets (runs
clkslew-01 and clkslew-02).

Not run
-------

Density was not checked. Dynamic IR drop, crosstalk and current density were
not analysed, and the timing models keep one extraction's resistance at
every corner (the integration notes, section Not analysed). The cell area
goal is met in one placement draw at 4 threads, by 1,673 um2.
