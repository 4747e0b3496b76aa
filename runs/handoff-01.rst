handoff-01: the hand-off IR report's full traffic power against the sign-off's
==============================================================================

The hand-off IR report (``make views-ir``) read 40.56 mW of full traffic power
on the final layout of release 1.0, where the sign-off's ``power_mw`` of the
same layout is 33.95 mW, so integration had two power numbers for one block.
This run compares the two instance by instance, finds the cause, and mends
the report's activity. Both estimates were taken on the release 1.0 layout
(``eco/6_final.def`` of commit 3645a21) and nothing else was rebuilt. The
report's per-instance power was written by a session that reads what
``scripts/ir_report.tcl`` reads (``sta::instance_power`` of every leaf
instance), and the sign-off's is in its ``power/instances.tsv``.

Cause
-----

Both estimates read the same slow corner Liberty of the cells and SRAMs, the
same extraction (the sign-off's ``slow_1p08V_125C.spef`` and the layout's
``parasitics/slow.spef`` differ only in their date line), and the same
workload, ``+test=workload +seed=1 +period_ns=7.1428``, counted over the
whole run of 23,307 clock cycles (166,462,165 ps in both). The clock tree
buffers, which depend on the clock's annotation and period, on the wire
loads and on the corner, agree to 0.0002 mW. Every class of cell but the
flip-flops and the SRAMs agrees to 0.002 mW:

===================  ========  ==========  ===========  ======================
class                count     sign-off    report,      report, this run
                                           before
===================  ========  ==========  ===========  ======================
SRAM macros          15        1.544 mW    10.828 mW    1.533 mW
flip-flops, latches  8,878     19.696 mW   17.025 mW    19.630 mW
buffers              8,475     11.777 mW   11.776 mW    11.775 mW
other cells          338,502   0.934 mW    0.936 mW     0.934 mW
total                          33.951 mW   40.565 mW    33.871 mW
===================  ========  ==========  ===========  ======================

Each SRAM but the three byte enable SRAMs agreed within 3 uW. Each of those
read about 3.15 mW against 0.01 to 0.13 mW::

  u_wbuf_adas.u_sram_mask.u_macro   sign-off  23.1 uW   report  3153.6 uW
  u_wbuf_cam.u_sram_mask.u_macro    sign-off 132.6 uW   report  3155.0 uW
  u_wbuf_cpu.u_sram_mask.u_macro    sign-off  11.9 uW   report  3153.3 uW

The activity build's log gave the reason: ``3 macros not traced:
u_wbuf_adas.u_sram_mask.u_macro, u_wbuf_cam.u_sram_mask.u_macro,
u_wbuf_cpu.u_sram_mask.u_macro``. The trace that gave the SRAM pins their
time high held the twelve 256x32 SRAMs and none of the 256x16 ones, so these
three kept MEN, WEN and REN high half the time, and an SRAM's clock energy is
tabled by those three pins (12 to 16 pJ a rising edge of a 256x16 SRAM's
port clock with MEN and WEN or REN high, under 0.5 pJ with MEN low). By unit, the
three write buffers read 2.80 to 2.94 mW high, and every other unit up to
0.25 mW low, in its flip-flops.

The flip-flops were low because every pin other than an SRAM's was taken as
high half the time. A flip-flop's clock energy is tabled by the state of D,
Q, SCE and ``RESET_B`` at the edge, and at half time high a quarter of the
edges are costed in reset and half in scan shift. For
``u_arbiter.credit[0][0]`` the sign-off's activity has D and Q low all the
run, ``RESET_B`` high 99.93% of it and SCE never high. This run's time high
of ``RESET_B`` and SCE alone, with every other pin left at half, returns
0.65 mW of the 2.61 mW, and the other pins' the rest.

The other candidates were measured and left out. The unannotated pins of the
old report (4,981 of 119,903) were 4,800 SRAM bus pins, which its netlist
parser skipped because they are connected by concatenation, and 181 antenna
diodes, which the netlist leaves out. The input bus pins took their
drivers' activity, which is the same figure, the read data outputs took
none, as they still do (below), and the diodes draw nothing. The clock
period, window, seed, corner and parasitics are equal as above. The
simulators' toggle counts agree too: the old estimate rebuilt from this
run's counts, with its two faults put back, reads 40.555 mW.

