route-01: global and detailed routing to GDS
============================================

The first global route (grt-01) used the layer cuts set at the floorplan
(Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15). It ended 4,421 tracks over
the cut capacity on 1,441 gcell edges, with free tracks on every one. The
congestion report put nearly all of it on the vertical layers at x = 929 to 950
and 1,656 to 1,670 um, the two 20 um column gaps of the macro field, through
which every north-south wire of the field passes (clock, scan, reset, BIST
and configuration nets among them). The router's summary counted 1,441 gcell
edges over the adjusted capacity by 4,421 tracks, each with free tracks.

A flat Metal2 cut of 0.3 over the whole die only halved it (3,254 tracks), so
the fault is local. The gaps hold no cells and need no tracks kept back for
pin access, so ``flow/pre_global_route.tcl`` now lifts the Metal2 and Metal4
cuts in the columns that hold the gaps and keeps them elsewhere. Detailed
routing then finished clean in its seventh pass.

=======================================  ==========  ==========
figure                                   grt-01      route-01
=======================================  ==========  ==========
overflow at global route, tracks         4,421       1,455
gcell edges over the cut capacity        1,441       606
setup WNS after repair (slow, GR RC)     +0.517      +0.592
hold buffers added at global route       864         1,339
detailed route violations                not run     0
antenna violations after repair          not run     0 (327 repaired)
=======================================  ==========  ==========

The final layout (``6_final.def``, ``6_final.gds``), timed with the flow's
extracted parasitics:

================================  ======================
figure                            value
================================  ======================
setup WNS / TNS, slow             +0.259 / 0 ns
setup WNS, fast                   +2.511 ns
hold WNS, slow / fast             +0.036 / +0.052 ns
slew, capacitance, fanout         no violations
instances (no fill, no macros)    33,532
cell area                         798,753 um2
utilization                       51.5%
hold buffers / clock cells        3,311 / 2,414
floorplan check                   7 pass (16 chains of 550 to 551)
================================  ======================

Clock arrivals at the registers (slow, extracted, functional mode): g0 2.01
to 2.17 ns, g1 1.96 to 2.22, g2 1.91 to 2.18, g3 1.99 to 2.16, so 0.31 ns
across all four group trees; the macros 1.82 to 2.01; the APB tree 1.33 to
1.36 ns.

The layout picture is ``layout.png``. The global route is still over its cut
capacity at the column gaps (606 edges), although physical tracks remain and
the detailed router finished clean. The router counts one spacing fault on
TopMetal1 in the grid as outside its own check. Not run here: the kit's
KLayout DRC and LVS, the strict antenna deck, and sign-off's routing and IR
checks.
