Aisne-DMC integration notes
===========================

Aisne-DMC is hardened as one flat block, ``aisne_dmc``, on IHP SG13G2. It
holds 15 two-port SRAM macros and, in release 1.2, 30,458 standard cells of
771,389 um2, where about 32,000 were planned. Of these, 948 cells of
11,360 um2 are spare cells. It uses Metal1 to Metal5 for signals and Metal5
and TopMetal1 for its power grid, and leaves TopMetal2 to the chip. Its
ports and registers are specified in the Aisne-DMC interface, and its
floorplan and clocking in the specification.

The figures in these notes are those of the release 1.2 layout (commit
e998a4d, run release-1.2) unless a section names another run. That layout is
made by ``make spare-eco`` on the base with spare plan 3 (run spares-02,
signed off by run base-01), and the views were written from it
by ``make hand-off-views``. Release 1.2 puts spare cells into the base
layers and makes one change of function on that base in the metal layers
alone: a write to ``REFRESH`` stores at most 1092 (`Spare cells and
engineering changes`_). The ports are unchanged.

Release 1.3 (commit c70a0ef, run release-1.3) makes a second change on
release 1.2's layout, on three spare cells and in Via1, Metal2, Via2 and
Metal3 alone: the sequencer takes no pick at the two edges before a due
refresh, as the specification gives. The change touches no path to or
from a port, and the sign-off's figures of release 1.3 equal those of
release 1.2 to their last digit but for shift setup at the slow corner
(+1.458 ns against +1.466 ns) and the full-traffic IR drop (6.43 mV against
6.42 mV), so the figures of release 1.2 below stand for release 1.3. Its
views are written in the same way from flow variant ``release``.

Release 1.0 held 33,382 cells of 801,518 um2 and release 1.1 29,682 cells of
759,727 um2 (run release-1.1). Release 1.1 gates the clock of the datapath
registers that hold valid data in only part of the cycles, distributes both
resets through planned buffer trees, lets one tie cell drive up to 8 nearby
constant pins (release 1.0 had 3,860 tie cells), and clocks the SRAMs
earlier than the registers around them. Release 1.2 keeps all of these. Its
logic has 1,610 tie cells (1,353 ``sg13g2_tiehi`` and 257 ``sg13g2_tielo``)
with at most 8 pins each, and the spare cells have 217 ``sg13g2_tielo`` of
their own.

Views
-----

``make views`` builds the hand-off views into ``build/views/`` from the final
layout, which is the routed layout after its ECO. The GDS, netlist, DEF and
``aisne_dmc.sdc`` are copies of the final layout's files. The SPEFs are copies of its
extraction at each corner, which the flow makes as the sign-off does, and the
abstract and the timing models are written from the DEF and these SPEFs. The
router's own extraction of the layout is not delivered. ``make signoff`` runs
``make views`` before the sign-off. ``make hand-off-views FINAL=folder``
writes the same views from a final layout that is already built, without
running the layout or the ECO, and ``VIEWS=folder`` puts them elsewhere.
The views of release 1.2 were written in this way from the base's final
layout after the engineering change, flow variant ``release`` of ``make
spare-eco`` at commit e998a4d (``release_1_2`` since release 1.3), in 18
minutes. ``make hand-off-views`` ends with
``make views-timing`` and ``make views-ir``, which write the timing and IR
reports of `Results`_ into ``reports/`` beside the views. The IR
reports need one run of the workload on the final netlist, which takes
under a minute, and a power grid analysis of each load, about 3 minutes
each.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - view
     - file
     - content
   * - GDS
     - ``aisne_dmc.gds``
     - Full layout, standard cells and macros merged in.
   * - LEF
     - ``aisne_dmc.lef``
     - Abstract with the outline, signal pins, supply pins and obstructions.
   * - Liberty
     - ``aisne_dmc_<mode>_<corner>.lib``, nine files
     - Timing model of the ports, one per mode and corner.
   * - netlist
     - ``aisne_dmc.v``
     - Verilog netlist of the final layout, scan chains stitched.
   * - DEF
     - ``aisne_dmc.def``
     - Final layout.
   * - SPEF
     - ``aisne_dmc_slow.spef``, ``aisne_dmc_typical.spef``,
       ``aisne_dmc_fast.spef``
     - Parasitics of the final layout at the slow, typical and fast
       corners.
   * - SDC of each mode
     - ``aisne_dmc_func.sdc``, ``aisne_dmc_shift.sdc``,
       ``aisne_dmc_capture.sdc``
     - Constraints of each mode as the timing tool resolves them on the
       final layout, each read on its own. See `Constraints`_.
   * - layout SDC
     - ``aisne_dmc.sdc``
     - Constraints the layout was finished with, the clock-path slew limit
       included. It times no mode of the chip.
   * - chain definition
     - ``aisne_dmc_chains.txt``
     - Port values of each mode, the test sequence, and each chain's ports,
       shift clock, length and cells in shift order with the lockup latches,
       for the test team. See `Chain definition`_.
   * - spare list
     - ``aisne_dmc_spares.txt``
     - Every spare cell with its cell type, place, state (free, used or tie)
       and the units nearest its cluster. See `Spare cells and engineering
       changes`_.
   * - timing reports
     - ``reports/timing_<mode>_<corner>.txt``, nine files
     - Ten worst setup and ten worst hold paths of each mode at the slow,
       typical and fast corners, and the worst path of each kind in full
       beside them (``.paths``).
   * - IR reports
     - ``reports/ir_full.txt``, ``reports/ir_shift.txt``
     - Power, worst static drop of each rail and where it lies, for the two
       loads.

The SPEFs come from one OpenRCX extraction with the platform's rules and the
technology LEF's cut resistances. It is written once for each corner, with
the wire capacitance scaled by 1.12 at slow, 1 at typical and 0.88 at fast
and the same resistance at every corner. The flow's ECO and its timing read
the same files, and ``make hand-off-views`` fails if the final layout lacks
one of them.

The abstract has the block's full outline. ``VDD`` and ``VSS`` are pins on
TopMetal1 only, and no pin or obstruction lies on TopMetal2 or in the
keep-out.

Timing models
~~~~~~~~~~~~~

There is a timing model for each mode of the sign-off at each of the corners
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, for example
``aisne_dmc_shift_typ_1p20V_25C.lib``. The library is named as the file,
without ``.lib``, and holds the cell ``aisne_dmc``.

