release-1.0: the release run
============================

``make signoff`` ran from a clean checkout of commit 3645a21 under the
project's own folder, with ``build`` linked to an empty folder, from 20:28 to
21:28 (59 min 39 s of wall time, 4 threads for the flow). It synthesized the
RTL, built the layout and its ECO, wrote the hand-off views with their timing
and IR reports, ran the sign-off command with ``--release``, since
signoff/pending lists nothing, and then every own check and the IR picture.
The layout is that of run route-07, bit for bit.

Verdict
-------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        20 of 20 items passed, 279 s
  PASS  gatesim      24 of 24 items passed, 471 s
  PASS  mutants      2 of 2 items passed, 590 s
  PASS  ir           2 of 2 items passed, 739 s
  PASS  lvs          11 of 11 items passed, 844 s
  PASS  drc          3 of 3 items passed, 920 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  slack        57 of 57 items passed, 1273 s
  PASS  clocks       36 of 36 items passed, 1433 s
  PASS  record       46 of 46 items passed, 0 s
  SIGNOFF PASS aisne_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record matched every figure of signoff-06, which ran on the same layout.
The own checks passed, seven steps of seven (``ci: 7 passed, 0 failed``):

================================  ====================================================================
check                             result
================================  ====================================================================
``scan-shift``                    CHECK PASS, 16 chains
``reset-x``, ``reset-x-rtl``      CHECK PASS
``check-ir-shift``                CHECK PASS shift 40.13 mW, IR drop 11.06 mV, 1.024% of 1.08 V,
                                  limit 1.6%, shift/full 1.18 (full traffic 33.95 mW)
``check-topmetal2``               CHECK PASS 0 TM2.bR violations, 0 TopMetal2 shapes
``check-scan-enable``             CHECK PASS scan_en latest 5.076 ns of 10.5 ns, 8975 of 8975 pins
                                  reached, 0 macro control pins reached; the rise 4 ns after capture
                                  needs more than 0.787 ns at the fast corner and 1.511 ns at the slow
``final-floorplan``               8 items: 8 pass, 0 not judged yet, 0 fail
``ir-picture``                    runs/ir.png drawn
================================  ====================================================================

The case of ``check-topmetal2-case`` failed as it must (1 TM2.bR violation in
6 shapes).

The macros' test at the final netlist
-------------------------------------

The scan shift simulation (``make scan-shift``) shifted every one of the 16
chains of the final netlist at the real stagger, through the pause and a
capture cycle, and read back each chain's length and contents against the
chain definition: CHECK PASS. The sign-off's gate-level check ran the
bench's ``+test=bist`` on the final netlist, with a fault planted in every
macro in each of its runs and one fault that only the last read of March C-
finds, from three random starts and from all ones::

  gatesim final/test=bist,seed=1 pass passes from seed1, seed2, seed3, ones

Figures against the targets
---------------------------

=============================================  ======================  ================================
target                                         specification           release run
=============================================  ======================  ================================
DFI data bus busy, sustained mixed load        at least 75%            79.4%
idle read latency                              at most 6 cycles        5 cycles
setup, 140 MHz, slow corner                    slack 0 or better       +0.319 ns (fast +2.519 ns)
hold, every mode, slow and fast                slack 0 or better       +0.014 ns (shift and capture,
                                                                       fast)
shift, four clocks 5 ns apart                  setup and hold met      +1.032 ns, +0.014 ns
static IR drop, full traffic                   at most 1.6%            0.84% (9.06 mV) at 33.95 mW
static IR drop, shift at 50% toggle            at most 1.6%            1.02% (11.06 mV) at 40.13 mW
utilization                                    52%                     51.7%
die                                            4,096,000 to            4,211,340 um2, 1.60:1
                                               4,264,000 um2
instances                                      about 32,000            33,382
scan                                           16 chains, four a       554 and 555 flip-flops,
                                               shift clock             8 lockup latches
DRC, LVS, antennas                             clean                   clean (main rules; the extra
                                                                       rules in signoff-07)
TopMetal2                                      none                    none
=============================================  ======================  ================================

The hand-off views in ``build/views`` hold the GDS, DEF, LEF, netlist, SDC,
the slow, typical and fast SPEFs, nine timing models (func, shift and capture
at slow, typical and fast), the chain definition, a timing report of each mode
and corner (ten worst setup and hold paths) and the IR reports of both loads.
``runs/ir.png`` was drawn by the run's ``make ir-picture``.

Not run
-------

The kit's extra DRC rules, which a release of over 10,000 cells leaves out;
run signoff-07 ran them on the same commit. Density was not checked. Dynamic
IR drop, crosstalk and current density were not analysed, and the timing
models keep one extraction's resistance at every corner (the integration
notes, section Not analysed).
