eco-02: the REFRESH clamp on spare cells
========================================

``make spare-eco`` makes the REFRESH clamp of release 1.2 on the final layout
of the base with spare plan 2 (the eco variant of commit dae2cb0, built at 4
threads). ``flow/spare_eco.tcl`` reads the gate description
``eco/refresh_clamp.gates``, gives each gate the nearest free spare of its
type within ``SPARE_ECO_DISTANCE`` (450 um), reroutes only the nets whose
pins changed, and writes flow variant ``release``, which the flow's final
report and GDS merge finish. The release folder holds the synthesis of the
patched RTL (``make eco-synth`` with ``eco/refresh_clamp_rtl.patch``) as the
equivalence reference. The stage, its GDS, the extraction and the timing of
nine sessions took 51 s.

Design
------

The first description took 30 spares, with the comparison ending in two OR2
and two AND2. Each of the two clusters nearest the register bank
(``north2`` about 250 um west and ``north3`` about 210 um east of the
registers' centre) holds one OR2, so the second OR2 came from the far
cluster and the comparison crossed the gap twice. On the base of commit
73a175c that version added 7,240 um of wire, and an AND2 driving across the
gap (about 450 um) gave 1.62 ns of slew at the slow corner. The kept description ends the comparison of bits 9
to 0 in an O21AI, which fits ``north3``, and joins bits 15 to 10 with a
NAND2, an inverter and an A21OI in ``north2``. On the same base it took 29
spares, 6,688 um of wire and 1.32 ns of slew. Every one of the 65,536
written values stores min(INTERVAL, 1092) in an evaluation of the
description.

Results
-------

The stage's summary (``reports/.../release/spare_eco.txt``)::

  [INFO FLW-0977] 29 spares connected, 16 pins moved, 60 nets touched
  [INFO FLW-0983] 60 nets touched, 61 nets with new wiring, 6737.375 um of wire added

=====================================  ======================================
figure                                 eco-02
=====================================  ======================================
spares used                            17 AND2, 3 NOR3, 2 NOR2, 2 BUF2, 1 OR2,
                                       1 NAND2, 1 O21AI, 1 A21OI, 1 INV
farthest spare from its pins           207 um (limit 450 um)
nets touched                           60: 29 new, 16 D nets, 15 tie nets
nets with new wiring                   61, the touched ones and
                                       ``apb_reset_buffer_1_2_net``
wire added                             6,737 um
detailed route violations              0
antenna violations, spare diodes used  0, none
cells added, removed, moved, resized   0 (checked by the stage)
=====================================  ======================================

Flow timing, extracted, worst slack in ns; no end fails in either layout,
and no slew, capacitance or fanout limit is broken:

========  ======  ==========  ============  =========  ===========
mode      corner  setup base  setup eco-02  hold base  hold eco-02
========  ======  ==========  ============  =========  ===========
func      slow    0.609       0.609         0.089      0.089
func      fast    2.663       2.663         0.021      0.021
shift     slow    1.321       1.321         0.122      0.123
shift     fast    3.591       3.591         0.012      0.013
capture   slow    4.594       4.586         0.096      0.096
capture   fast    5.897       5.894         0.010      0.010
========  ======  ==========  ============  =========  ===========

The clamp's paths end at the 16 D pins of ``u_regs.u_apb.refresh_interval``.
Their worst slack in ns, timed as above from a script of the run (shift and
capture time the D pins too, with scan_en only in the case analysis):

========  =========  ===========  =========  ===========
mode      setup      setup        hold       hold
          slow base  slow eco-02  fast base  fast eco-02
========  =========  ===========  =========  ===========
func      8.562      4.890        0.068      0.216
shift     9.285      5.617        0.168      0.315
capture   9.285      5.617        0.168      0.315
========  =========  ===========  =========  ===========

On the 29 new nets the largest slew is 1.339 ns at the slow corner, at the
input of the east buffer, against the library's 2.507 ns, and the largest
load 101.6 fF on ``clamp_within`` against its driver's 300 fF (0.451 ns and
81.6 fF at the fast corner).

Sign-off
--------

The base of commit eaadd35 named each spare tie net as its tie cell
(``spare_adas0_tielo_0``), and the sign-off's netlist reader stopped on it,
so on that base both checks ended in ERROR::

  ERROR frozen       0 of 1 items passed, 40 s
          error run: yosys exited with 1: .../frozen/start.v:412062: ERROR: Cannot add cell `\spare_adas0_tielo_0' because a signal with the same name was already created at .../frozen/start.v:21367.7-21367.26!

Commit dae2cb0 names the tie nets ``..._net`` and changes no cell or place
(``make base-check`` against d9cd9413...6514, 359,235 cells, passes on both
bases). The stage took the same spares and gave the same nets, wire and
timing on both. On the base of dae2cb0 ``signoff run`` with the release
configuration's draft ``[frozen]`` table and ``--only frozen,equiv``
passed both checks:

==============  =====================================================
check           result
==============  =====================================================
frozen          8 of 8 items: base_layers, ports, pins, outline,
                clock_tree, TopVia1, TopMetal1 and TopMetal2 unchanged
equiv           6 of 6 items, 8,881 registers against the patched
                RTL's synthesis
figures         cells_added 0, cells_removed 0, cells_moved 0,
                cells_resized 0, nets_rerouted 61
==============  =====================================================

The groups below ran on the same release made on a base of eaadd35 built
with the tie nets named as dae2cb0 names them, which has the same cells,
places, spares, nets and wire.
``--only slack,electrical,antenna,routing,structure`` on the same release
passed all five (slack 57 of 57 items, electrical 28 of 28, routing 6 of 6)
in 13 minutes::

  figures: wire_length_um=4.1124e+06 period_ns=7.1428 setup_slack_ns=0.6053 hold_slack_ns=0.009153

``--only drc,lvs`` passed both in 66 minutes: the kit's DRC deck with its
extra rules ran 862 rules with no marker (density not checked), and LVS
compared 359,235 instances, 31,602 nets and 995 ports with no open or
short, the SRAMs as black boxes. The scan chains written from the release
DEF equal the base's, and ``make scan-shift`` on the release netlist ended
CHECK PASS.

Checks seen failing
-------------------

- On release 1.1, which has no spares, the stage stops at the first gate:
  ``gate clamp_bits1to0_low: no free sg13g2_nor2_1 within 100 um ..., none
  is free``. On a stand-in base with 20 um it names the nearest free spare,
  31.3 um away.
- A register moved by one site after routing stops the stage with
  ``the cells or their places changed``.
- A forced antenna violation on ``clamp_within`` took a free spare diode
  13 um from the gate and routed clean.
- Against the unpatched RTL's synthesis, equiv fails 16 of 8,881 registers,
  the ``refresh_interval`` bits.
- With ``layers`` naming Metal1 to Metal5 and Via1 to Via4, the frozen check
  failed each of them with the new wires, because it holds the layers it
  names. The table names the layers that stay.
- ``make base-check`` stops on a DEF with one cell moved by a site.

Not run
-------

On the release layout: IR, power, clocks, rtl, the metal density and the
other sign-off groups, and the own checks but scan-shift. Slack,
electrical, routing, antenna, structure, DRC, LVS and the scan shift ran
on the copy of the base with renamed tie nets, not on the base of
dae2cb0.
