eco-04: the moved pin's old branch kept as a stub above Metal3
==============================================================

Release 1.3's revision (flow variant ``release``, ``eco/refresh_stop.gates``)
moves ``_15842_/D`` from ``_07164_`` to the new net ``stop_near``. In run
eco-03 the stage routed ``_07164_`` anew, on Metal2 and Metal3, and its new
wiring was its old wiring less the branch to the moved pin: a via stack at
each end and a 115 um Metal5 run. ``make layout-diff`` between release 1.2
and release 1.3 therefore found shapes removed on Via3, Metal4, Via4 and
Metal5, on that one net, while everything that the change adds lies on
Via1, Metal2, Via2 and Metal3. Four masks were changed only to take a wire
away.

Rule
----

With held wiring, a net that only loses pins and has wiring above the
revision's top layer now keeps that wiring as a stub on the net. From each
lost pin the stage cuts the net's wiring back, path by path and only on the
revision's layers, as long as what it cuts leads nowhere else, up to the
first via that leads above those layers. The wire or patch on which that via
lands stays. The cut must leave the net's other pins joined and touch no
lost pin, or the net is routed anew as before. The wiring kept above the
revision's layers is marked FIXED, the net is held with the untouched nets
in the scratch design, so the new nets are routed around the stub, and the
stage stops if the cut changed any shape above the revision's layers. The
specification's section Engineering changes states the rule.

On release 1.2's layout the stage cut 3 of the 20 paths of ``_07164_``: the
Via1 on ``_15842_/D``, the Metal2 patch over it and the Via2 above that.
The Metal3 patch under the kept Via3 stays, and touches nothing but that
via. The stub (the two Via3 with their Metal3 patches, Metal4 patches, Via4
and the Metal5 run from x = 2,243.52 to 2,358.72 um) hangs from the
source-side stack, whose Via2 lands on the Metal2 wire between
``_15841_/X`` and ``_16148_/B``::

  [INFO FLW-0993] net _07164_ loses 1 pins and keeps its wiring on Metal4, Metal5, Via3, Via4 as a stub: 3 of 20 paths cut on Metal2-Metal3 and below
  [INFO FLW-0990] 30985 nets held, 12 nets to route on Metal2-Metal3
  [INFO FLW-0983] 13 nets touched, 13 nets with new wiring, none other, 6 of them extended by a branch, 1 cut back to a stub, 1194.775 um of wire added
  wiring held: 13 nets differ from .../release_1_2/6_final.def, all of them among the 13 touched; cells, ports and grid the same

``stop_near`` reaches the pin as in eco-03: a Via1 on the pin at (2,358.72,
1,435.14), Metal2 up to y = 1,437.24 and a Via2 there, whose Metal3 lies 1.9
um from the kept Metal3 patch. Of the other touched nets only the new
branches of ``refresh_count[2]`` and ``[3]`` moved, by one to five tracks
on Metal2 and Metal3. The two revisions, with the GDS of each and the
extraction and timing of the release, took 1 min 37 s at 4 threads.

Masks
-----