.. list-table::
   :header-rows: 1
   :widths: 12 24 40 24

   * - mode
     - constraints
     - clocks
     - ``test_mode``, ``scan_en``
   * - ``func``
     - ``constraints/func.sdc``
     - ``clk`` and ``apb_pclk``
     - low, low
   * - ``shift``
     - ``constraints/shift.sdc``
     - ``scan_clk0`` to ``scan_clk3``, rising edges 5 ns apart
     - high, high
   * - ``capture``
     - ``constraints/capture.sdc``
     - ``scan_clk0`` to ``scan_clk3``, aligned
     - high, low

Each model holds the case analysis of its mode, so ``test_mode`` and
``scan_en`` have no arcs in any model. The chip must hold them as the table
gives. The change of ``scan_en`` between shift and capture falls in the pause
cycle that the Aisne-DMC interface, section Test mode, describes, and its
change back follows the capture edge as the `Test procedure`_ gives. No
model times either change.

Each timing model is written in an OpenROAD session that holds its corner
and mode alone, because with several corners loaded every model gets the
slow corner's clock-to-output. The session reads the DEF, the SPEF of its
corner (``slow_1p08V_125C`` reads ``aisne_dmc_slow.spef``, ``typ_1p20V_25C``
reads ``aisne_dmc_typical.spef`` and ``fast_1p32V_m40C`` reads
``aisne_dmc_fast.spef``) and the mode's constraints without their
``set_driving_cell`` line, since the model would otherwise count the input
drive into every arc. Clocks are propagated through the routed tree, so the
arcs include its latency. The SPEF is read again after the constraints, as
the sign-off does, because the output loads are timed wrongly until then.
The SRAMs have no fast view at -40 C, and the fast models use their view at
1.32 V and -55 C, the nearest.

``VDD`` and ``VSS`` are ``pg_pin`` groups of the types ``primary_power`` and
``primary_ground``. A ``voltage_map`` puts ``VDD`` at the corner's voltage
(1.08, 1.20 or 1.32 V) and ``VSS`` at 0 V, and every signal pin names the
two as its related power and ground pins. The timing tool writes them as
plain input pins, so ``scripts/liberty_supplies.py`` rewrites each model
after it is written, and the model's first line names that script.

The models of one mode have the same arcs, and those of release 1.2 have the
counts below, the same as those of releases 1.0 and 1.1.

.. list-table::
   :header-rows: 1

   * - mode
     - setup checks
     - hold checks
     - clock-to-output arcs
   * - ``func``
     - 511
     - 509
     - 438
   * - ``shift``
     - 527
     - 525
     - 438
   * - ``capture``
     - 530
     - 525
     - 438

