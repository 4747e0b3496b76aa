timing-01: the ECO and its timing reports timed as sign-off times them
======================================================================

On one layout the flow's timing and sign-off's disagreed by far more than the
ECO's margins. In func at the slow corner the flow read +0.355 ns of setup
where sign-off read +0.173 ns (eco-01 and signoff-02), and +0.376 ns where it
read +0.082 ns (route-04 and signoff-05). This run finds the causes, changes
the ECO and its timing reports to time the routed layout as sign-off does,
and compares the two on the final layout. It ran on a build of its own at 4
threads. ``make layout`` there gave the layout of route-03b's flow (10 tracks
over at global route, detailed routing clean). ``make eco`` then ran once
with the old scripts and once with the new ones.

Sign-off's timing was taken with ``signoff run signoff/aisne_dmc.toml -D
layout=build/flow/results/ihp-sg13g2/aisne_dmc/eco --only slack`` and a
folder of its own, once on each ECO layout. Both runs passed 57 of 57 items
(765 s and 778 s).

Cause
-----

Sign-off's output folder shows what it does. ``parasitics/`` holds one
extraction by OpenRCX with the platform's rules (model 0) and the technology
LEF's cut resistances (Cont 22 ohm, Via1 to Via4 20, TopVia1 4, TopVia2 2.2).
It is written three times, with a capacitance unit of 1.12 pF at slow, 1 pF at
typical and 0.88 pF at fast, and the resistance is the same in all three.
Each session in ``timing/MODE/CORNER/`` reads that corner's Liberty and
parasitics, then the mode's SDC from the repository's root. It then
propagates every clock and reads the parasitics again. In func at the slow
corner, the constraints as read (``effective.sdc``) equal those that the flow
writes back, apart from the reference pins of the port delays. Both read the
same Liberty views, derates, uncertainty, loads and driving cells.

The flow's timing differed in three ways. Each was measured on the first ECO
layout of this build:

===================================  ============================================  ===========================================
difference                           effect                                        seen on
===================================  ============================================  ===========================================
one nominal extraction for both      slow corner's wire capacitance 12% low,       func slow setup +0.359 ns against +0.288
corners                              fast corner's 12% high                        with the scaling, and hold read high at fast
the router's own extraction          2.5% more capacitance a net than OpenRCX      shift slow setup +1.030 ns against +1.113
                                     with the same rules and cuts (the median,     with OpenRCX's parasitics, on a path of 32
                                     0.98 to 1.11 from the 5th to the 95th         short stages (cfg_rate[28] to credit[3][5])
                                     percentile)
constraints read before the          the port delays count from a register         hold from apb_pwdata[13] to init_wait[13]
parasitics                           chosen on the tree without wires              read +28.2 ps against +14.1 ps
===================================  ============================================  ===========================================

The worst setup path in func at the slow corner runs from
``u_rbuf_disp.u_sram_hi.u_macro/B_DOUT[2]`` through ``rebuffer11649`` to
``u_rbuf_disp.b_capture_hi[2]``. Stage by stage, the flow read a load of 182 fF
on ``rebuffer11649`` where sign-off read 205 fF, so its delay was 525 ps
against 559 ps and the wire to the D pin 58 ps against 70 ps. The capture
clock tree read faster for the same reason, and the slack was +0.359 ns against
+0.294 ns. In capture at the fast corner the flow's worst hold was +0.057 ns.
Sign-off read +0.014 ns at an end that the flow did not list::

  slack  min  hold  0  0.013560  u_regs.u_apb.init_wait[13]$_DFF_PN1_/D  apb_pwdata[13]

The ECO's margins of 50 and 60 ps for hold and its 90% capacitance rule made
up for these errors without removing them.

Fix
---

``flow/extract.tcl`` extracts a routed layout in openroad, which reads the
DEF, the same way: OpenRCX, the platform's ``rcx_patterns.rules`` (the same
file as the kit's), model 0 and the technology LEF's cut resistances. It
writes ``parasitics/nominal.spef`` in the layout's folder and copies it to
``slow.spef``, ``typical.spef`` and ``fast.spef`` with a capacitance unit of
1.12, 1 and 0.88 pF. ``flow/eco_timing.tcl`` times one mode at one corner in a
session of its own. It reads the corner's Liberty (typical takes the 1.2 V,
25 C files) and then the parasitics. After that it reads the mode's SDC,
propagates every clock and reads the parasitics again. Besides the summary and
the report, it lists the ends within 100 ps of hold and the drivers past 80%
of their capacitance limit. ``make eco`` extracts the routed layout, times it
in three modes at three corners, runs the ECO, and then extracts and times the
result. ``make eco-timing`` extracts and times both layouts again.

``flow/eco.tcl`` pads every end that any of the nine sessions lists under
10 ps of hold. It sizes every driver that any of them lists past 90% of its
limit. Its own session reads func at the slow corner, which gives the setup
slack of each end that gets a delay cell. The margins were derived again:

* Hold, 10 ps (was 50, and 60 from ports). The flow's hold now reads within
  1 ps of sign-off's. An end that shares its input net with a padded end
  moves, though: ``init_wait[9]`` lost 8.8 ps at slow and 3.4 ps at fast when
  ``refresh_interval[9]`` got its delay cell (a first try at 5 ps). No other
  unpadded end moved by more than 1.1 ps.
* Capacitance, 90% (unchanged). The reason is now the ECO's own rerouting,
  which raised an untouched net from 206 to 224 fF in eco-01. The slow corner
  binds, since the fast Liberty has the same limits and 0.88/1.12 of the load.

