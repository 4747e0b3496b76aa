eco-03: release 1.3's pick stop as the second metal revision
============================================================

``make spare-eco`` now makes the metal revisions that ``SPARE_ECO_REVISIONS``
lists, in order, each on the final layout of the one before. Flow variant
``release_1_2`` is the REFRESH clamp of ``eco/refresh_clamp.gates`` on the
base, made as in release 1.2 and checked against
``eco/release_1_2_layout.sha256``. Flow variant ``release`` is the pick stop
of ``eco/refresh_stop.gates`` on that layout, routed with every other wire
held, on Metal2 and Metal3 alone. The runs below used a copy of a build of
the base whose layout gives the checksum of run base-01 (``base as signed
off``), at 4 threads.

Machinery test
--------------

Until the change's description had been reviewed, the held-wiring stage was
tested with a description of its own, kept in the build folder and never
committed: an inverter, an AND2 and a NOR2 on the net of
``u_regs.u_apb.init_wait[3]``, the NOR2's output left open, and a ``tie``
line that moved ``u_wbuf_cpu.u_sram_mask.u_macro/A_DLY`` from its tie-high
to a tie-low. It ran as the only revision on release 1.2's layout, and then
as the second revision of a whole ``make spare-eco``::

  [INFO FLW-0974] gate probe_inverted: spare_cpu4_inv_0 (sg13g2_inv_1), 357.45 um
  [INFO FLW-0974] gate probe_gated: spare_north3_and2_2 (sg13g2_and2_1), 100.946 um
  [INFO FLW-0974] gate probe_out: spare_cpu4_nor2_0 (sg13g2_nor2_1), 154.53 um
  [INFO FLW-0985] tie u_wbuf_cpu.u_sram_mask.u_macro/A_DLY: u_wbuf_cpu.u_sram_mask.u_macro_tie_13, 27.155 um
  [INFO FLW-0977] 3 spares connected, 0 pins moved, 1 pins tied, 9 nets touched
  [INFO FLW-0990] 30988 nets held, 9 nets to route on Metal2-Metal3
  [INFO FLW-0983] 9 nets touched, 8 nets with new wiring, none other, 1246.01 um of wire added
  wiring held: 9 nets differ from .../release_1_2/6_final.def, all of them among the 9 touched; cells, ports and grid the same

The ninth touched net, the open output, has no wire. The scratch design
routed the 9 nets in 2 s with no violation, and ``detailed_route
-check_only`` found none in the whole layout in 1 s. The revision alone,
with its GDS, extraction and the nine timing sessions, took 67 s, and the
two revisions 1 min 35 s. With the rule that a base net which only gains
pins keeps its wiring, the test gave 1,243 um: the tie-low's net kept its
Metal2 wire and got a branch, and the net of ``init_wait[3]``, which has
wire on Metal4 and Metal5, was routed anew on Metal2 and Metal3.

Release 1.2's layout
--------------------

The first revision took the same 29 spares as release 1.2, touched the same
57 nets, gave 58 nets new wiring (the 57 and ``apb_reset_buffer_1_14_net``)
and added 6,254.955 um of wire. Its layout gives release 1.2's checksum::

  3a0a5294cc6d367550464e4ad4b4e6b5b7636b07b02628eb0c7cf8056fcafb0f  359759 cells, 31010 nets
  revision as released

Release 1.3's revision
----------------------

The description of release 1.3 took three spares of the full cluster
``north4``, which stands east of the sequencer's timer logic:

==================  ========================  ==================  ========================
gate                spare                     place, um           from its pins' centre
==================  ========================  ==================  ========================
``stop_above15``    ``spare_north4_nand3_0``  2,303.28, 1,555.47  158.6 um (limit 450)
``stop_above7``     ``spare_north4_or2_0``    2,299.44, 1,559.25  110.5 um
``stop_near``       ``spare_north4_a21oi_0``  2,287.92, 1,555.47  98.0 um
==================  ========================  ==================  ========================

::

  [INFO FLW-0977] 3 spares connected, 1 pins moved, 0 pins tied, 13 nets touched
  [INFO FLW-0990] 30984 nets held, 13 nets to route on Metal2-Metal3
  [INFO FLW-0983] 13 nets touched, 13 nets with new wiring, none other, 6 of them extended by a branch, 1074.935 um of wire added
  wiring held: 13 nets differ from .../release_1_2/6_final.def, all of them among the 13 touched; cells, ports and grid the same