The figures below are read from the models of the release 1.2 layout, each
of which reads its own corner's extraction. The latency
is the clock tree's, from the port to the registers and the SRAMs' clock
pins, and the clock-to-output is at a load of 1 fF. Both are given for a
rising edge at the clock port (``cell_rise``), the latency from the clock
pin's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The capture
models give the same latency as the shift models and the same
clock-to-output to within 0.2 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` latency
     - ``clk`` to ``dfi_cas_n_p0``
     - ``scan_clk0`` latency, shift
     - ``scan_clk0`` to ``scan_out[0]``, shift
   * - slow, 1.08 V, 125 C
     - 1.29 to 1.85 ns
     - 2.26 ns
     - 1.44 to 2.00 ns
     - 3.70 ns
   * - typical, 1.20 V, 25 C
     - 0.85 to 1.20 ns
     - 1.46 ns
     - 0.93 to 1.29 ns
     - 2.32 ns
   * - fast, 1.32 V, -40 C
     - 0.57 to 0.84 ns
     - 1.00 ns
     - 0.62 to 0.88 ns
     - 1.54 ns

The range of the latency is wider than release 1.0's (1.82 to 2.15 ns for
``clk`` at the slow corner), because the SRAMs take their clock from higher
up their trees than the registers, as `Clocks`_ describes. Release 1.1's
models gave 1.23 to 1.80 ns for ``clk`` and 2.08 ns to ``dfi_cas_n_p0`` at
the slow corner (run release-1.1).

Constraints
~~~~~~~~~~~

``aisne_dmc_func.sdc``, ``aisne_dmc_shift.sdc`` and ``aisne_dmc_capture.sdc``
hold the constraints of the three modes of the timing models, and the chip
times the block in test mode with them. The committed constraints
(``constraints/func.sdc``, ``shift.sdc`` and ``capture.sdc``) set each port
budget from the mean clock arrival at the block's registers, through an SDC
procedure of the sign-off command, so they do not read at chip level without
it. Each file is therefore written by ``write_sdc`` in an OpenROAD session
that times its mode on the final layout at the slow corner, as the timing
reports do. In it every budget is an input or output delay against the
mode's clock with a ``-reference_pin``, the clock pin of the register whose
arrival lies nearest the clock's mean arrival at that corner. The delays
then follow the block's routed tree at every corner. A chip that times the
block by its timing models needs only the clocks, the mode settings and the
port budgets of these files, since the models hold the block's arcs.

.. list-table:: Reference pins of the port budgets, release 1.2 (each the register's ``CLK`` pin)
   :header-rows: 1
   :widths: 16 16 68

   * - mode
     - clock
     - register
   * - ``func``
     - ``clk``
     - ``u_flop_buffer.g_write_beat[12].value[26]$_DFF_P_``
   * - ``func``
     - ``apb_pclk``
     - ``u_regs.u_apb.status_copy[7]$_DFF_PN0_``
   * - ``shift``, ``capture``
     - ``scan_clk0``
     - ``u_port_cpu.g_write.result_bad[3]$_DFFE_PN0P_``
   * - ``shift``, ``capture``
     - ``scan_clk1``
     - ``u_port_saf.g_entry[4].value[7]$_DFF_P_``
   * - ``shift``
     - ``scan_clk2``
     - ``u_flop_buffer.g_read_beat[9].value[31]$_DFF_P_``
   * - ``capture``
     - ``scan_clk2``
     - ``u_flop_buffer.g_read_beat[6].value[54]$_DFF_P_``
   * - ``shift``, ``capture``
     - ``scan_clk3``
     - ``u_port_disp.g_read.g_prefetch[1].value[39]$_DFF_P_``

``make hand-off-views`` reads each written file back in a fresh session of
its own, without the sign-off's procedures, and fails unless the file
sources nothing, calls none of them and gives the same worst setup and hold slack at the slow corner as
the mode's own constraints, to 0.5 ps. On the release 1.2 layout all three
gave the same slack at the fast corner too (run handoff-02), although the
procedure picks other reference pins there.

.. list-table:: Settings and clocks of each mode
   :header-rows: 1
   :widths: 12 30 58

   * - mode
     - case analysis
     - clocks
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, ``scan_in[15:0]`` 0
     - ``clk`` 7.1428 ns (140 MHz) and ``apb_pclk`` 20 ns, setup
       uncertainty 0.215 ns and 0.6 ns
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - ``scan_clk0`` to ``scan_clk3``, 20 ns, rising at 0, 5, 10 and 15 ns
   * - ``capture``
     - ``test_mode`` 1, ``scan_en`` 0
     - ``scan_clk0`` to ``scan_clk3``, 20 ns, all rising at 0 ns

Every mode has a hold uncertainty of 0.05 ns on each clock, propagated
clocks, derates of 0.95 early and 1.05 late on cells and nets, an
``sg13g2_buf_4`` driving every input and 10 fF on every output. The budgets
below are the outside delays, the maximum first and the minimum second.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 12 48 22 18

   * - mode
     - ports
     - clock
     - input and output
   * - ``func``
     - clients (``saf_*``, ``cpu_*``, ``adas_*``, ``cam_*``, ``disp_*``)
     - ``clk``
     - 2.9 and 0 ns
   * - ``func``
     - DFI (``dfi_*``)
     - ``clk``
     - 3.6 and 0 ns
   * - ``func``
     - APB (``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``)
     - ``apb_pclk``
     - 9.0 and 0 ns
   * - ``shift``, ``capture``
     - ``scan_in[4k]`` to ``scan_in[4k+3]`` and the same ``scan_out``
     - ``scan_clk<k>``
     - 8.0 and 0 ns
   * - ``shift``, ``capture``
     - CPU client and APB
     - ``scan_clk0``
     - 8.0 and 0 ns
   * - ``shift``, ``capture``
     - safety, ADAS and camera clients
     - ``scan_clk1``
     - 8.0 and 0 ns
   * - ``shift``, ``capture``
     - display client and DFI
     - ``scan_clk3``
     - 8.0 and 0 ns

Each exception bounds its paths with ``set_max_delay 7.0
-ignore_clock_latency`` and removes their hold check with ``set_false_path
-hold``.

.. list-table:: Exceptions
   :header-rows: 1
   :widths: 14 36 50

   * - mode
     - paths
     - reason
   * - every mode
     - from ``rst_n`` and ``apb_presetn``
     - In ``func`` the resets assert at any time and are released through
       a synchronizer in their own domain. In shift and capture the tester
       changes them only while the scan clocks are stopped.
   * - ``func``
     - to ``scan_out[15:0]``
     - No scan clock runs in functional mode, so the scan outputs are
       static.
   * - ``func``
     - between ``clk`` and ``apb_pclk``, both ways
     - The clocks are asynchronous. Their handshakes pass two-flop
       synchronizers, and the data they qualify is held from request to
       acknowledge. The core does not load its status set while it is in
       reset, so a core reset, which drops the status request, cannot change
       the set while the APB side may still capture it.
   * - ``shift``
     - from each scan clock to the ``D`` pins of the flip-flops and the
       ``GATE`` pins of the clock gates of every other group
     - With ``scan_en`` high neither captures anything in shift, and a
       functional path between groups would otherwise be held to the
       5 ns between their edges. The file lists the pins one by one, which
       makes it about 1.7 MB.

The layout SDC ``aisne_dmc.sdc`` is the one the layout was finished with:
the functional constraints with ``test_mode`` and ``scan_en`` left free and
given a zero delay on ``clk``, so that shift paths got hold repair, and the
clock-path slew limit of 0.19 ns. It stays in the hand-off as in earlier
releases, for the limit and for flows that read it, but it describes no
mode of the chip.

Checks
~~~~~~

``make views`` checks the abstract and the models as it writes them. Before
the abstract is written, it requires both supply pins on TopMetal1 alone and
no supply wire on TopMetal2, and the written file must have the die's size.
The constraints of each mode must have no ``set_driving_cell`` left, and each
model must have been written at its corner's voltage before its supply pins
are rewritten.

The abstract and the models are then read back, each mode's three models in
a fresh session of their own, because models of two modes for one cell clash
in OpenSTA. The LEF must give ``SIZE 2590 BY 1626``, the die of the final
DEF, and no obstruction or pin in the keep-out. Each model must read in
OpenSTA without a warning and have exactly the LEF's 993 signal pins. OpenSTA
must read ``VDD`` and ``VSS`` as supply pins, with the LEF's types and the
corner's voltage. The clock-to-output of each mode's probe must fall from the
slow to the typical to the fast corner: ``dfi_cas_n_p0`` from ``clk`` in
functional mode, and ``scan_out[0]`` from ``scan_clk0`` in shift and
capture. The SDC of each mode is read back as `Constraints`_ gives. The GDS,
netlist, DEF, layout SDC and SPEFs are copied as they are and not checked
here.

Results
-------

The figures below are from the release 1.2 layout, written by
``make hand-off-views``. The sign-off command's timing of the same layout,
run for its clocks check, read the same worst slack in every mode and
corner.

Timing
~~~~~~

Each mode is timed at each corner in an OpenSTA session of its own. The
session reads the final DEF, the mode's constraints with their 5% derate
and clock uncertainty, and the corner's cell and SRAM libraries. The clocks
are propagated through the routed tree. Parasitics are read from the
corner's extraction in the layout's ``parasitics`` folder (``slow.spef``,
``typical.spef`` or ``fast.spef``), before the constraints and again after
them, and the session fails if that file is missing. A report lists the ten
worst paths to distinct endpoints over every path group, with slack,
launching and capturing clock, startpoint and endpoint, and counts the
failing endpoints.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst setup slack
     - worst hold slack
     - failing endpoints
   * - ``func``
     - slow
     - 0.702 ns
     - 0.064 ns
     - 0
   * - ``func``
     - typical
     - 1.962 ns
     - 0.045 ns
     - 0
   * - ``func``
     - fast
     - 2.603 ns
     - 0.014 ns
     - 0
   * - ``shift``
     - slow
     - 1.466 ns
     - 0.156 ns
     - 0
   * - ``shift``
     - typical
     - 3.322 ns
     - 0.079 ns
     - 0
   * - ``shift``
     - fast
     - 3.662 ns
     - 0.013 ns
     - 0
   * - ``capture``
     - slow
     - 4.456 ns
     - 0.156 ns
     - 0
   * - ``capture``
     - typical
     - 5.393 ns
     - 0.079 ns
     - 0
   * - ``capture``
     - fast
     - 5.898 ns
     - 0.011 ns
     - 0

Release 1.1 read +0.620 ns of setup in ``func`` at the slow corner and
+0.017 ns of hold at worst (run release-1.1).

In ``func`` at the slow corner the worst setup paths start at client inputs
(``disp_rdata_ready`` to the display port's read counter
``u_port_disp.g_read.avail``). The core reset's recovery, among them in
release 1.0 at +0.375 ns, is +4.025 ns behind its planned tree
(`Resets`_). The worst hold paths in ``func`` end at SRAM inputs
(``u_rbuf_cpu.bist_addr_pin[4]`` to ``B_BIST_ADDR[4]`` of its upper SRAM,
+0.014 ns at the fast corner), since the SRAMs are clocked earlier than the
registers that feed them. In shift and capture at the slow corner the worst
hold paths end at the core's staging copy in the register bank, from the
bank's rate settings. At the fast corner they end at the core's
synchronizer of the status acknowledge in shift (+0.013 ns), and in capture
at the write select's ``mouth_saf`` register, from the safety flop buffers
of group 2 (+0.011 ns). The worst setup check in capture is the recovery of
the register bank's APB side from ``apb_presetn``, which reaches its
registers straight from the port in capture.

IR drop
~~~~~~~

The static drop is found by OpenROAD's power grid analysis at the slow
corner (1.08 V, 125 C), with each rail fed at its six TopMetal1 pins as
ideal sources, on the slow corner's extraction. The full traffic load comes
from the testbench's workload run (seed 1, ``clk`` at 7.1428 ns) on the
final netlist, four-state and without cell delays (``make
workload-activity``). The simulator counts the toggles and the time high of
every net and every SRAM pin over the whole run, reset included, and
``scripts/workload_activity.py`` gives each cell pin the figures of its net
and each SRAM pin its own. Both counts matter, because a flip-flop's clock
energy depends on the state of D, Q, SCE and ``RESET_B`` at the edge, and an
SRAM's on MEN, WEN and REN. In the shift load the output of every scan
flip-flop and lockup latch, and every ``scan_in``, toggles in half the shift
cycles, the clocks run at their own rate, and ``test_mode``, ``scan_en`` and
the tie cells hold their levels, as in the own check ``check-ir-shift``.
Every clock gate passes its clock in shift, so the shift load clocks every
scan flip-flop, the datapath gates' banks included. The
limit applies at 1.25 times the load, and a static drop scales with the
current, so the table gives the drop at the load and at 1.25 times it.

.. list-table::
   :header-rows: 1

   * - load
     - power
     - worst drop, ``VDD``
     - worst drop, ``VSS``
     - worst at 1.25 times the load
     - limit
     - worst place
   * - full traffic
     - 21.57 mW
     - 6.10 mV (0.565%)
     - 6.41 mV (0.594%)
     - 0.742%
     - 2%
     - ``VDD``: the west band (x 298 um, y 461 um). ``VSS``: the east band's
       west edge (x 2,206 um, y 1,470 um)
   * - shift
     - 38.50 mW
     - 11.07 mV (1.025%)
     - 8.76 mV (0.811%)
     - 1.281%
     - 2%
     - ``VDD``: the west edge of the core (x 11 um, y 960 um). ``VSS``: the
       east band (x 2,222 um, y 533 um)

The worst ``VDD`` drop of each load lies west of the outermost taps. The
loads include every spare cell, the free ones with their inputs tied and the
29 that the engineering change connects.

The table gives the release 1.2 layout. Its full traffic power is 0.09 mW
or 0.4% below the 21.66 mW that the sign-off's power check read on the same
layout and workload, and 0.19 mW or 0.9% below release 1.1's sign-off figure
of 21.76 mW (run release-1.1). On release 1.0's layout the two differed by
0.08 mW (run handoff-01), all of it at the SRAMs' read data outputs, which
the kit's SRAM views give as clocked outputs. The power analysis gives such
an output no activity, so its switching power and the state of the capture
register that it feeds are left out. The sign-off's power run reads these
arcs as combinational. The difference on the release 1.2 layout was not
broken down by cell class.

Until run handoff-01 this report read 40.56 mW for release 1.0's layout,
against the sign-off's 33.95 mW. Pins other than the SRAMs' were taken as
high half the time, and the three byte enable SRAMs (``u_sram_mask``) were
missing from the trace of the SRAM pins. The full traffic load now takes
the measured activity of every pin.

Shift is the higher load, 78% above full traffic. In release 1.1 full
traffic fell from 33.87 mW in release 1.0, mostly through the datapath
gates and the clock tree sized to its load, while shift, in which every
gate passes its clock, fell only from 40.58 mW. Release 1.1's reports read
21.67 mW and 38.63 mW (run release-1.1).

``make ir-picture`` draws the drop of ``VDD`` under the load with the higher
power over the block's outline, with the six ``VDD`` taps, the SRAMs and the
keep-out, from the same reports into ``runs/ir.png``. The picture's title
names the layout that it was drawn from.

Pins
----

The block is a rectangle near 1.6:1. Its pins sit on three edges, each group
next to the logic that serves it.

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - edge
     - ports
     - count
     - layer
   * - west
     - client ports, north to south ``cpu_``, ``adas_``, ``saf_``, ``cam_``,
       ``disp_``
     - 681
     - Metal3
   * - east
     - DFI, command and control to the north, then write data, with read
       data nearest the keep-out
     - 189
     - Metal3
   * - north
     - APB, ``clk``, ``rst_n`` and the test ports, in the middle three fifths
       of the edge
     - 123
     - Metal2
   * - south
     - none (supply pins only)
     - 0
     -

The exact pin positions are in the LEF. The DFI pins end above the keep-out,
so the PHY at the die edge reaches them without crossing it.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The macros' array supply
is joined to ``VDD`` inside the block. Each rail has six pins on TopMetal1,
three at the north edge and three at the south edge, at the ends of the
TopMetal1 straps nearest a sixth, a half and five sixths of the width. Each
pin is 8 um wide and 10 um long, centred 5 um inside the die edge. The
positions below are those of the release 1.2 abstract, the same as in
releases 1.0 and 1.1, and the LEF gives them for the layout that it comes
with.

.. list-table::
   :header-rows: 1

   * - rail
     - x of the pin centres
     - y of the pin centres
   * - ``VDD``
     - 461.3, 1,368.5 and 2,124.5 um
     - 5.0 um (south) and 1,621.0 um (north)
   * - ``VSS``
     - 385.7, 1,292.9 and 2,200.1 um
     - 5.0 um (south) and 1,621.0 um (north)

TopMetal2 is left to the chip. The chip's grid on TopMetal2 connects to these
pins. The block draws nothing on TopMetal2, so the chip's straps over it keep
the kit's TopMetal2 spacing rules on their own.

The block's share of the IR drop limit is 2% of the supply for each rail,
from its supply pins to its cells, at 1.25 times the higher of two loads. The
loads are full traffic on all five client ports and shift at 50% toggle on
the staggered scan clocks. In a hierarchy the drops of the levels add, so
this share covers the block alone, and the chip's grid from its pads to the
block's pins needs its own share on top of it. The block's drop was found
with its pins as ideal sources, and is given in `IR drop`_.

Keep-out
--------

A square at the southeast corner, with a side of a tenth of the block's
width, is left for the SoC's process monitor. The block puts no cells and no
wires on any layer there. With the die of 2,590 by 1,626 um the square has a
side of 259 um, from x = 2,331 um to the east edge and from the south edge to
y = 259 um. The abstract shows it as free of obstructions.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 12 24 44

   * - clock
     - frequency
     - source
     - use
   * - ``clk``
     - 140 MHz
     - the chip's clock generator
     - Core and DFI clock. The PHY takes its DFI signals on the same clock,
       so both must come from one source with their skew in the port
       budgets.
   * - ``apb_pclk``
     - 50 MHz
     - the chip's APB
     - Register bank. Asynchronous to ``clk``, and the block synchronizes
       every crossing.
   * - ``scan_clk0`` to ``scan_clk3``
     - 50 MHz
     - the SoC's test controller
     - Shift and capture. Rising edges 5 ns apart in shift and aligned in
       capture. Each must be a separate port driven on its own.

The block's timing assumes a clock uncertainty of 3% of the period for setup
and 50 ps for hold. Inside the block a clock multiplexer per group selects
``clk`` or the group's scan clock under ``test_mode``, and a further one
selects ``apb_pclk`` or ``scan_clk0`` for the register bank.

Below each multiplexer one tree is built on the functional clock, with a
gated branch below each of the block's 134 clock gates (36, 36, 32 and 30 in
groups 0 to 3, as the floorplan check counts them on the release 1.2
layout). Release 1.1 added 29 of them, which load the write select, the
read fanout and the six macro buffers only in the cycles whose data is used
(specification, section Datapath gating). Every gate passes its clock while
``scan_en`` is high. The 20 spare clock gates and 60 spare flip-flops have
their clock pins tied low and are on no tree. The tree builder bounds the
skew to 0.15 ns over the four group trees. On the release 1.2 layout the
sign-off's clocks check read a mean clock arrival at the port registers of
1.76 ns for ``clk`` and 1.11 ns for ``apb_pclk`` in func at the slow corner
(1.49 to 1.93 ns for the four scan clocks), a clock skew of 0.334 ns over all
registers with the SRAMs' earlier clock pins, and 0.229 ns between port
registers and their mean arrival (release 1.1: 1.69 ns, 0.402 ns and
0.250 ns, run release-1.1; release 1.0: 2.12 ns, 0.306 ns and 0.191 ns).

The SRAMs are clocked earlier than the registers around them, from a leaf
buffer of their own hung higher up their tree, so that their inputs meet
hold with fewer delay cells. The read data gains the time that the inputs
give up. On the worst hold path of ``func`` at the slow corner, the lower
SRAM of ``u_wbuf_cam`` takes the clock edge at 1.603 ns and the register that
feeds it at 1.652 ns (``reports/timing_func_slow.paths``). The hold repair
before routing leaves 20 ps of margin, and the ECO pads every end left under
10 ps. The worst hold slack is +0.011 ns, in capture at the fast corner
(`Timing`_).

The hand-off constraints limit the slew on the clock paths to 0.19 ns
(``set_max_transition -clock_path`` on ``clk`` and ``apb_pclk``). The tree's
leaves and the nets above them are sized to it, and it holds at every pin of
the clock network, multiplexers, buffers and clock gates included. The own check
``check-clock-slew`` reads every such pin of the final layout in each mode at
each corner with the corner's extraction, and on the release 1.2 layout it
read the worst slews below, with none of the 13,351 pins of the network over
the limit. The figures are the same in ``func``, shift and capture.

.. list-table::
   :header-rows: 1

   * - corner
     - worst slew at a clock pin
     - worst slew at a register, latch or SRAM clock pin
   * - slow, 1.08 V, 125 C
     - 0.181 ns
     - 0.134 ns
   * - typical, 1.20 V, 25 C
     - 0.138 ns
     - 0.088 ns
   * - fast, 1.32 V, -40 C
     - 0.121 ns
     - 0.061 ns

The check requires every register, latch and SRAM clock pin on the clock
network but the free spare flip-flops, whose 60 clock pins are tied off it,
as the specification, section Spare cells, requires, and which it counts
apart. Release 1.1 read 0.178 ns and 0.136 ns at the slow corner (run
release-1.1).

Port budgets
------------

Each port is timed with the chip's share of the cycle as an external delay,
counted from the mean clock arrival at the block's registers. Every input is
driven by ``sg13g2_buf_4`` and every output loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay
     - output delay
   * - client ports
     - functional
     - 2.9 ns
     - 2.9 ns
   * - DFI
     - functional
     - 3.6 ns
     - 3.6 ns
   * - APB
     - functional
     - 9 ns
     - 9 ns
   * - every port
     - shift and capture
     - 8 ns
     - 8 ns

No path runs combinationally from an input port to an output port, so the
chip needs no through-path budget.

Resets
------

``rst_n`` resets the core and ``apb_presetn`` the register bank. Both are
active low, asserted asynchronously and released through a synchronizer in
the block, so the chip needs no synchronizer of its own. Each must be held
low for at least 65 ns, alone or together with the other, with ``clk`` and
``apb_pclk`` running throughout. The effect of each is given in the
Aisne-DMC interface, section Resets. ``apb_presetn`` may be asserted alone.

The clients must be reset with ``rst_n``, so every client is in reset
whenever ``rst_n`` is asserted. A core reset loses the requests that it finds
in the block and the data of reads not yet delivered, and a client that kept
its state across it would pair its later write atoms and reads wrongly. After
a core reset software must commit the configuration and start the DRAM
initialization again. A client that is reset alone does not change the
block's view of it. Its accepted requests are still served and its read data
is still delivered. A client must not be reset alone while it has a write
atom in progress, since the block counts the beats that follow as the rest of
that atom.

In test mode ``rst_n`` and ``apb_presetn`` bypass the synchronizers. The chip
routes them to the tester or holds them high during test.

Each reset reaches the reset pins of its domain from the test-mode
multiplexer behind its synchronizer through a planned buffer tree, built
from the registers' places (specification, section Reset trees). The
synchronizers' own flip-flops take their reset from the port. In release
1.0 the core reset passed through repair buffers, up to 41 in series. The
figures below were measured by ``make reset-report`` on the release 1.2
layout, in ``func`` with its own extraction, slack in ns.

.. list-table::
   :header-rows: 1

   * - figure
     - core (``rst_n``)
     - APB (``apb_presetn``)
   * - reset pins
     - 925
     - 165
   * - levels, largest fanout
     - 7, 8
     - 3, 8
   * - buffers
     - 197 (50 ``sg13g2_buf_1``, 99 ``sg13g2_buf_2``, 48
       ``sg13g2_buf_16``)
     - 25 (21 ``sg13g2_buf_2``, 4 ``sg13g2_buf_16``)
   * - insertion delay, slow corner
     - 0.803 to 1.551 ns
     - 0.461 to 0.548 ns
   * - insertion delay, fast corner
     - 0.353 to 0.737 ns
     - 0.198 to 0.236 ns
   * - recovery, slow corner
     - +4.025
     - +17.611
   * - recovery, fast corner
     - +5.611
     - +18.682
   * - removal, slow corner
     - +1.604
     - +1.384
   * - removal, fast corner
     - +0.641
     - +0.505

The insertion delay runs from the multiplexer's output to the reset pins.
Recovery in ``func`` at the slow corner was +0.375 ns in release 1.0 and
+3.995 ns in release 1.1, whose core tree had 191 buffers (run
release-1.1). In capture the ports reach the trees directly, and recovery
there is +4.515 ns (core) and +4.456 ns (APB) at the slow corner. The spare
flip-flops have ``RESET_B`` tied low and take no reset from either tree.

Scan
----

The test ports are on the north edge: ``test_mode``, ``scan_en``,
``scan_clk0`` to ``scan_clk3``, ``scan_in[15:0]`` and ``scan_out[15:0]``. The
16 chains run from ``scan_in[n]`` to ``scan_out[n]``. The block buffers
``scan_en`` to every scan flip-flop and clock gate itself (9,015 pins), and
the spare flip-flops and clock gates have their ``SCE`` pins tied low. The
shift and capture protocol is specified in the Aisne-DMC interface, section
Test mode, and the chain definition gives the values that a tester needs.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` and ``apb_pclk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk0`` to ``scan_clk3``, rising at 0, 5, 10 and 15 ns of each
       20 ns cycle
   * - ``capture``
     - 1
     - 0
     - ``scan_clk0`` to ``scan_clk3``, rising together at 0 ns

