handoff-02: SDC of each mode, the layout diff of release 1.2 and the spare reach after a revision
=================================================================================================

This run adds three things that release 1.3 needs and tries each on the
layouts that exist: the base's final layout (``eco``, checksum as in
``eco/base_layout.sha256``) and release 1.2's (``release``, checksum
``3a0a5294...`` with 359,759 cells and 31,010 nets, the release run's). No
layout was rebuilt. ``make hand-off-views FINAL=`` that release folder wrote
the views, ``make layout-diff`` compared the two layouts, and ``make
final-floorplan`` and ``make spare-reach-case`` ran the floorplan check. The
scripts are those of commits 8bd6be2, ac9ff93 and 28f0ece.

SDC of each mode
----------------

The hand-off held one SDC, ``aisne_dmc.sdc``, the constraints the layout was
finished with, which leave ``test_mode`` and ``scan_en`` free. The chip's
test-mode timing needs the constraints of shift and capture beside their
timing models. The committed ones count every port budget from the mean
clock arrival through the sign-off command's SDC procedure (``source
/opt/signoff/sdc.tcl``, ``at_mean_arrival``), so a copy would not read at
chip level. ``make hand-off-views`` now times each mode at the slow corner
in an OpenROAD session of its own and writes what the session resolved with
``write_sdc``. Each budget then names its clock and the reference pin that
the procedure picked. A fresh session reads the written file alone and fails
unless it sources nothing and gives the mode's own worst slack to 0.5 ps::

  constraints: aisne_dmc_func.sdc at slow, setup 0.702 ns, the mode's own 0.702 ns
  constraints: aisne_dmc_func.sdc at slow, hold 0.064 ns, the mode's own 0.064 ns
  constraints: aisne_dmc_shift.sdc at slow, setup 1.466 ns, the mode's own 1.466 ns
  constraints: aisne_dmc_shift.sdc at slow, hold 0.156 ns, the mode's own 0.156 ns
  constraints: aisne_dmc_capture.sdc at slow, setup 4.456 ns, the mode's own 4.456 ns
  constraints: aisne_dmc_capture.sdc at slow, hold 0.156 ns, the mode's own 0.156 ns

The same files were read at the fast corner against each mode's own
constraints timed there, where the procedure picks other reference pins (about
1,900 budget lines name another pin in each mode). The slack was the same to
the picosecond:

=========  ===============  ===============  ===============  ===============
mode       setup, own       setup, file      hold, own        hold, file
=========  ===============  ===============  ===============  ===============
func       2.603 ns         2.603 ns         0.014 ns         0.014 ns
shift      3.662 ns         3.662 ns         0.013 ns         0.013 ns
capture    5.898 ns         5.898 ns         0.011 ns         0.011 ns
=========  ===============  ===============  ===============  ===============

The files hold 2,990 lines (436 kB) in func, 21,062 (1.7 MB) in shift, whose
bound on the functional pins between groups is written pin by pin, and
3,000 (448 kB) in capture. Writing and reading back the three took about a
minute, side by side with one thread each. The whole ``make
hand-off-views`` took 16 min 22 s with other checks running beside it, the
timing and IR reports included, and its reports read the figures of the
integration notes (func slow +0.702 ns, full traffic 21.57 mW).

The read-back was seen to fail on two bad inputs. The func file with the
clock period changed from 7.1428 to 7.0 ns::

  Error: write_views.tcl, 286 aisne_dmc_func.sdc at slow gives setup 0.5594 ns, the mode's own constraints 0.7022 ns

and ``constraints/func.sdc`` itself, which sources the sign-off's procedures (the message of that
version of the script)::

  Error: write_views.tcl, 286 func.sdc at slow still sources a file or calls the helper

``aisne_dmc.sdc`` stays in the hand-off as before. It holds the clock-path
slew limit of 0.19 ns, which the mode files lack, and a chip flow of release
1.2 may read it by name. The integration notes say that it times no mode.

Layout diff of the base and release 1.2
---------------------------------------

``scripts/layout_diff.py`` reads both DEFs and lists every net whose pins or
wiring differ, with the shapes gone and new on each layer, wires and
patches by metal and vias by their cut layer. It then reads both GDS files
in KLayout and compares the cells, the top cell's instances (placed cells
and vias) and the top cell's shapes on each layer. The XOR runs only where
something differs: over the boxes of the changed shapes and of the changed
instances on the layers of their cells. The summary of base against release
1.2 (30 s)::

  cells: 359759; 0 added, 0 removed, 0 moved, 0 resized
  supply nets: 2; changed: none
  signal nets: 31010; 58 with changed wiring or pins (29 new, 28 reconnected, 1 rerouted)
  GDS cells: 331; every cell but the top defined alike
  top instances: 657723; 135 gone, 373 new (38 VIA_Via1_XY, 34 VIA_Via1_YY, 249 VIA_Via2_YX, 2 VIA_Via3_XX, 113 VIA_Via3_XY, 72 VIA_Via4_YX)

