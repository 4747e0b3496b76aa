signoff-02: whole sign-off on the eco-01 layout
===============================================

``signoff run signoff/aisne_dmc.toml -j 6 -D layout=build/snap2`` on a frozen
copy of the eco-01 layout (RTL of commit db9e8e2, layout scripts of commit
1d682f9), with the structure allowances and the power workload name that
signoff-01 called for. A second run of the slack, clock, placement, power and
IR checks with ``--record`` wrote runs/signoff.csv.

Every check that reported passed: lock, design, size, structure, equiv, rtl,
crossings, placement, macros, grid, routing, antenna, parasitics, corners,
slack (57 of 57), clocks (36 of 36), electrical (28 of 28), sdc, constrained,
exceptions, power, ir, lvs, bench, coverage, gatesim (24 of 24) and mutants.
DRC had not ended when this record was written: the kit deck's main, wells and
front and back-end runs and four of its six extra-rule runs reported no
violation, and two extra-rule runs were still going after 55 minutes.

===========================  =========  =========  =========
worst slack, ns              slow       typical    fast
===========================  =========  =========  =========
setup, func                  +0.173     +1.791     +2.574
setup, shift                 +0.995     +3.010     +3.530
setup, capture               +0.604     +3.059     +4.419
hold, func                   +0.142     +0.111     +0.036
hold, shift                  +0.205     +0.101     +0.036
hold, capture                +0.078     +0.046     +0.025
===========================  =========  =========  =========

=================================  ===================================
figure                             value
=================================  ===================================
power, workload run                35.76 mW (clock 12.50, macros 1.54)
static IR drop, workload           5.95 mV, 0.55% (limit 1.6%)
clock latency / skew               2.27 ns / 0.32 ns
clock slew at typical              86 ps
port skew                          0.16 ns
cell area / utilization            803,494 um2 / 51.7%
core / die                         2,569.9 x 1,602.7 um / 2,590 x 1,626 um
placed cells                       33,302
=================================  ===================================

The shift load, measured by the project's own ``check-ir-shift`` on the same
layout, is 37.85 mW with a drop of 6.37 mV (0.59%), so shift is the higher of
the two loads and both lie under the limit. The other own checks also passed on
this layout: the scan shift simulation of all 16 chains, the reset checks on
the netlist and the RTL, the scan_en tree (7.99 ns of 10.5 ns, 8,915 of 8,915
pins), TopMetal2 (no shape) and the floorplan check (7 of 7).