Shift clock groups
~~~~~~~~~~~~~~~~~~

Every scan flip-flop belongs to the group of the scan clock that clocks it in
test mode, and chains 4k to 4k+3 are shifted by ``scan_clk{k}``. The counts
below are those of the chain definition of the release 1.2 layout, and the
floorplan check of the same layout gives the same. They are those of
release 1.1, since the spare flip-flops belong to no group and no chain and
the engineering change moves no flip-flop. The datapath gating of release
1.1 added 11 flip-flops for its enables, 8,881 in all.

.. list-table::
   :header-rows: 1
   :widths: 8 12 50 14 16

   * - group
     - clock
     - units
     - scan flip-flops
     - chains
   * - 0
     - ``scan_clk0``
     - CPU port (``u_port_cpu``), CPU and ADAS write and read buffers
       (``u_wbuf_cpu``, ``u_wbuf_adas``, ``u_rbuf_cpu``, ``u_rbuf_adas``),
       register bank (``u_regs``), reset synchronizers
     - 2,165
     - 0 to 3
   * - 1
     - ``scan_clk1``
     - safety, ADAS and camera ports (``u_port_saf``, ``u_port_adas``,
       ``u_port_cam``), BIST controller (``u_bist``)
     - 2,137
     - 4 to 7
   * - 2
     - ``scan_clk2``
     - safety flop buffers (``u_flop_buffer``)
     - 2,327
     - 8 to 11
   * - 3
     - ``scan_clk3``
     - display port (``u_port_disp``), camera write buffer (``u_wbuf_cam``),
       display read buffer (``u_rbuf_disp``), arbiter, sequencer, write
       select, read fanout
     - 2,252
     - 12 to 15