The 13 touched nets are the three new ones, ``_07164_``, which lost
``_15842_/D``, the tie nets ``spare_north4_tielo_2_net``, ``_4_net`` and
``_9_net``, which lost the spares' inputs, and six base nets that gained a
spare input: ``u_sequencer.refresh_count[1]`` to ``[3]`` and ``_07160_`` to
``_07162_``, the outputs of the base's comparison terms. These six kept their
wiring and got a branch each. ``_07164_`` was routed anew, and its new
wiring is its old wiring less the branch to ``_15842_/D``. No other net's
wiring changed, and no cell was added, removed, moved or resized. The
router cleared the one violation of its first pass, the whole layout's
check found none, no net breaks the antenna rule, and no spare diode was
taken. The
two revisions, with the GDS of each and the extraction and timing of the
release, took 1 min 22 s.

The touched nets' wiring lies on Metal2 (840.6 um) and Metal3 (572.0 um),
with 52 Via1 and 69 Via2 cuts, the kept wiring included. Compared net by net
with release 1.2's DEF, shapes were added on Metal1, Metal2, Metal3, Via1
and Via2, and removed on those and on Metal4 (4), Metal5 (1), Via3 (2) and
Via4 (2), all of them the removed branch of ``_07164_``: a via stack at
each end and a 115 um Metal5 run. TopVia1, TopMetal1, TopVia2 and TopMetal2
hold no signal shape in either layout, and ``make grid-check`` printed
``grid as in the base: 2 supply nets, every wire and via the same``.

Metal2 and Metal3 were chosen before the run. Release 1.2's 57 touched nets
hold 536 um of Metal2, 4,015 um of Metal3, 976 um of Metal4 and 4,793 um of
Metal5, since the clamp runs up to 450 um across the register bank to
sixteen D pins. This change's gates stand within 200 um of the pins they
join, and the six nets that gain a pin lie on Metal1 to Metal3 in release
1.2, so one vertical and one horizontal layer, the fewest that route any
net, were tried first, and routed it clean.

Timing
------

The release's timing of every mode and corner by ``make spare-eco``, worst
slack in ns, against the same report of release 1.2. No end fails, and no
slew, capacitance or fanout limit is broken in either:

========  ========  ===========  ===========  ==========  ==========
mode      corner    setup 1.2    setup 1.3    hold 1.2    hold 1.3
========  ========  ===========  ===========  ==========  ==========
func      slow      0.704        0.704        0.064       0.064
func      typical   1.963        1.963        0.045       0.045
func      fast      2.603        2.603        0.013       0.013
shift     slow      1.466        1.458        0.156       0.156
shift     typical   3.323        3.323        0.080       0.080
shift     fast      3.662        3.662        0.014       0.014
capture   slow      4.455        4.455        0.156       0.156
capture   typical   5.393        5.393        0.080       0.080
capture   fast      5.898        5.898        0.012       0.012
========  ========  ===========  ===========  ==========  ==========

``make eco-paths`` timed the moved pin ``_15842_/D``, which is an input of
the pick request's NOR4 and so timed through, the paths through the six
extended nets and ``_07164_``, which reach the count's reload into the
``refresh_count`` D pins and the SCD pins of the count's chain, and the slew
on the three new nets. The same script on release 1.2's layout, with
``_07164_`` in the place of the new nets, gives the first column
(``count`` stands for ``u_sequencer.refresh_count``):

====================================  ==================  ==================
figure, worst                         release 1.2         release 1.3
====================================  ==================  ==================
setup through ``_15842_/D``,          +3.952 ns           +2.737 ns
func slow
hold through ``_15842_/D``,           +1.171 ns           +1.378 ns
func slow
hold through ``_15842_/D``,           +0.417 ns           +0.462 ns
func fast
setup through the touched base        +2.050 ns at        +1.445 ns at
nets, func slow                       ``count[5]/D``      ``count[5]/D``
hold through the touched base         +0.190 ns at        +0.244 ns at
nets, func and shift fast             ``count[14]/SCD``   ``count[3]/SCD``
slew on the new nets, slow            0.160 ns            0.482 ns
                                      (``_07164_``)
====================================  ==================  ==================

The reload path loses 0.6 ns to the load of the new branch on ``_07160_``,
and keeps 1.4 ns.

Spare reach
-----------

``make final-floorplan`` on the release passed its 20 items. The expected
change is still in reach of every register: 3 ``sdfrbpq``, 1 ``slgcp``,
1 ``mux2``, 1 ``buf`` and 24 logic gates within 450 um at the fewest, the
logic gates at ``u_flop_buffer.deliver_data[52]``, and 17 free AND2s at the
register bank's fields. The 24 logic gates are the expected change's
figure, with none to spare.

Sign-off
--------

