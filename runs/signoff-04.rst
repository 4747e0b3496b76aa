signoff-04: SIGNOFF PASS from a clean checkout
==============================================

``make signoff`` was run in one piece on a clean clone of commit 2577fdc,
with an empty home folder: synthesis, the layout through GDS, the timing
ECO, the views, ``signoff run signoff/aisne_dmc.toml`` on the final layout
and the project's own checks. The flow runs on 4 threads. It started at
11:44 and ended at 16:01, of which DRC took 14,910 s. The layout is that of
route-03b again (runs/route-03.rst): its final DEF equals signoff-03's line
for line. The RTL is that of the freeze, commit db9e8e2.

The run ended ``SIGNOFF PASS``, and every own check passed, so the block is
signed off on this layout::

  PASS  drc          3 of 3 items passed, 14910 s
  PASS  record       46 of 46 items passed, 0 s
  SIGNOFF PASS aisne_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off
--------

Every check passed: lock, design, size, structure, equiv, bench (20 of 20),
crossings, placement, rtl, coverage, antenna, grid, gatesim (24 of 24),
macros, power, routing, mutants, ir, lvs, parasitics, electrical, slack (57
of 57), corners, clocks (36 of 36), constrained, exceptions, sdc, drc and
record. The checks frozen, rebuilt, levels and faults had nothing to judge
(one level, no ECO configuration, no fault list).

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

=================================  ===================================
figure                             value
=================================  ===================================
power, workload run                33.20 mW (clock 10.68 mW)
static IR drop, workload           6.06 mV, 0.56% (limit 1.6%)
clock latency / skew               2.10 ns / 0.28 ns
clock slew                         65 ps
port skew                          0.17 ns
cell area / utilization            790,879 um2 / 51.4% of the core
core / die                         2,569.9 x 1,602.7 um / 2,590 x 1,626 um
placed cells                       32,588 (18,213 at synthesis)
wire length / vias                 4,192,613 um / 272,016
coverage, lines / branches         99.8% / 99.0%
mutants caught                     100%
=================================  ===================================

The notes that the run printed are those of signoff-03: the power's activity
comes from a run without cell delays, the IR drop is static with ideal
supplies at the six TopMetal1 pins of each rail, LVS takes the SRAMs as
black boxes, the kit's extraction rules are nominal (max and min RC are the
capacitance times 1.12 and 0.88), and the router's checker skips some
LEF58_ENCLOSURE rules.

DRC
---

The kit deck ended clean, every run of it: the main deck's wells, front and
back-end runs and the six extra-rule parts. The latch-up part ran longest.

Own checks
----------

The make target ran them on the same layout after the sign-off, and all
passed::

  CHECK PASS shift 38.41 mW, IR drop 7.05 mV, 0.653% of 1.08 V, limit 1.6%, shift/full 1.16 (full traffic 33.20 mW)
  CHECK PASS 0 TM2.bR violations, 0 TopMetal2 shapes
  CHECK PASS scan_en latest 4.643 ns of 10.5 ns, 8915 of 8915 pins reached
  ci: 6 passed, 0 failed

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

The floorplan check counts utilization over the core rows (4,127,420 um2)
and the sign-off over the core outline, hence 51.3% against 51.4%.

Open and not checked
--------------------

Global routing of this layout ends 10 tracks over its adjusted capacity,
against the target of none. The sign-off's routing check judges the detailed
route, which is clean, so the miss stands in signoff/pending under a key of
the project's own. Its cause and a change that takes it to 3 tracks are in
runs/route-04.rst.

This run wrote the hand-off views of commit 2577fdc, with functional timing
models only. The models for every mode and the supply pins came later; they
do not touch the layout or the sign-off, and ``make hand-off-views`` wrote
them from this run's final layout afterwards.
