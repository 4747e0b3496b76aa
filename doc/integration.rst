Aisne-DMC integration notes
===========================

Aisne-DMC is hardened as one flat block, ``aisne_dmc``, on IHP SG13G2. It
holds 15 two-port SRAM macros and, in release 1.6, 30,129 standard cells of
741,837 um2, where about 32,000 were planned. Of these, 948 cells of
11,360 um2 are spare cells, all of them free. It uses Metal1 to Metal5 for
signals and Metal5 and TopMetal1 for its power grid, and leaves TopMetal2 to
the chip. Its ports and registers are specified in the Aisne-DMC interface,
and its floorplan and clocking in the specification.

The figures in these notes are those of the release 1.6 layout (run
release-1.6) unless a section names another run. Releases 1.7 and 1.8
sign off the same layout, of the same checksums, with the same figures
(runs release-1.7 and release-1.8). ``make signoff`` lays the block out from its RTL and writes the views from that layout. Release 1.5
mends three defects of release 1.3's RTL, in the safety processor's read
path, the READ pick's room in the tag FIFO and the status snapshot in a core
reset (run rtl-defects-01). Its ports, outline and supply pins are those of
release 1.3. Release 1.6 rebuilds the clock trees of release 1.5's RTL (run clkslew-03). Its
clock tree stage also judges the clock nets along their global routes and,
after detailed routing, on an extraction of the routed metal, and adds
buffers halfway along long routes or enlarges their drivers (specification,
section Clock tree). Its timing ECO pads the hold ends at output ports to
50 ps and the other ends to 10 ps. The block is laid out afresh with every
spare cell free, and its ports, outline, supply pins, scan chains, spare
cells and the structure of its reset trees are those of release 1.5. The
earlier releases are described in their run records.

The block gates the clock of the datapath registers that hold valid data in
only part of the cycles, distributes both resets through planned buffer
trees, lets one tie cell drive up to 8 nearby constant pins, and clocks the
SRAMs earlier than the registers around them. Its logic has 1,541 tie cells
(1,283 ``sg13g2_tiehi`` and 258 ``sg13g2_tielo``) with at most 8 pins each,
and the spare cells have 217 ``sg13g2_tielo`` of their own.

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
The views of release 1.6 were written by ``make views`` in run release-1.6,
from the final layout of its own flow, in 14 minutes. ``make hand-off-views``
ends with ``make views-timing`` and ``make views-ir``, which write the timing
and IR reports of `Results`_ into ``reports/`` beside the views. The IR
reports need one run of the workload on the final netlist, which takes under
a minute, and a power grid analysis of each load, about 3 minutes each.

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

The models of one mode have the same arcs, and those of release 1.6 have the
counts below.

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