``signoff run signoff/aisne_dmc.toml -D layout=<release> --only
frozen,equiv,slack,power,ir,drc,lvs,antenna`` on the release, without the
release bars, so that the kit's extra DRC rules ran, took 87 min 24 s at
4 cores and passed all eight checks::

  PASS  antenna      1 of 1 items passed, 66 s
  PASS  equiv        6 of 6 items passed, 68 s
  PASS  frozen       9 of 9 items passed, 108 s
  PASS  slack        57 of 57 items passed, 891 s
  PASS  lvs          11 of 11 items passed, 1199 s
  PASS  power        4 of 4 items passed, 1440 s
  PASS  ir           2 of 2 items passed, 2957 s
  PASS  drc          3 of 3 items passed, 5242 s
          note: density was not checked
  figures: power_mw=21.662 period_ns=7.1428 setup_slack_ns=0.70218 hold_slack_ns=0.011376

==========================================  ==================  ==================
figure                                      release 1.2         this release
==========================================  ==================  ==================
frozen against the base: cells added,       0, 0, 0, 0          0, 0, 0, 0
removed, moved, resized
frozen: nets rerouted                       58                  71 (58 and 13)
frozen: TopVia1 to TopMetal2, base layers,  unchanged           unchanged
ports, pins, outline, clock tree
equivalence with the patched RTL's          8,881 registers     8,881 registers,
synthesis                                                       430 outputs
setup, func slow                            +0.702 ns           +0.702 ns
hold, worst of every mode and corner        +0.011 ns           +0.011 ns
recovery, func slow                         +4.025 ns           +4.025 ns
power at full traffic                       21.66 mW            21.66 mW
static IR drop at full traffic              0.59%               0.595% (6.43 mV)
cell area                                   771,389 um2         771,389 um2 (no cell
                                                                changed; size not run)
DRC with the extra rules, LVS, antennas     clean (drc-03)      clean
==========================================  ==================  ==================

The equivalence check proved the release against the synthesis of the RTL
with both releases' patches (``make eco-synth``, 17,758 cells). LVS compared
359,759 instances, 31,714 nets and 995 ports with no open or short, the
SRAMs as black boxes, and the DRC deck ran 862 rules with no marker.

Checks seen failing
-------------------

- ``layout_checksum.py --held-wiring`` on release 1.2 against the base, with
  the 57 nets that release 1.2 touched, stopped on the neighbour that the
  router moved::

    WIRING NOT HELD: .../release/6_final.def against .../eco/6_final.def: 1 nets that the revision does not touch differ: apb_reset_buffer_1_14_net

- ``layout_checksum.py --check eco/release_1_2_layout.sha256 --revision`` on
  the base's DEF printed ``REVISION CHANGED`` and exited 1.
- ``detailed_route -check_only`` on the machinery test's release with one
  new net's wiring moved by 240 nm found 20 Metal2 spacing violations.
- A ``tie`` line for a pin that is already tied high to high stopped the
  stage with ``[ERROR FLW-0984] line 1: u_wbuf_cpu.u_sram_mask.u_macro/A_DLY
  is already tied high``.
- In the first form of the kept-wiring rule every base net that only gained
  pins kept its wiring. The router, held to Metal3, routed the net of
  ``init_wait[3]``, whose wiring reaches Metal5, anew, and the stage stopped
  with ``[ERROR FLW-0991] ... the router moved 24 of its 29 shapes``. With
  the router's top layer at Metal5 it kept the net's wiring but split two
  of its boxes, and it put branches on Metal4, with Via3 and Via4. So only nets
  whose wiring lies on the revision's layers keep it, and kept wiring is
  compared by covered area, each via exactly.
- ``make final-floorplan`` read an empty layout folder (``aisne_dmc//``),
  since ``FINAL`` was set before the revisions were. It now follows them.

The chain of ``make signoff`` up to the views
---------------------------------------------

After the sign-off, ``make views`` ran in the same build in 21 min 49 s: the
timing ECO of the base, ``base as signed off``, the two revisions
(``revision as released``, then the same 13 nets, 1,074.935 um and
``wiring held``), ``grid as in the base`` and the hand-off views. The
release gave the same checksum as the run above,
``74e382c9e7264e22deb3bced7dc9da28fbf4887751dd65a27540136c9877cd80  359759
cells, 31013 nets``. The views' reports read setup +0.702 ns in func at the
slow corner, hold +0.011 ns at worst (capture, fast), 21.57 mW at full
traffic with 0.595% of static drop, and 38.50 mW in shift with 1.025%.

Not run
-------

The whole sign-off with the release bars and the own checks other than
``final-floorplan`` were not run on this release here, nor the bench, the
mutants and the gate-level runs. An earlier ``make views`` was stopped in
the base's timing ECO so that it would not rewrite the release while the
sign-off read it. The description of release 1.3 was taken into the
build only after its review had ended; before that only the patched RTL
was synthesized (``make eco-synth``).
