signoff-03: make signoff from a clean checkout
==============================================

``make signoff`` was run in one piece on a clean clone of commit 8ac9946:
synthesis, the layout through GDS, the timing ECO, the views, then
``signoff run signoff/aisne_dmc.toml`` on the final layout and the project's
own checks. The flow runs on 4 threads. The clone built the layout of
route-03b again (runs/route-03.rst): its final DEF equals route-03b's line
for line, and so do the figures that route-03b's ``--record`` run wrote to
runs/signoff.csv. The RTL is that of the freeze, commit db9e8e2.

Sign-off
--------

Every check but drc and record passed, and those two failed only on the
open-item list and the record file (see Verdict): lock,
design, size, structure, equiv, rtl, crossings, placement, macros, grid,
routing, antenna, power, ir, lvs, parasitics, corners, slack (57 of 57),
clocks (36 of 36), electrical (28 of 28), sdc, constrained, exceptions,
bench (20 of 20), coverage, gatesim (24 of 24) and mutants::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        20 of 20 items passed, 91 s
  PASS  gatesim      24 of 24 items passed, 206 s
  PASS  lvs          11 of 11 items passed, 554 s
  PASS  slack        57 of 57 items passed, 720 s
  PASS  clocks       36 of 36 items passed, 865 s
  PASS  sdc          37 of 37 items passed, 866 s


===========================  =========  =========  =========
worst slack, ns              slow       typical    fast
===========================  =========  =========  =========
setup, func                  +0.294     +1.749     +2.341
setup, shift                 +1.114     +3.307     +3.669
setup, capture               +1.018     +3.318     +4.621
hold, func                   +0.154     +0.100     +0.033
hold, shift                  +0.082     +0.043     +0.014
hold, capture                +0.082     +0.043     +0.014
===========================  =========  =========  =========

The worst setup path is a macro read, u_rbuf_disp.u_sram_hi B_DOUT[2] into
its capture register, and the worst hold the ``apb_pwdata`` ends of the
register bank in the test modes at the fast corner.

=================================  ===================================
figure                             value
=================================  ===================================
power, workload run                33.20 mW
static IR drop, workload           6.06 mV, 0.56% (limit 1.6%)
clock latency / skew               2.10 ns / 0.28 ns
clock slew at typical              65 ps
port skew                          0.17 ns
cell area / utilization            790,879 um2 / 51.3% of the core
core / die                         2,569.9 x 1,602.7 um / 2,590 x 1,626 um
placed cells                       32,588
=================================  ===================================

The latency, skew, slew and port skew come from the sign-off of the same
layout in route-03b's runs (the same DEF), whose figures this run repeats.

Own checks
----------

The own checks ran on the same layout in a clean clone built from commit
951d711, whose layout equals this one, and all passed:

======================  ==============================================================
check                   result
======================  ==============================================================
scan-shift              16 chains shifted and captured at the real stagger
reset-x, reset-x-rtl    no control output unknown after the resets
check-ir-shift          38.41 mW, 7.05 mV, 0.653% of 1.08 V (limit 1.6%)
check-scan-enable       latest scan_en pin at 4.643 ns of 10.5 ns, 8,915 of 8,915 pins
check-topmetal2         0 TM2.bR violations, 0 TopMetal2 shapes
check-topmetal2-case    fails on its bad case, as it must
final-floorplan         7 of 7: 1.60:1, 51.3%, keep-out empty, pins, macros, chains, layers
======================  ==============================================================

DRC
---

The kit deck ended clean on the final layout: every run, the main deck's
wells, front and back-end runs and all six extra-rule parts, found nothing.
The longest were the latch-up part (LU.c, LU.c1, flat on one core) and the
part with the well, diffusion, gate, implant and contact rules (6,860 s), and
the check took 13,465 s in all. The same deck had also ended clean on the
eco-01 layout (``--only drc``, 9,526 s).

Verdict
-------

The run ended ``SIGNOFF FAIL``, with 28 checks passed and two failed, and
neither failure is a fault of the layout::

  FAIL  drc          3 of 4 items passed, 13465 s
          fail pending/*: nothing fails under the pending row aisne_dmc:drc: remove the row
  FAIL  record       8 of 9 items passed, 0 s
          fail listed: 37 figures are not in runs/signoff.csv (--record writes them): bench_apb_reset_new_sets, ...
  SIGNOFF FAIL aisne_dmc (not signed off): 28 passed; failed: drc, record

The DRC row was removed from signoff/pending once this run showed the deck
clean. The record had been written from route-03b's placement, slack and
power alone. A run of ``--only bench --record`` added the bench's 31 figures
to runs/signoff.csv. A run of ``--only size,routing,constrained,exceptions --record`` on the same
layout then added the other six (``synth_cells``, ``wire_length_um``,
``timed_endpoints``, ``exceptions``, ``excepted_endpoints``,
``max_delays_ns``).

The make target's own checks, run after the sign-off on the same layout,
all passed (the table above). The block is therefore not signed off: no
run has yet ended ``SIGNOFF PASS``. The next ``make signoff`` from a clean
checkout should, since every other check passed on this layout, the layout is
rebuilt exactly, and the record now holds every figure; that run was not made
in this state.

A second ``make signoff`` on a clean clone of commit 51143be's tree with the
DRC row removed was started before this run ended. It compared with the
record as committed then, so it could not pass either, and it was stopped
during its DRC.