``make layout-diff DIFF_BEFORE=.../release_1_2 DIFF_AFTER=.../release``,
before (eco-03's rule) and after:

==================  ========================  ========================
GDS layer           XOR, eco-03 rule, um2     XOR, this rule, um2
==================  ========================  ========================
Metal1              0 (shapes changed)        0 (shapes changed)
Via1                0.2827                    0.2827
Metal2              150.5699                  149.8950
Via2                1.6112                    1.5751
Metal3              96.6108                   96.3210
Via3                0.0722                    unchanged
Metal4              0.2898                    unchanged
Via4                0.0722                    unchanged
Metal5              23.0980                   unchanged
==================  ========================  ========================

::

  before: summary: 13 nets changed on Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5; GDS layers changed: Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing, Via3.drawing, Metal4.drawing, Via4.drawing, Metal5.drawing; 0 cells added, removed, moved or resized; supply nets changed: none
  after:  summary: 13 nets changed on Via1, Metal2, Via2, Metal3; GDS layers changed: Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing; 0 cells added, removed, moved or resized; supply nets changed: none
  after:  reconnected _07164_: Via1 -1 +0, Metal2 -1 +0, Via2 -1 +0

The revision's masks are Via1, Metal2, Via2 and Metal3. Metal1's shapes
change where new Via1 pads land inside cell pins, over the same area. The
touched nets hold 843.9 um of Metal2, 572.7 um of Metal3, 52 Via1 and 70
Via2 of new and kept wiring, and the stub's 115.2 um of Metal5 with two Via3
and two Via4, all as in release 1.2.

Checks
------

- The router's check of the whole layout (``detailed_route -check_only``)
  counted no violation. The stub's seven dead ends lie on fixed wire, which
  it lists apart and does not count (tools/README.rst).
- No antenna violation in the layout. At ``_16148_/B``, the gate left on
  ``_07164_``, the cumulative area ratio reaches 112.5 with the stub's
  Metal5, against the 17,856 that the rule allows with the driver's
  diffusion on the net.
- The stage's own checks passed: no cell changed, no untouched net's wiring
  changed (also on the final DEF), the routed nets on Metal2 and Metal3
  alone, kept wiring in place. ``make grid-check`` printed ``grid as in the
  base``.
- Flow variant ``release_1_2`` still gives release 1.2's checksum
  (``revision as released``), since it keeps the router's way.
- ``signoff run signoff/aisne_dmc.toml -D layout=<release> --only
  frozen,equiv,lvs,antenna,routing`` passed all five in 9 min 22 s::

    PASS  equiv        6 of 6 items passed, 33 s
    PASS  antenna      1 of 1 items passed, 74 s
    PASS  frozen       9 of 9 items passed, 156 s
    PASS  routing      6 of 6 items passed, 516 s
    PASS  lvs          11 of 11 items passed, 561 s

  Frozen counted 0 cells added, removed, moved or resized and 71 nets
  rerouted from the base. Routing found 0 of 31,013 signal nets open, 0
  shorts and 0 rule violations, and LVS compared 359,759 instances, 31,714
  nets and 995 ports with no open or short.

The release's timing by ``make spare-eco`` is the same as in eco-03 in every
mode and corner (func slow setup +0.704 ns, worst hold +0.012 ns in capture
at the fast corner, no slew, capacitance or fanout limit broken). ``make eco-paths``, on eco-03's release and on this
one:

====================================  ==================  ==================
figure, worst                         eco-03              eco-04
====================================  ==================  ==================
setup through ``_15842_/D``,          +2.737 ns           +2.737 ns
func slow
hold through ``_15842_/D``,           +1.378 ns           +1.378 ns
func slow
setup through the touched base        +1.445 ns at        +1.335 ns at
nets, func slow                       ``count[5]/D``      ``count[5]/D``
setup through the touched base        +4.938 ns           +4.905 ns
nets, func fast
hold through the touched base         +0.244 ns at        +0.244 ns at
nets, func and shift fast             ``count[3]/SCD``    ``count[3]/SCD``
slew on the new nets, slow            0.482 ns            0.482 ns
====================================  ==================  ==================

The reload path to ``refresh_count[5]`` passes ``_07164_``, whose wire
capacitance at the slow corner rises from 1.9 fF to 13.2 fF with the stub,
and loses 0.110 ns of its 1.4 ns.

The release's layout gives::

  d181e301a8895509abbdd16fcef842473904033b745f350e7478f7040248a1fc  359759 cells, 31013 nets

Checks seen failing
-------------------

- With the stub left ROUTED the stage stopped at the whole layout's check
  with ``[ERROR FLW-0978] the layout breaks routing rules``, seven dead ends
  of ``_07164_`` at the two stacks.
- A cut that also dropped the Metal5 path (a changed copy of the scripts in
  the build folder) stopped the stage with ``[ERROR FLW-0995] net _07164_:
  the cut changed its Metal5 shape at 2243420 1435040 2358820 1435240, and a
  cut may only take away shapes on Metal2-Metal3 and below``.
- With ``SPARE_ECO_LAYERS=Metal1-Metal1`` the Via1 on the lost pin lies above
  the revision's layers and stays, so the cut would still reach the pin, and
  the edit stage printed ``[WARNING FLW-0994] net _07164_: cut at the pins it
  loses, its wiring would not join its other pins or would still reach a
  lost one, so it is routed anew`` for it and the three tie nets.

The cut was also tried on the database of release 1.2 alone, on one sink of
every 50th signal net of three pins or more (267 nets). Every cut kept the
net's other pins joined, and none reached the removed sink.

Not run
-------

The sign-off's other checks (slack, power, ir, drc with the extra rules and
the rest), its own checks, the hand-off views, the bench and the mutants were
not run on this layout. The lock check was not run.