The register bank's core side is clocked through the group 0 clock
multiplexer. Its APB side has a multiplexer of its own, which also takes
``scan_clk0`` in test mode, and the chain definition marks those flip-flops
as on the register bus tree. The largest group holds 8.9% more flip-flops
than the smallest, within the specification's 10%, and the floorplan check
of the CI placement fails above 10%.

The 16 chains hold 555 flip-flops each, and chain 0 holds 556. There are 8 lockup latches,
two each in chains 0, 3, 7 and 11. Chains 3, 7 and 11 pass into the next
group and back, with a latch at each step. Chain 0 passes from the core's
``scan_clk0`` tree into the register bus tree and back, also with a latch at
each step. Every chain starts and ends in its own group,
so ``scan_in[n]`` and ``scan_out[n]`` are timed against the chain's own
clock. The functional ports are timed in shift and capture against the clock
of the group that they meet: the CPU and APB ports against ``scan_clk0``,
the safety, ADAS and camera ports against ``scan_clk1``, and the display
ports and DFI against ``scan_clk3``.

In test mode, in shift and capture, ``test_mode`` holds every control pin of
the SRAM macros low. The macros are therefore tested by the memory BIST
alone, and in capture the data that the CPU, ADAS, camera and display ports
take or deliver through their macro buffers is not defined. The safety
port's flop buffers work in capture as in functional mode.

