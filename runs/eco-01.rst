eco-01: capture-mode hold and one overloaded inverter
=====================================================

The ECO works on the routed layout of route-02, whose flow is left as it is.
``make eco`` runs ``flow/eco.tcl`` on ``6_final.odb`` of the base variant and
writes a flow variant of its own, ``eco``, which the flow's final report and
GDS merge then finish (``build/flow/results/ihp-sg13g2/aisne_dmc/eco``, with
the synthesized netlist and the three modes' constraints copied beside it).
``make eco-timing`` times both layouts in every mode at both corners, one
session each, with parasitics extracted from the routed wires.

Cause
-----

Sign-off's timing checks on route-02 left two misses. In capture mode the
four scan clocks are aligned, but the group trees are balanced in functional
mode only, so the read fanout (group 3) launches into the safety read buffer
(group 2) early. Five ends of u_flop_buffer.g_read_beat[*].value[*], each
fed from u_read_fanout.fill_data_saf[*], missed hold at the fast corner by
12 ps at most. The repair inverter rebuffer12538 (sg13g2_inv_2) drove 605 fF
against its 600 fF limit, counted once in each mode. The flow's report of the
base layout, extracted as below, lists nine ends under zero::

  u_flop_buffer.g_read_beat[11].value[26]$_DFF_P_/D (sg13g2_sdfrbpq_1)    1.07    1.06   -0.02 (VIOLATED)
  u_flop_buffer.g_read_beat[1].value[33]$_DFF_P_/D (sg13g2_sdfrbpq_1)    1.10    1.09   -0.01 (VIOLATED)
  u_flop_buffer.g_read_beat[11].value[20]$_DFF_P_/D (sg13g2_sdfrbpq_1)    1.08    1.07   -0.01 (VIOLATED)

The inverter drives three loads 290 to 890 um away (0.55 pF of wire in the
flow's extraction).

Fix
---

The script reads both corners' Liberty and the capture constraints, and
extracts the routed wires with the technology LEF's cut resistances (20 ohm
for Via1 to Via4). The database holds 2 ohm from the platform's wire
settings, and with that value the clock trees read up to 70 ps short at the
fast corner. Every end with less than 30 ps of hold slack at the fast corner
gets an sg13g2_dlygate4sd1_1 ahead of its data pin (insert_buffer with
-load_pins): 82 cells, all on u_flop_buffer read beats. Every driver loaded
past 90% of its capacitance limit at the slow corner moves to the next drive
strength of its family, which changed rebuffer12538 to sg13g2_inv_4 (limit
1.2 pF). The new and resized cells are legalized with every other cell
locked, the 132 nets on them lose their wires, and global routing
(incremental) and detailed routing follow. Detailed routing ended with no
violation and the antenna check with none. Fill cells are placed again.
Each step is saved (``eco_1_edit.odb``, ``eco_2_place.odb``,
``eco_3_route.odb``, ``6_1_fill.odb``).

A first pass padded ends under 30 ps as read with the database's 2 ohm cuts
(44 cells). Sign-off still failed two ends by 5 ps at most
(u_flop_buffer.g_read_beat[1].value[33] and g_read_beat[10].value[39]),
which that extraction read at +38 and +32 ps. With the LEF's cut resistance
the same ends read -12 and -2 ps, within 7 ps of sign-off.

Results
-------

Flow timing, extracted, worst slack in ns (failing ends):

========  ======  ==============  ==============  ==============  ==============
mode      corner  setup route-02  setup eco-01    hold route-02   hold eco-01
========  ======  ==============  ==============  ==============  ==============
func      slow    0.406           0.355           0.129           0.129
func      fast    2.415           2.415           0.037           0.037
shift     slow    1.006           1.006           0.195           0.195
shift     fast    3.483           3.483           0.031           0.031
capture   slow    0.700           0.700           0.056           0.083
capture   fast    4.337           4.337           -0.018 (9)      0.023
========  ======  ==============  ==============  ==============  ==============

No slew, capacitance or fanout limit is broken in any mode or corner after
the ECO. The functional setup path from cam_wdata_valid to
u_port_cam.wdata_ready lost 51 ps: the wire of net _02890_ on it is
unchanged, but its extracted capacitance rose from 206 to 224 fF beside the
rerouted nets.

=====================================  ==============  ==============
figure                                 route-02        eco-01
=====================================  ==============  ==============
sign-off hold, capture fast            -0.012 (5)      +0.025
sign-off setup, func slow              met             +0.173
capacitance over the limit             1 (605 of 600)  0
detailed route violations              0               0
antenna violations (router)            0               0
instances (no fill, no macros)         33,220          33,302
cell area                              802,300 um2     803,493 um2
=====================================  ==============  ==============

Sign-off run: ``signoff run signoff/aisne_dmc.toml -D
layout=build/flow/results/ihp-sg13g2/aisne_dmc/eco --only
slack,electrical,clocks,routing,antenna``. All five groups pass (slack 57 of
57 items, electrical 28 of 28, clocks 36 of 36, routing 6 of 6, antenna 1 of
1), and the verdict is PARTIAL because the other groups were left out.
Sign-off's worst slack in ns:

========  ======  =======  =======
mode      corner  setup    hold
========  ======  =======  =======
func      slow    0.173    0.142
func      fast    2.574    0.036
shift     slow    0.995    0.205
shift     fast    3.530    0.036
capture   slow    0.604    0.078
capture   fast    4.419    0.025
========  ======  =======  =======

The ECO script and its reports take about a minute; the sign-off run took
17 minutes. Not run on the ECO layout: the kit's DRC and LVS,
equivalence of the new netlist, IR drop, the scan shift simulation and the
remaining sign-off groups.