==================  =========  ===========  ============  ===================
layer               GDS        XOR um2      XOR polygons  nets with changes
==================  =========  ===========  ============  ===================
``Metal1``          8/0        0            0             0 (wires)
``Via1``            19/0       2.23         72            57
``Metal2``          10/0       129.26       212           58
``Via2``            29/0       8.90         249           57
``Metal3``          30/0       1,042.86     152           57
``Via3``            49/0       4.15         115           28
``Metal4``          50/0       230.26       88            28
``Via4``            66/0       2.60         72            21
``Metal5``          67/0       877.05       35            21
==================  =========  ===========  ============  ===================

No other layer differs, TopVia1 to TopMetal2 and the device layers
included. The 29 new nets are the clamp's gate outputs, the 28 reconnected
ones the base nets that gained or lost a pin and the spare tie nets that
lost theirs, and the one rerouted net, ``apb_reset_buffer_1_14_net``, kept
its pins. These are the 57 touched and 58 rerouted nets of run release-1.2.
Release 1.2 therefore cost the masks of Via1 to Via4 and Metal2 to Metal5.
Metal1 is in the list because the new Via1s carry Metal1 pads, but every
pad lies inside a cell pin, so its XOR area is 0. The base against itself
gave 0 nets and 0 layers.

The script stopped with exit 2 and a message on three bad inputs: a folder
without the layout, release 1.2's GDS cut to 20 MB, and its DEF cut to
40 MB::

  LAYOUT DIFF FAILED: no 6_final.def in build/nothing_here
  LAYOUT DIFF FAILED: cannot read GDS build/layout_diff/bad/6_final.gds: Unexpected end-of-file (position=19999998, record number=2017626, cell=aisne_dmc), in file: build/layout_diff/bad/6_final.gds in Layout.read
  LAYOUT DIFF FAILED: build/layout_diff/bad3/6_final.def: no NETS section

Spare reach after a revision
----------------------------

The floorplan check failed whenever a register had fewer free spares in
reach than the expected change, so a revision that leaves some registers
short could not pass. It now writes the counts of every register to
``spare_reach.tsv``, names every short register with what it lacks and what
it finds, and, with ``--allow-used-spares``, passes while naming them. The
base mode still fails on any. On release 1.2 (``make final-floorplan``,
14 s) no register is short::

  PASS  reach logic        24 free logic within 450 um of u_flop_buffer.deliver_data\[52\]$_DFF_P_, the fewest of any register (expected change 24)
  PASS  reach short        none of 8881 registers short of the expected change in free spares within 450 um
  PASS  reach bank and2    17 free and2 within 450 um of u_regs.u_apb.ctrl\[0\]$_DFFE_PN0P_, the fewest of the register bank's fields (limit 17 for 1 clamp of a 16-bit field)
  21 items: 21 pass, 0 not judged yet, 0 fail

The base gives the same reach items with 34 AND2s and passes its 21 items.

``make spare-reach-case`` copies the final DEF and puts every free spare of
cluster ``west1`` to use (``tests/cases/spare_cluster_used.py``). Each input
but a flip-flop's scan pins leaves its tie for the D net of the nearest
register, or for that register's clock net where it is a clock pin, so that
the chains and clock groups stay as they are. On release 1.2's copy the
release mode passes and names 175 registers of the safety port, for
example::

  PASS  reach sdfrbpq      0 free sdfrbpq within 450 um of u_port_saf.g_read.g_prefetch\[0\].value\[15\]$_DFF_P_, the fewest of any register (expected change 3, 153 registers below it, named below)
  PASS  reach short        175 of 8881 registers short of the expected change in free spares within 450 um, each named below, open after this revision
  21 items: 21 pass, 0 not judged yet, 0 fail
  short u_port_saf.g_read.g_prefetch\[0\].value\[0\]$_DFF_P_: lacks 2 sdfrbpq, 1 slgcp, 18 logic; finds 1 sdfrbpq, 0 slgcp, 1 mux2, 1 buf, 6 logic

The base mode fails on the same copy with 9 items, among them ``reach
short`` with the same 175 registers, and on a copy of the base made in the
same way with 8 (exit 1).

The first version of the case put the spares' inputs on the nearest
register's Q net. That broke a chain, and it showed a fault of the check: a
used clock gate with its output open put an empty net among the clock nets,
so every free spare without a clock pin read as clocked. The check now
skips an open output when it walks a clock tree.

Not run
-------

- No layout of release 1.3 exists yet, so its views, its diff against
  release 1.2 and its reach were not made.
- The mode files were compared at the slow and fast corners, not at the
  typical one, and were not read at chip level with the timing models.
- No sign-off ran.
