Aisne-DMC integration notes
===========================

Aisne-DMC is hardened as one flat block, ``aisne_dmc``, on IHP SG13G2. It
holds 15 two-port SRAM macros and a planned 32,000 cell instances. It uses
Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its power grid, and
leaves TopMetal2 to the chip. Its ports and registers are specified in the
Aisne-DMC interface, and its floorplan and clocking in the specification.

Views
-----

``make views`` builds the hand-off views into ``build/views/`` from the final
layout, which is the routed layout after its ECO. The GDS, netlist, DEF, SDC
and SPEF are copies of the final layout's files, and the abstract and the
timing models are written from its DEF and SPEF. ``make signoff`` runs
``make views`` before the sign-off. ``make hand-off-views FINAL=folder``
writes the same views from a final layout that is already built, without
running the layout or the ECO, and ``VIEWS=folder`` puts them elsewhere.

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
     - ``aisne_dmc.spef``
     - Parasitics of the final layout.
   * - SDC
     - ``aisne_dmc.sdc``
     - Constraints the layout was finished with.
   * - chain definition
     - ``aisne_dmc_chains.txt``
     - Each chain's clock, length, order and lockup latches, for the test
       team.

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
cycle that the Aisne-DMC interface, section Test mode, describes, and no
model times it.

Each timing model is written in an OpenROAD session that holds its corner
and mode alone, because with several corners loaded every model gets the
slow corner's clock-to-output. The session reads the DEF, the SPEF and the
mode's constraints without their ``set_driving_cell`` line, since the model
would otherwise count the input drive into every arc. Clocks are propagated
through the routed tree, so the arcs include its latency. The SRAMs have no
fast view at -40 C, and the fast models use their view at 1.32 V and -55 C,
the nearest. The SPEF is one extraction, which serves every corner.

``VDD`` and ``VSS`` are ``pg_pin`` groups of the types ``primary_power`` and
``primary_ground``. A ``voltage_map`` puts ``VDD`` at the corner's voltage
(1.08, 1.20 or 1.32 V) and ``VSS`` at 0 V, and every signal pin names the
two as its related power and ground pins. The timing tool writes them as
plain input pins, so ``scripts/liberty_supplies.py`` rewrites each model
after it is written, and the model's first line names that script.

The models of one mode have the same arcs.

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

The figures below are read from the models of the final layout of run
route-03b, as the signoff-03 run built it. The latency is the clock tree's,
from the port to the registers, and the clock-to-output is at a load of
1 fF. The capture models give the same figures as the shift models, to
within 0.1 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` latency
     - ``clk`` to ``dfi_cas_n_p0``
     - ``scan_clk0`` latency, shift
     - ``scan_clk0`` to ``scan_out[0]``, shift
   * - slow, 1.08 V, 125 C
     - 1.54 to 1.86 ns
     - 2.26 ns
     - 1.69 to 2.20 ns
     - 3.22 ns
   * - typical, 1.20 V, 25 C
     - 1.01 to 1.20 ns
     - 1.45 ns
     - 1.10 to 1.39 ns
     - 2.07 ns
   * - fast, 1.32 V, -40 C
     - 0.70 to 0.82 ns
     - 0.99 ns
     - 0.75 to 0.94 ns
     - 1.41 ns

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
capture. The GDS, netlist, DEF, SDC and SPEF are copied as they are and not
checked here.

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
TopMetal1 straps nearest a sixth, a half and five sixths of the width. The
chip's grid on TopMetal2 connects to these pins. The block draws
nothing on TopMetal2, so the chip's straps over it keep the kit's TopMetal2
spacing rules on their own.

The block's static IR drop, from its supply pins to its cells, is held to 2%
of the supply at 1.25 times the higher of two loads. The loads are full
traffic on all five client ports and shift at 50% toggle on the staggered
scan clocks. In a hierarchy the drops of the levels add, so this share covers
the block alone, and the chip's grid from its pads to the block's pins needs
its own share. The measured drop and the currents at the pins are given in
the run records.

Keep-out
--------

A square at the southeast corner, with a side of a tenth of the block's
width, is left for the SoC's process monitor. The block puts no cells and no
wires on any layer there. The size follows from the final outline and is
given in the LEF.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - clock
     - frequency
     - use
   * - ``clk``
     - 140 MHz
     - Core and DFI clock. The PHY takes its DFI signals on the same clock.
   * - ``apb_pclk``
     - 50 MHz
     - Register bank. Asynchronous to ``clk``, and the block synchronizes
       every crossing.
   * - ``scan_clk0`` to ``scan_clk3``
     - 50 MHz
     - Shift and capture, from the SoC's test controller. Rising edges 5 ns
       apart in shift and aligned in capture.

The block's timing assumes a clock uncertainty of 3% of the period for setup
and 50 ps for hold. Inside the block a clock multiplexer per group selects
``clk`` or the group's scan clock under ``test_mode``, and a further one
selects ``apb_pclk`` or ``scan_clk0`` for the register bank.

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
the block, so the chip needs no synchronizer of its own. Their minimum length
and the effect of each is given in the Aisne-DMC interface, section Resets.
``apb_presetn`` may be asserted alone.

The clients must be reset with ``rst_n``, so every client is in reset
whenever ``rst_n`` is asserted. A core reset loses the requests that it finds
in the block and the data of reads not yet delivered, and a client that kept
its state across it would pair its later write atoms and reads wrongly. After
a core reset software must commit the configuration and start the DRAM
initialization again. A client that is reset alone does not change the
block's view of it. Its accepted requests are still served, its read data is
still delivered, and a write atom that it cut short is handled as a
malformed atom.

In test mode ``rst_n`` and ``apb_presetn`` bypass the synchronizers. The chip
routes them to the tester or holds them high during test.

Scan
----

The test ports are on the north edge: ``test_mode``, ``scan_en``,
``scan_clk0`` to ``scan_clk3``, ``scan_in[15:0]`` and ``scan_out[15:0]``. The
16 chains run from ``scan_in[n]`` to ``scan_out[n]``, and chains 4k to 4k+3
shift on ``scan_clk{k}``. The block buffers ``scan_en`` to every scan
flip-flop, clock gate and macro itself. The shift and capture protocol,
including the pause cycle in which ``scan_en`` changes, is given in the
Aisne-DMC interface, section Test mode. The chain definition file gives each
chain's clock, length, order and lockup latches, and the flow generates it
with the final netlist.

The SRAM macros are not in the chains. Their test is the memory BIST, which
software starts over APB in functional mode as the interface describes.