Chain definition
~~~~~~~~~~~~~~~~

``aisne_dmc_chains.txt`` is plain text, written by ``scripts/write_chains.py``
from the final DEF when the views are written, and it names the cells of the
netlist that comes with it. Lines that begin with ``#`` are comments, and
the comment at the top describes the format. The file has four parts.

``modes``
    One row for each mode with its ``test_mode`` and ``scan_en`` values.

``sequence``
    One row for each kind of 20 ns cycle in test order (shift, pause,
    capture, unload), with the number of such cycles in a pattern, the
    rising edge of each scan clock in ns into the cycle (``-`` for none) and
    ``scan_en``. The shift and unload counts are the length of the longest
    chain.

``chains``
    One row for each chain: its number, ``scan_in`` and ``scan_out`` ports,
    the clock that shifts its first flip-flop (``shifted by``), its length
    in flip-flops, its number of lockup latches, and the clock of its last
    flip-flop (``ends on``).

chain listings
    For each chain a line ``chain n: ...`` and then every cell in shift
    order from ``scan_in``. A flip-flop line gives its position, instance
    name and scan clock. A lockup latch line begins with ``lockup`` and has
    no position, because the latch adds no shift cycle.

Position 1 is next to ``scan_in``. After a load of L shift cycles the
flip-flop at position p holds the bit driven in shift cycle L - p + 1, and
in the unload it is seen at ``scan_out`` in cycle L - p + 1, before that
cycle's edge. ``scan_in[n]`` changes at most 8 ns after a rising edge of the
chain's ``shifted by`` clock, and ``scan_out[n]`` is valid from 8 ns before
each rising edge of its ``ends on`` clock. The file also gives the earliest
and latest rise of ``scan_en`` after the capture edge, as the
`Test procedure`_ states them.