The first version of the new ECO checked capacitance in func only. There the
scan inputs are under case analysis and go unchecked, so it missed
``scan_in_buffer_1`` (sg13g2_buf_1), which drives 330 fF against 300 fF in
shift and capture. The lists of every mode and corner now cover it.

Results
-------

ECO on the final layout::

  [INFO FLW-0951] hold -0.013 ns, setup at slow 6.359 ns at u_rbuf_cpu.u_sram_lo.u_macro/A_DIN[7]
  [INFO FLW-0952] 8 delay cells for hold
  [INFO FLW-0954] scan_in_buffer_1 sg13g2_buf_1 drives 0.3296 of 0.3000 pF, now sg13g2_buf_2
  [INFO FLW-0955] 15 nets rerouted

The ends padded were ``A_DIN[7]`` of ``u_rbuf_cpu.u_sram_lo``, ``A_DIN[26]``
of ``u_wbuf_cam.u_sram_hi`` and six ``u_regs.u_apb`` registers fed from
``apb_pwdata`` (``refresh_interval`` and ``init_wait`` bits 9, 12 and 15).
The setup slack of every padded end was at least 6.36 ns. Detailed routing
and the antenna check ended clean. ``make eco`` took 2 min 3 s on 4 threads:
about 25 s for each of the two extractions, 18 timing sessions and the ECO,
final report and GDS.

Worst slack in ns on the final layout, with the flow's eco-timing reports
beside sign-off's, and the flow's minus sign-off's:

========  ========  ======  ========  =====  ======  ========  =====
mode      corner    setup   sign-off  diff   hold    sign-off  diff
========  ========  ======  ========  =====  ======  ========  =====
func      slow      0.280   0.294     -14    0.091   0.090     +1
func      typical   1.751   1.749     +2     0.100   0.100     0
func      fast      2.341   2.341     0      0.011   0.011     0
shift     slow      1.113   1.114     -1     0.081   0.082     -1
shift     typical   3.307   3.307     0      0.043   0.043     0
shift     fast      3.669   3.669     0      0.014   0.014     0
capture   slow      1.017   1.018     -1     0.081   0.082     -1
capture   typical   3.318   3.318     0      0.043   0.043     0
capture   fast      4.621   4.621     0      0.011   0.011     0
========  ========  ======  ========  =====  ======  ========  =====

Differences are in ps, from the flow's three decimals. Every slew,
capacitance and fanout count is 0 in the flow's reports. Sign-off's largest
capacitance is 43.6 of 64 fF at an SRAM output.

The one gap over 2 ps is setup in func at the slow corner, 14 ps on the
pessimistic side. With sign-off's own parasitics loaded, the router's timer
still reads that path 14 ps slower. It gives ``B_DOUT[2]`` a slew of 131 ps
where sign-off's OpenSTA gives 99 ps, with the same 28 fF load, and
``rebuffer11649`` then takes 573 ps against 559 ps. In every other mode and
corner that was compared (slow and fast), the two timers agree within 1.5 ps
on sign-off's parasitics.

Before and after, flow against sign-off on the same layout:

========  ======  ===============  ===============  ===============  ===============
mode      corner  setup before     setup after      hold before      hold after
========  ======  ===============  ===============  ===============  ===============
func      slow    0.359 / 0.294    0.280 / 0.294    0.125 / 0.154    0.091 / 0.090
func      fast    2.269 / 2.341    2.341 / 2.341    0.057 / 0.033    0.011 / 0.011
shift     slow    1.122 / 1.114    1.113 / 1.114    0.069 / 0.082    0.081 / 0.082
shift     fast    3.641 / 3.669    3.669 / 3.669    0.062 / 0.014    0.014 / 0.014
capture   slow    1.116 / 1.018    1.017 / 1.018    0.069 / 0.082    0.081 / 0.082
capture   fast    4.545 / 4.621    4.621 / 4.621    0.057 / 0.014    0.011 / 0.011
========  ======  ===============  ===============  ===============  ===============

"Before" is the old scripts' ECO layout timed by the old ``eco-timing``, next
to sign-off on that layout. "After" is the final layout. The old flow read
hold at the fast corner up to 48 ps high and setup in capture at slow 98 ps
high. The old scripts had no typical corner.

==================================  ==============  ==============
figure                              old ECO         new ECO
==================================  ==============  ==============
delay cells for hold                9               8
drivers sized                       1               1
nets rerouted                       not kept        15
sign-off worst hold, ns             +0.014          +0.011
sign-off func slow setup, ns        +0.294          +0.294
cell area (no macros, fill), um2    not kept        790,864
instances (no macros, fill)         not kept        32,587
==================================  ==============  ==============

Not checked
-----------

Only sign-off's slack group was run on the final layout. Clocks, electrical,
routing, antenna, DRC, LVS, IR, equivalence of the ECO's netlist and the scan
shift simulation were not. The sign-off run on the final layout came before
the typical corner was added to the ECO's lists. ``make eco`` with the typical
corner gave the same DEF (same checksum without its date line), since no end
reads under 10 ps at typical alone. The two helper versions that measure the
mean clock arrival choose different reference registers (for clk in func at
slow, ``g_read_beat[2]`` in the flow and ``g_write_beat[11]`` in sign-off).
Here this moved no port end by more than 1 ps, which was not shown for other
layouts. The hold margin comes from one layout's ECO. The ECO records the
setup slack of each padded end but does not refuse a cell on any figure. The
hand-off SPEF (``6_final.spef``) is still the router's nominal extraction.