The figures below are read from the models of the release 1.6 layout (run
release-1.6), each of which reads its own corner's extraction. The latency
is the clock tree's, from the port to the registers and the SRAMs' clock
pins, and the clock-to-output is at a load of 1 fF. Both are given for a
rising edge at the clock port (``cell_rise``), the latency from the clock
pin's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The capture
models give the same latency as the shift models and the same
clock-to-output to within 0.34 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` latency
     - ``clk`` to ``dfi_cas_n_p0``
     - ``scan_clk0`` latency, shift
     - ``scan_clk0`` to ``scan_out[0]``, shift
   * - slow, 1.08 V, 125 C
     - 1.56 to 2.33 ns
     - 2.56 ns
     - 1.73 to 2.50 ns
     - 4.02 ns
   * - typical, 1.20 V, 25 C
     - 1.00 to 1.51 ns
     - 1.65 ns
     - 1.10 to 1.60 ns
     - 2.52 ns
   * - fast, 1.32 V, -40 C
     - 0.68 to 1.03 ns
     - 1.14 ns
     - 0.74 to 1.09 ns
     - 1.66 ns

The latency covers every register and SRAM clock pin of the clock's trees,
the gated branches included, and `Clocks`_ gives the SRAMs' place in that
range.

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

.. list-table:: Reference pins of the port budgets, release 1.6 (each the register's ``CLK`` pin)
   :header-rows: 1
   :widths: 16 16 68

   * - mode
     - clock
     - register
   * - ``func``
     - ``clk``
     - ``u_rbuf_disp.a_capture_hi[26]$_DFF_P_``
   * - ``func``
     - ``apb_pclk``
     - ``u_regs.u_apb.init_wait[0]$_DFF_PN0_``
   * - ``shift``, ``capture``
     - ``scan_clk0``
     - ``u_port_cpu.g_read.g_prefetch[3].value[46]$_DFF_P_``
   * - ``shift``, ``capture``
     - ``scan_clk1``
     - ``u_port_adas.g_read.g_prefetch[0].value[58]$_DFF_P_``
   * - ``shift``, ``capture``
     - ``scan_clk2``
     - ``u_flop_buffer.g_read_beat[8].value[35]$_DFF_P_``
   * - ``shift``, ``capture``
     - ``scan_clk3``
     - ``u_write_select.mouth_adas[10]$_DFF_P_``

``make hand-off-views`` reads each written file back in a fresh session of
its own, without the sign-off's procedures, and fails unless the file
sources nothing, calls none of them and gives the same worst setup and hold slack at the slow corner as
the mode's own constraints, to 0.5 ps. In run release-1.6 all three gave
the same slack as their own constraints: setup and hold of +0.756 and
+0.095 ns in ``func``, +1.350 and +0.256 ns in ``shift`` and +4.098 and
+0.256 ns in ``capture``. Read back in the same way at the fast corner,
where the procedure picks other reference pins, the files of release 1.5
gave the mode's own slack there too (+2.618 and +0.022 ns, +3.600 and
+0.032 ns, +5.834 and +0.032 ns, run release-1.5), a check that ``make
hand-off-views`` does not make and that was not made on release 1.6.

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
       makes it about 1.6 MB.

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

The figures below are from the release 1.6 layout, written by ``make
hand-off-views`` in run release-1.6. The sign-off's timing of the same
layout in that run read the same worst slack in every mode and corner.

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
     - 0.756 ns
     - 0.095 ns
     - 0
   * - ``func``
     - typical
     - 1.971 ns
     - 0.080 ns
     - 0
   * - ``func``
     - fast
     - 2.551 ns
     - 0.016 ns
     - 0
   * - ``shift``
     - slow
     - 1.350 ns
     - 0.256 ns
     - 0
   * - ``shift``
     - typical
     - 3.173 ns
     - 0.115 ns
     - 0
   * - ``shift``
     - fast
     - 3.532 ns
     - 0.038 ns
     - 0
   * - ``capture``
     - slow
     - 4.098 ns
     - 0.256 ns
     - 0
   * - ``capture``
     - typical
     - 5.220 ns
     - 0.115 ns
     - 0
   * - ``capture``
     - fast
     - 5.840 ns
     - 0.031 ns
     - 0

In ``func`` at the slow corner the worst setup paths start at client inputs
(``adas_rdata_ready`` to the ADAS port's read counter
``u_port_adas.g_read.g_direct.avail[8]``). The core reset's recovery is
+4.049 ns behind its planned tree (`Resets`_). The worst hold paths in
``func`` end at SRAM inputs, at the slow corner at the lower SRAM of
``u_wbuf_cam`` from its write data register (``u_wbuf_cam.a_data[3]`` to
``A_DIN[3]``, +0.095 ns) and at the fast corner at the mask SRAM of
``u_wbuf_cam`` from its address register (``u_wbuf_cam.b_addr[1]`` to
``B_ADDR[1]``, +0.016 ns). In shift and capture at the slow corner the worst
hold path runs from the port ``scan_in[3]`` to the scan input of the core's
synchronizer of the commit request,
``u_regs.u_core.u_commit_req_sync.sync_out`` (+0.256 ns). At the fast corner
it ends there in shift (+0.038 ns), and in capture it ends at the write
select's ``mouth_saf`` register, from the safety flop buffers of group 2
(+0.031 ns). The worst setup path in shift runs from the BIST controller's
``bist_active`` in group 1 to the ADAS write buffer's ``bist_fail[2]`` in
group 0 (+1.350 ns at the slow corner), and the worst setup check in
capture is the recovery of the register bank's APB side from
``apb_presetn``, which reaches its registers straight from the port in
capture.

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
     - 21.52 mW
     - 7.12 mV (0.659%)
     - 5.85 mV (0.542%)
     - 0.824%
     - 2%
     - ``VDD``: the west band (x 302 um, y 423 um). ``VSS``: the east band's
       west edge (x 2,206 um, y 1,410 um)
   * - shift
     - 37.53 mW
     - 10.98 mV (1.016%)
     - 8.41 mV (0.779%)
     - 1.270%
     - 2%
     - ``VDD``: the west band (x 302 um, y 423 um). ``VSS``: the east band
       (x 2,266 um, y 502 um)

The worst ``VDD`` drop of each load lies west of the outermost taps. The
loads include every spare cell, each free with its inputs tied.

The table gives the release 1.6 layout (run release-1.6). Its full traffic
power is 0.09 mW or 0.4% below the 21.61 mW that the sign-off's power check
read on the same layout and workload. On release 1.0's layout the two differed
by 0.08 mW (run handoff-01), all of it at the SRAMs' read data outputs, which
the kit's SRAM views give as clocked outputs. The power analysis gives such an
output no activity, so its switching power and the state of the capture
register that it feeds are left out. The sign-off's power run reads these arcs
as combinational. The difference on the release 1.6 layout was not broken down
by cell class.

Shift is the higher load, 74% above full traffic.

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
positions below are those of the release 1.6 abstract, the same as in
earlier releases, and the LEF gives them for the layout that it comes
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
gated branch below each of the block's 127 clock gates (36, 36, 25 and 30 in
groups 0 to 3, as the floorplan check counts them on the release 1.6
layout). Among them are the gates that load the write select, the read
fanout and the six macro buffers only in the cycles whose data is used
(specification, section Datapath gating). Every gate passes its clock while
``scan_en`` is high. The 20 spare clock gates and 60 spare flip-flops have
their clock pins tied low and are on no tree. The tree builder bounds the
skew to 0.15 ns over the four group trees. On the release 1.6 layout the
sign-off's clocks check (run release-1.6) read a mean clock arrival at the
port registers of 2.06 ns for ``clk`` and 1.21 ns for ``apb_pclk`` in func
at the slow corner (1.65 to 2.28 ns for the four scan clocks), a clock skew
of 0.533 ns over all registers with the SRAMs' earlier clock pins, and
0.169 ns between port registers and their mean arrival.

The SRAMs are clocked earlier than the registers around them, from a leaf
buffer of their own hung higher up their tree, so that their inputs meet
hold with fewer delay cells. The read data gains the time that the inputs
give up. On the release 1.6 layout ``make macro-clock`` reads the SRAMs'
clock pins at 1.740 to 2.288 ns in ``func`` at the slow corner, against a
mean of 2.144 ns over the registers' clock pins, so every SRAM but the upper
one of ``u_wbuf_cpu`` takes the edge before that mean. On the worst hold
path of ``func`` at the slow corner, the lower SRAM of ``u_wbuf_cam`` takes
the clock edge at 2.108 ns and the register that feeds it, below the
buffer's intake gate, at 2.058 ns (``reports/timing_func_slow.paths``). The
hold repair before routing leaves 20 ps of margin, and the ECO pads every
hold end at an output port left under 50 ps and every other end left under
10 ps. The worst hold slack is +0.016 ns, in ``func`` at the fast corner
(`Timing`_).

The hand-off constraints limit the slew on the clock paths to 0.19 ns
(``set_max_transition -clock_path`` on ``clk`` and ``apb_pclk``). The tree's
leaves and the nets above them are sized to it, and it holds at every pin of
the clock network, multiplexers, buffers and clock gates included. The own check
``check-clock-slew`` reads every such pin of the final layout in each mode at
each corner with the corner's extraction, and on the release 1.6 layout it
read the worst slews below, with none of the 12,622 pins of the network in
``func`` (12,624 in shift and capture) over the limit. The figures are the
same in ``func``, shift and capture.

.. list-table::
   :header-rows: 1

   * - corner
     - worst slew at a clock pin
     - worst slew at a register, latch or SRAM clock pin
   * - slow, 1.08 V, 125 C
     - 0.173 ns
     - 0.139 ns
   * - typical, 1.20 V, 25 C
     - 0.127 ns
     - 0.090 ns
   * - fast, 1.32 V, -40 C
     - 0.112 ns
     - 0.061 ns

The check requires every register, latch and SRAM clock pin on the clock
network but the free spare flip-flops, whose 60 clock pins are tied off it,
as the specification, section Spare cells, requires, and which it counts
apart.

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
synchronizers' own flip-flops take their reset from the port. The figures
below were measured by ``make reset-report`` on the release 1.6 layout, in
``func`` with its own extraction, slack in ns.

.. list-table::
   :header-rows: 1

   * - figure
     - core (``rst_n``)
     - APB (``apb_presetn``)
   * - reset pins
     - 920
     - 165
   * - levels, largest fanout
     - 7, 8
     - 3, 8
   * - buffers
     - 206 (58 ``sg13g2_buf_1``, 95 ``sg13g2_buf_2``, 1 ``sg13g2_buf_4``,
       52 ``sg13g2_buf_16``)
     - 25 (2 ``sg13g2_buf_1``, 19 ``sg13g2_buf_2``, 4 ``sg13g2_buf_16``)
   * - insertion delay, slow corner
     - 0.691 to 1.548 ns
     - 0.495 to 0.634 ns
   * - insertion delay, fast corner
     - 0.302 to 0.724 ns
     - 0.213 to 0.272 ns
   * - recovery, slow corner
     - +4.049
     - +17.537
   * - recovery, fast corner
     - +5.715
     - +18.650
   * - removal, slow corner
     - +1.262
     - +1.394
   * - removal, fast corner
     - +0.499
     - +0.532

The insertion delay runs from the multiplexer's output to the reset pins.
In capture the ports reach the trees directly, and recovery there is
+4.486 ns (core) and +4.098 ns (APB) at the slow corner. The spare
flip-flops have ``RESET_B`` tied low and take no reset from either tree.

Scan
----

The test ports are on the north edge: ``test_mode``, ``scan_en``,
``scan_clk0`` to ``scan_clk3``, ``scan_in[15:0]`` and ``scan_out[15:0]``. The
16 chains run from ``scan_in[n]`` to ``scan_out[n]``. The block buffers
``scan_en`` to every scan flip-flop and clock gate itself (8,547 pins), and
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
below are those of the chain definition of the release 1.6 layout, and the
floorplan check of the same layout gives the same, 8,420 in all. The spare
flip-flops belong to no group and no chain. Release 1.5 moved the arbiter
from group 3 to group 2, so the chain definitions of earlier releases do not
apply to it.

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
     - 2,179
     - 4 to 7
   * - 2
     - ``scan_clk2``
     - safety flop buffers (``u_flop_buffer``), arbiter (``u_arbiter``)
     - 2,043
     - 8 to 11
   * - 3
     - ``scan_clk3``
     - display port (``u_port_disp``), camera write buffer (``u_wbuf_cam``),
       display read buffer (``u_rbuf_disp``), sequencer, write select, read
       fanout
     - 2,033
     - 12 to 15

The register bank's core side is clocked through the group 0 clock
multiplexer. Its APB side has a multiplexer of its own, which also takes
``scan_clk0`` in test mode, and the chain definition marks those flip-flops
as on the register bus tree. The largest group holds 7.2% more flip-flops
than the smallest, within the specification's 10%, and the floorplan check
of the CI placement fails above 10%.

Chains 0 to 3 hold 527 flip-flops each and chains 4 to 15 hold 526. There are
8 lockup latches, two each in chains 0, 4, 8 and 12. Chains 4, 8 and 12 pass
into the previous group and back, with a latch at each step. Chain 0 passes
from the core's ``scan_clk0`` tree into the register bus tree and back, also
with a latch at each step. Every chain starts and ends in its own group, so
``scan_in[n]`` and ``scan_out[n]`` are timed against the chain's own clock.
The functional ports are timed in shift and capture against the clock of the
group that they meet: the CPU and APB ports against ``scan_clk0``, the safety,
ADAS and camera ports against ``scan_clk1``, and the display ports and DFI
against ``scan_clk3``.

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
on the release 1.6 layout, with all 8,547 SCE pins checked. The fall in the
pause reaches its last pin 5.12 ns after the port at the slow corner, within
the 10.5 ns, and no macro control pin.

.. list-table::
   :header-rows: 1

   * - corner
     - earliest ``scan_en`` arrival at an SCE pin
     - latest clock arrival plus hold
     - rise needed after the edge
     - worst SCE hold slack with the rise at 4 ns
   * - fast, 1.32 V, -40 C
     - 0.325 ns
     - 1.099 ns
     - over 0.774 ns
     - 3.485 ns
   * - slow, 1.08 V, 125 C
     - 0.790 ns
     - 2.441 ns
     - over 1.651 ns
     - 2.869 ns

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
350 um of a cluster, and within 339.5 um in release 1.6 (floorplan check).
A free spare has every input, its clock and reset pins included, on a
``sg13g2_tielo`` of its own cluster and its output open, so it switches
nothing and loads no net, clock tree or ``scan_en`` tree. Spares are named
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
``tie``. The list of release 1.6 holds 731 spares, all of them free, and
217 ties.

.. list-table::
   :header-rows: 1

   * - function
     - cell
     - spares
     - used in release 1.6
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
     - 0
     - 39
   * - ``o21ai``
     - ``sg13g2_o21ai_1``
     - 39
     - 0
     - 39
   * - ``nand3``
     - ``sg13g2_nand3_1``
     - 39
     - 0
     - 39
   * - ``nor3``
     - ``sg13g2_nor3_1``
     - 42
     - 0
     - 42
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 119
     - 0
     - 119
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 119
     - 0
     - 119
   * - ``and2``
     - ``sg13g2_and2_1``
     - 91
     - 0
     - 91
   * - ``or2``
     - ``sg13g2_or2_1``
     - 39
     - 0
     - 39
   * - ``inv``
     - ``sg13g2_inv_1``
     - 20
     - 0
     - 20
   * - ``buf``
     - ``sg13g2_buf_2``
     - 22
     - 0
     - 22
   * - ``diode``
     - ``sg13g2_antennanp``
     - 62
     - 0
     - 62
   * - all
     -
     - 731
     - 0
     - 731

Releases 1.2 and 1.3 made two changes of function in this way, on the spares
of the base of run base-01: a clamp of ``REFRESH.INTERVAL`` at 1092 on 29
spares, and a stop of picks at the two edges before a due refresh on three
spares. Release 1.5 holds both in its RTL and was laid out afresh, and the
revisions of releases 1.2 and 1.3, with their patches and gate descriptions in
``eco/``, run only at commit 9d621ed (specification, section Engineering
changes).

A later change of function on release 1.6's spare cells would be made in the
same way, with ``flow/spare_eco.tcl``, at a commit of its own, on the final
layout whose checksum ``eco/aisne_dmc_layout.sha256`` holds. It may change
signal wires and vias on Metal1 to Metal5 and Via1 to Via4 alone. It keeps the
device layers and every cell in its place, the ports, the pin shapes, the
outline, the clock tree and the power grid on TopVia1 and TopMetal1, and
TopMetal2 stays unused. The outline, the signal pins and the supply pins
therefore stay as this document gives them, and the GDS, netlist, DEF, SPEFs,
timing models and reports are delivered again. The specification, section
Engineering changes, gives the steps. On the release 1.6 layout every register
has the specification's expected change in free spares within 450 um (3
flip-flops with reset, a clock gate, a mux2, a buffer and 24 logic gates),
with none to spare at the fewest: 24 logic gates within reach of
``u_flop_buffer.g_read_beat[0].value[55]`` and 3 flip-flops within reach of
``u_arbiter.mirror_addr[1][17]`` (floorplan check). Every register of the
register bank's fields has at least 37 AND2s in reach, enough for the 34 AND2s
of two clamps on a 16-bit field. Whether the comparison of a second clamp of
the ``REFRESH`` clamp's form fits the clusters near the register bank was not
measured for release 1.5 or 1.6. On the base of releases 1.2 and 1.3 it did
not (specification, section Spare cells).

Derivative B
------------

Derivative B is the same block for a second SoC whose slot is near 1.25:1:
release 1.6's function, ports, clocks, modes, port budgets, pin edges,
layers, supply taps and scan groups, laid out in an outline of its own
(specification, section Derivative B). Its top module is ``aisne_dmc``, as
in release 1.6, so the two cannot stand in one netlist under one name. ``make
views-b`` writes its views into build/views_b under the same file names as
release 1.6's, each described in `Views`_. What differs at the boundary is
below, from the abstracts and chain definitions of both levels written in
run release-1.6 (pin positions are pin centres).

.. list-table:: Derivative B against release 1.6 at the boundary
   :header-rows: 1
   :widths: 25 40 35

   * - item
     - derivative B
     - release 1.6
   * - die
     - 2,266 x 1,817 um, core 10 um inside it
     - 2,590 x 1,626 um
   * - keep-out
     - 259 x 259 um at the southeast corner, no cell, wire or pin shape
     - the same
   * - client pins, west edge, Metal3
     - y 31.5 to 1,786.7 um, in the same order
     - y 31.5 to 1,593.9 um
   * - DFI pins, east edge, Metal3
     - y 290.2 to 1,786.7 um, in the same order
     - y 290.2 to 1,593.9 um
   * - APB, clock, reset and test pins, north edge, Metal2
     - x 459.4 to 1,806.7 um, in the same order
     - x 524.2 to 2,065.9 um
   * - supply pins, TopMetal1, three at each of the north and south edges
     - VDD at x 452.9, 1,057.7 and 1,813.7 um, VSS at x 377.3, 1,133.3 and
       1,889.3 um, 8 um wide and 10 um deep
     - at the straps nearest a sixth, a half and five sixths of the width
       (`Power`_)
   * - scan chains
     - 16 chains of 526 and 527 flip-flops with 8 lockup latches, each on
       the clock and from the group of release 1.6. The chains are stitched
       by location, so the order of the cells within a chain differs, and
       the test team must take build/views_b/aisne_dmc_chains.txt
     - build/views/aisne_dmc_chains.txt
   * - layout checksum
     - eco/aisne_dmc_b_layout.sha256, the base of any later change on
       derivative B
     - eco/aisne_dmc_layout.sha256

The block's timing and power at the boundary are in its own views and
reports. Its results are in the README's table for derivative B, with the
run that gave each.

Fill and density
----------------

Neither level carries fill, and the GDS holds only the cells', macros' and
wires' shapes. The chip's fill must cover the block's outline, outside the
keep-out as well, on Activ, Metal1 to Metal5 and TopMetal1, because every
one of them is under the kit's minimum global density there. The densities
below were read by the kit's density rules on the layouts of the recorded
checksums, with the macros' own layout counted (run density-01, ``make
density-report`` and ``make density-report-b``).

.. list-table::
   :header-rows: 1
   :widths: 22 20 19 19 20

   * - layer
     - kit's global range
     - ``aisne_dmc``
     - derivative B
     - 800 um windows under 25%
   * - Activ
     - 35 to 55%
     - 34.05%
     - 33.72%
     - none
   * - GatPoly
     - at least 15%
     - 22.41%
     - 21.87%
     -
   * - Metal1
     - 35 to 60%
     - 31.63%
     - 31.17%
     - none
   * - Metal2
     - 35 to 60%
     - 15.23%
     - 16.13%
     - 22 and 20
   * - Metal3
     - 35 to 60%
     - 20.55%
     - 20.22%
     - 12 and 10
   * - Metal4
     - 35 to 60%
     - 17.46%
     - 18.47%
     - 21 and 15
   * - Metal5
     - 35 to 60%
     - 10.81%
     - 10.93%
     - 24 and 20
   * - TopMetal1
     - 25 to 70%
     - 10.30%
     - 10.09%
     -

No layer is over its maximum. TopMetal2 is the chip's and empty in the
block. The timing, power and IR figures of these notes were found without
fill in the extraction.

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
  on the release 1.6 layout.
- The full traffic activity comes from one run of the workload (seed 1).
  Another mix of client traffic can draw more power. The run has no cell
  delays, so glitch power is left out, and the antenna diodes, which the
  netlist leaves out, take no activity from the run.
- Antennas across the block's edge. The abstract has no antenna values, so
  the chip's wires into the block's pins are not checked against them.
- Transitions of ``test_mode``, and of ``rst_n`` and ``apb_presetn`` in test
  mode. These change only while the clocks are stopped, and no mode times
  them.