``make scan-shift`` reads the same file. It fails unless the file's modes
and sequence are those that its testbench applies, and then shifts a random
pattern through every chain of the final netlist, before and after a
capture, and requires each chain's length and order of bits to match the
file.

Test procedure
~~~~~~~~~~~~~~

#. With every clock stopped, set ``test_mode`` to 1 and ``scan_en`` to 1,
   and hold ``rst_n`` and ``apb_presetn`` high. They stay high through every
   shift and unload cycle, since the reset synchronizers' flip-flops are on
   the chains and take their reset from the ports directly. A pattern may
   lower them only around the capture cycle.
#. Shift: run the shift count of cycles with the staggered edges, driving
   each chain's next bit on ``scan_in``.
#. Pause: run one cycle in which no scan clock rises, and lower ``scan_en``
   within its first 8 ns.
#. Capture: run one cycle in which the four scan clocks rise together. Raise
   ``scan_en`` no earlier than 4 ns and no later than 8 ns after that edge.
#. Unload: run the shift count of cycles again, comparing ``scan_out`` with
   the expected response. The next pattern's load shifts in at the same
   time.

``test_mode`` changes only while every clock is stopped.

Each flip-flop and clock gate takes the capture edge through its clock tree,
later than the edge at the port. If ``scan_en`` reached its SCE pin before
that, within the pin's hold time, it would capture ``scan_in`` instead of D.
The rise must therefore follow the capture edge by more than the latest
clock arrival plus hold at any scan cell, less the earliest arrival of
``scan_en`` at any SCE pin. The
latest rise keeps ``scan_en`` within the 10.5 ns that its tree may take
before the first unload edge, 20 ns after the capture edge, as for its fall
in the pause.

``make check-scan-enable`` times the rise in capture mode on the final
layout at the fast and slow corners, each in an OpenSTA session of its own
with the corner's extraction. ``scan_en`` changes at the bound after the
capture edge at the ports, and every SCE pin is held to its hold check
against its own cell's capture edge. The check reads the bound from the chain
definition and fails if the bound does not exceed the difference above, or
if any end of ``scan_en`` misses hold. The figures below were measured by it
on the release 1.2 layout, with all 9,015 SCE pins checked. The fall in the
pause reaches its last pin 4.46 ns after the port at the slow corner, within
the 10.5 ns, and no macro control pin.

.. list-table::
   :header-rows: 1

   * - corner
     - earliest ``scan_en`` arrival at an SCE pin
     - latest clock arrival plus hold
     - rise needed after the edge
     - worst SCE hold slack with the rise at 4 ns
   * - fast, 1.32 V, -40 C
     - 0.129 ns
     - 0.881 ns
     - over 0.752 ns
     - 3.389 ns
   * - slow, 1.08 V, 125 C
     - 0.297 ns
     - 1.939 ns
     - over 1.642 ns
     - 2.663 ns

Memory BIST
~~~~~~~~~~~

The SRAM macros are not in the chains. They are tested by the memory BIST,
which software runs over APB in functional mode. A register is committed by
writing it, writing 1 to ``COMMIT`` (0x004) and reading ``COMMIT`` until it
is 0, as the Aisne-DMC interface, section Commit procedure, describes.

#. Stop the clients, wait until every read has been delivered and make sure
   that no write data is left without its request.
#. Commit ``CTRL`` (0x000) with ``ENABLE`` = 0.
#. Commit ``CTRL`` with ``ENABLE`` = 0 and ``BIST`` = 1.
#. Read ``STATUS`` (0x040). ``BIST_REFUSED`` = 1 means that the start was
   refused and nothing else changed. Otherwise read ``STATUS`` until
   ``BIST_DONE`` = 1.
#. Read ``BIST_FAIL`` (0x048). Bit m is 1 when macro m failed, as the
   Aisne-DMC interface, section BIST_FAIL, lists them.
#. Commit ``CTRL`` with ``BIST`` = 0 and ``ENABLE`` = 1 to open the ports.

A run takes one setup cycle, 2,560 March C- cycles, 8 drain cycles, the cycle
in which BIST_EN falls and at least 3 more cycles until every buffer is idle,
about 2,574 cycles of ``clk`` or 18.4 us at 140 MHz, as the specification,
section Memory BIST, gives it. The result then takes a few cycles of both
clocks to reach ``STATUS``. The buffers' compare takes two register stages,
and its last result reaches the fail bit in the fifth drain cycle, so the
length is the same as with a compare of one stage.

Spare cells and engineering changes
-----------------------------------

The base layers hold 948 spare cells in 31 clusters over every standard-cell
region, 11,360 um2 with their ties and diodes, so that a change of function
found after the base layers are committed can be made in the metal layers
alone (specification, section Spare cells). Every register lies within
350 um of a cluster, and within 341.5 um in release 1.2. A free spare has
every input, its clock and reset pins included, on a ``sg13g2_tielo`` of its
own cluster and its output open, so it switches nothing and loads no net,
clock tree or ``scan_en`` tree. Spares are named
``spare_<cluster>_<function>_<n>`` and their ties
``spare_<cluster>_tielo_<n>``.

``aisne_dmc_spares.txt`` is plain text, written by ``scripts/spare_list.py``
from the final DEF when the views are written. Lines that begin with ``#``
are comments. The header lists each cluster with its centre, its count of
spares and of used ones, and the three units whose registers lie nearest
it, with the distance to the nearest register of each. Then a line for each
cell gives its name, cell type, the centre of its place in um, its state and
its cluster's nearest units. A free spare can take a change, a used one has
been connected by an engineering change, and a tie cell has the state
``tie``. The list of release 1.2 holds 731 spares, 29 used and 702 free, and
217 ties.