The share of each fault, measured from this run's activity with the one
fault put back:

==========================================================  ==========
activity                                                    full power
==========================================================  ==========
measured time high and toggles of every pin (this run)      33.871 mW
every pin but the SRAMs' at half time high                  31.260 mW
the byte enable SRAMs' pins at half time high               43.166 mW
both, as before                                             40.555 mW
==========================================================  ==========

Fix
---

The report takes the activity of the workload from one run of the testbench
on the final netlist in the simulator, four-state with the kit's cell models
(``make workload-activity``). The simulator writes the time at 0, 1 and x and
the toggle count of every net of the block and of every SRAM pin, and
``scripts/workload_activity.py`` gives each cell pin its net's figures and
each SRAM pin its own, buses included. It fails when the run's verdict is
not BENCH PASS, when a macro or a net on a cell pin has no activity, or when
a net's times do not add up to the run's length. A copy of the activity with
``u_wbuf_cam.u_sram_mask.u_macro`` taken out stopped it with ``macros without
activity: u_wbuf_cam.u_sram_mask.u_macro``, and a log ending in BENCH FAIL
with ``the workload run did not pass``. The activity took 13 min 37 s before,
in two Verilator builds and runs, and takes 12 s, and ``make views-ir`` took
6 min 39 s in all. The antenna diodes are the only pins left without
activity (181).

The remaining 0.080 mW lies at the SRAMs' read data outputs. The kit's SRAM
views give ``A_DOUT`` and ``B_DOUT`` a ``rising_edge`` arc from the clock,
and the power analysis leaves such an output with no activity, even one set
by hand. Their switching power (0.011 mW) and the D pins of the capture
registers that they drive (0.067 mW) are therefore missing. The sign-off's
power run reads these arcs as ``combinational``, and with its two SRAM
views the same activity reads 33.948 mW. The project keeps the kit's views,
and doc/integration.rst gives the cause.

Results
-------

From ``make views-ir FINAL=<release 1.0 eco folder>`` into a build of its
own::

  full: power_mw 33.87 internal 25.76 switching 8.04 leakage 0.072
  full: VDD       9.05   0.838      4.09   1.047       2.0  FILLER_386_612, Metal1, 304.3200, 1474.2000
  full: VSS       8.97   0.831      4.27   1.039       2.0  FILLER_384_4573, Metal1, 2205.6000, 1462.8600
  shift: power_mw 40.58 internal 28.34 switching 12.16 leakage 0.073
  shift: VDD      11.10   1.028      5.19   1.285       2.0  FILLER_386_612, Metal1, 304.3200, 1474.2000

==============================  ===============  ===============  ===============
figure                          before           after            sign-off
==============================  ===============  ===============  ===============
full traffic power              40.56 mW         33.87 mW         33.95 mW
against the sign-off            +19.5%           -0.24%
worst drop, VDD                 8.41 mV (0.78%)  9.05 mV (0.84%)  9.06 mV (0.84%)
worst drop, VSS                 9.94 mV (0.92%)  8.97 mV (0.83%)
pins with activity              115,915          120,715
shift power                     40.58 mW         40.58 mW
higher load, drop at 1.25x      1.29% (shift)    1.29% (shift)
activity run                    13 min 37 s      12 s
==============================  ===============  ===============  ===============

The shift load is unchanged and is now 20% above full traffic, so
``runs/ir.png``, which draws the higher load, stays as it is. The full
traffic VDD drop now matches the sign-off's to 0.01 mV. Why it rose while
the power fell, with power moved from the SRAMs to the flip-flops, was not
analysed.

A fresh clone of the branch then ran ``make views`` at 4 threads (19 min 14
s). Its final DEF and netlist equal release 1.0's byte for byte, and its IR
reports read the same figures. It then ran the own checks and the IR picture
as ``make signoff`` runs them after the sign-off command (``ci: 7 passed, 0
failed``, 5 min 23 s). The picture went to ``build/checks/ir.png``, and
``git status`` listed no change and no new file outside the ignored
``build``. Before, the same step rewrote ``runs/ir.png``, the only file that
the release's ``make signoff`` changed.

Not run
-------

The sign-off command itself was not run, so its own writes were not seen
here. ``make ir-picture`` was drawn into the build folder only, and
``runs/ir.png`` was not redrawn. Glitch power stays out of both estimates,
which simulate without cell delays.