.. list-table::
   :header-rows: 1

   * - function
     - cell
     - spares
     - used in release 1.2
     - free
   * - ``sdfrbpq``
     - ``sg13g2_sdfrbpq_1``
     - 60
     - 0
     - 60
   * - ``slgcp``
     - ``sg13g2_slgcp_1``
     - 20
     - 0
     - 20
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 20
     - 0
     - 20
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
     - 39
     - 1
     - 38
   * - ``o21ai``
     - ``sg13g2_o21ai_1``
     - 39
     - 1
     - 38
   * - ``nand3``
     - ``sg13g2_nand3_1``
     - 39
     - 0
     - 39
   * - ``nor3``
     - ``sg13g2_nor3_1``
     - 42
     - 3
     - 39
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 119
     - 1
     - 118
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 119
     - 2
     - 117
   * - ``and2``
     - ``sg13g2_and2_1``
     - 91
     - 17
     - 74
   * - ``or2``
     - ``sg13g2_or2_1``
     - 39
     - 1
     - 38
   * - ``inv``
     - ``sg13g2_inv_1``
     - 20
     - 1
     - 19
   * - ``buf``
     - ``sg13g2_buf_2``
     - 22
     - 2
     - 20
   * - ``diode``
     - ``sg13g2_antennanp``
     - 62
     - 0
     - 62
   * - all
     -
     - 731
     - 29
     - 702

Release 1.2 makes one change of function in this way. A write to
``REFRESH`` stores the lower of the written ``INTERVAL`` and 1092, the reset
value and tREFI at 140 MHz, and reads and commits return the stored value
(Aisne-DMC interface, section REFRESH). Software that writes a larger
interval reads back 1092, and refreshes stay 1092 cycles apart after its
commit. Releases 1.0 and 1.1 stored any 16-bit value. The change takes 29
spares, 28 in the register bank's cluster ``north3`` and a NOR2 in the light
cluster ``north2`` west of it, each at most 284 um from the pins that its
gate joins. The ECO stage touched 57 nets, routed 58 again and added
6,255 um of wire, and no net needed a spare diode.

A later change can be made on the release 1.2 layout in the same way. It
may change signal wires and vias on Metal1 to Metal5 and Via1 to Via4
alone. It keeps the device layers and every cell in its place, the ports,
the pin shapes, the outline, the clock tree and the power grid on TopVia1
and TopMetal1, and TopMetal2 stays unused. The outline, the signal pins and
the supply pins therefore stay as this document gives them, and the GDS,
netlist, DEF, SPEFs, timing models and reports are delivered again. The
specification, section Engineering changes, gives the steps. On the release
1.2 layout every register still has the specification's expected change in
free spares within 450 um (3 flip-flops with reset, a clock gate, a mux2, a
buffer and 24 logic gates), and the register bank's fields have 17 free
AND2s, enough for the AND2s of one more clamp on a 16-bit field. The
comparison of a second clamp of the ``REFRESH`` clamp's form does not fit in
the clusters near the register bank (specification, section Spare cells).

Derivative B
------------

Derivative B is the same block for a second SoC whose slot is near 1.25:1:
release 1.3's function, ports, clocks, modes, port budgets, pin edges,
layers, supply taps and scan, laid out in an outline of its own
(specification, section Derivative B). Its top module is ``aisne_dmc``, as
in release 1.3, so the two cannot stand in one netlist under one name. ``make
views-b`` writes its views into build/views_b under the same file names as
release 1.3's, each described in `Views`_. What differs at the boundary is
below.

.. list-table:: Derivative B against release 1.3 at the boundary
   :header-rows: 1
   :widths: 25 40 35

   * - item
     - derivative B
     - release 1.3
   * - die
     - 2,266 x 1,817 um, core 10 um inside it
     - 2,590 x 1,626 um
   * - keep-out
     - 259 x 259 um at the southeast corner, no cell, wire or pin shape
     - the same
   * - client pins, west edge, Metal3
     - spread from y 30 um to 1,787 um, in the same order
     - y 30 to 1,596 um
   * - DFI pins, east edge, Metal3
     - spread from y 289 um to 1,787 um, in the same order
     - y 289 to 1,596 um
   * - APB, clock, reset and test pins, north edge, Metal2
     - spread from x 459 um to 1,807 um, in the same order
     - x 524 to 2,066 um
   * - supply pins, TopMetal1, three at each of the north and south edges
     - VDD at x 452.9, 1,057.7 and 1,813.7 um, VSS at x 377.3, 1,133.3 and
       1,889.3 um, 8 um wide and 10 um deep
     - at the straps nearest a sixth, a half and five sixths of the width
   * - scan chains
     - 16 chains of 555 and 556 flip-flops with 8 lockup latches, each on
       the clock and from the group of release 1.3. The chains are stitched
       by location, so the order of the cells within a chain differs, and
       the test team must take build/views_b/aisne_dmc_chains.txt
     - build/views/aisne_dmc_chains.txt
   * - layout checksum
     - eco/aisne_dmc_b_layout.sha256, the base of any later change on
       derivative B
     - eco/release_1_3_layout.sha256

The block's timing and power at the boundary are in its own views and
reports. Its results are in the README's table for derivative B, with the
run that gave each.

Not analysed
------------

The following were not analysed for the hand-off, and the chip must cover
them or accept them.

- Dynamic IR drop. Only the static drop at the slow corner was found, with
  the block's supply pins as ideal sources.
- Current density in the grid. No current was checked against the kit's
  limits.
- Extraction corners beyond scaling. Each corner's SPEF is the one nominal
  extraction with its wire capacitance scaled, and the resistance is the
  same at every corner, as in the sign-off.
- The SRAMs at -40 C. The kit has no SRAM view at -40 C, so the fast corner
  uses their view at -55 C.
- The changes of ``scan_en``. No timing mode covers ``scan_en`` changing
  between shift and capture or back. ``make check-scan-enable`` holds the
  delay of its tree within 10.5 ns at the slow corner for the fall in the
  pause, and times its rise after the capture edge against the hold of
  every SCE pin at the fast and slow corners, outside the sign-off. The rise
  check takes either edge of ``scan_en``, and no typical corner.
- IR at the typical and fast corners. The IR reports are made at the slow
  corner only.
- Crosstalk. No timing includes coupling between wires. The reset trees'
  nets above the leaves are routed on Metal4 and Metal5, where the layout
  tool's estimate of a neighbour's pull flagged none of them in run
  reset-02 (specification, section Reset trees). The estimate was not made
  again on the release 1.2 layout.
- The full traffic activity comes from one run of the workload (seed 1).
  Another mix of client traffic can draw more power. The run has no cell
  delays, so glitch power is left out, and the antenna diodes, which the
  netlist leaves out, take no activity from the run.
- Antennas across the block's edge. The abstract has no antenna values, so
  the chip's wires into the block's pins are not checked against them.
- Transitions of ``test_mode``, and of ``rst_n`` and ``apb_presetn`` in test
  mode. These change only while the clocks are stopped, and no mode times
  them.
