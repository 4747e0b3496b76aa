Aisne-DMC design review
=======================

The plan was reviewed against the requirements before any design work. The
review worked concrete cases through the plan, recomputed its budgets from the
kit's LEF and Liberty files, and kept only faults that it could show with a
failing case. The plan was then changed to the fix given for each. A second
review read the changed plan and found five more cases, which are listed
after the first eleven. A third review read the floorplan as changed after
run route-02 (wider west band and column gaps, channels of 160 and 220 um,
the safety buffers in the east band, placement regions) and found nine. A
fourth review read the block as signed off by run signoff-04 and found five,
a fifth reviewed the shift clock groups as changed for the fourth and
found five, a sixth reviewed the plan of the reset trees and the datapath
clock gates of release 1.1 and found four, and a seventh reviewed the spare
cells and the engineering change of release 1.2 and found eight. An
eighth reviewed the pick stop of release 1.3, its gate description and the
plan for making it on release 1.2's layout, and found three. A ninth
reviewed the plan of derivative B, the same block in a 1.25:1 outline,
and found nine. A tenth reviewed the RTL change of release 1.5 and found
three.

The status column gives the run record that shows each cover, as of the run
in which it was last read. The release runs (runs/release-1.0.rst and
runs/release-1.1.rst) ran every sign-off check and every own check again on
each released layout; their figures differ from older ones where the layout
changed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 27 8 27 20 14

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - 1
     - An APB reset during a commit clears the register bank while the core
       still sees the request for two more edges, so the core loads
       defaults (``RATE`` 0 stops every client) or a mix of old and cleared
       bits.
     - high
     - The core stages the set when it sees the request and applies it only
       if the request is still high three core cycles later.
     - ``+test=apb_reset``, with the reset in each cycle of the commit
       handshake
     - passes: bench run in the sign-off's bench and gate-level checks (runs/signoff-04.rst)
   * - 2
     - BIST starts while the camera writes. The beat written as BIST_EN
       rises is lost, a picked WRITE reads stale words, and March data
       reaches the DRAM. BIST_EN has no timing arc, and scan toggles it in
       shift.
     - high
     - BIST starts only from a quiet core. MEN and BIST_MEN are low for a
       cycle each side of every BIST_EN change, the buffers are emptied at
       the end, and ``test_mode`` holds every macro control pin low.
     - ``+test=bist``, including a start refused with the ports open, and
       the memory BIST simulation on the final netlist
     - passes: bench run on the RTL and on both netlists, with faults planted in all 15 macros (runs/signoff-04.rst)
   * - 3
     - The safety buffers' scan flip-flops and selects, with the arbiter,
       sequencer, DFI registers and write select, fill about 76% of the east
       band before tree and repair cells, against 52% overall.
     - high
     - The safety buffers go into the three free slots at the east end of
       the read rows. The east band widens to about 390 um and the west band
       narrows to about 220 um.
     - placement run: density map and utilization check
     - changed after route-02: the safety buffers are in the east band's
       region, 380 um wide, which they fill to 35% with the rest of the east
       band's units at 44% before the tree (runs/route-03.rst); 51.3% overall
       (runs/signoff-04.rst)
   * - 4
     - A WRITE picked only when its ACT is due reaches ``dfi_wrdata`` half a
       cycle after the PHY wants it, because the data passes the macro,
       capture, band mouth, select and DFI registers. Chained WRITEs lose a
       cycle an atom.
     - medium
     - The PHY's DFI parameters are fixed, and the sequencer asks for the
       next pick early enough for the whole write data path and the PHY's
       write latency.
     - ``+test=chains``, back-to-back WRITEs and READs from a macro client
       with no idle data cycle
     - passes (runs/signoff-04.rst)
   * - 5
     - The safety processor's one-atom buffers allow about one atom per 26
       cycles, so a large ``RATE`` promises more than it can receive.
     - medium
     - The guarantee is the lower of the ``RATE`` share and the buffer
       turnaround, and ``RATE`` is clamped. Item 13 replaced the idle-bus
       figure.
     - ``+test=safety``
     - passes: 46 atoms per 4,096 cycles at RATE 46 (runs/signoff-04.rst)
   * - 6
     - The kit's scan flip-flop D checks, clock gate enable checks and macro
       input checks have no scan-enable condition, so a functional path from
       group k to group k+1 fails the 5 ns shift step. A chain that ends in a
       neighbouring group misses its 8 ns scan port budget.
     - medium
     - In shift, false paths to those pins, each with the reason that they
       capture nothing. Chain n starts in group n/4, and each scan port is
       timed against the clock of the flip-flop that it meets.
     - shift-mode timing at both corners, and the scan shift simulation on
       the final netlist with functional logic toggling
     - scan shift simulation passes on the routed netlist; shift-mode timing in runs/signoff-04.rst
   * - 7
     - A core reset comes after 9 of 16 write beats. After release the
       client's beat 9 becomes beat 0 of a new atom and every later atom is
       misaligned. Read data from the PHY arrives with the tag FIFO empty.
     - medium
     - ``P_wlast`` on every write port with the drop-and-flag rule. Read
       data with the tag FIFO empty is dropped. The interface states that
       requests accepted before a core reset are lost.
     - ``+test=core_reset`` mid-atom with an access right after release,
       and ``+test=malformed``
     - passes (runs/signoff-04.rst)
   * - 8
     - About 6,000 scan flip-flops take 0.38 mm2, and the tree, hold and
       repair cells added after placement push an outline set from the
       synthesized area to 53 to 54% utilization.
     - medium
     - Cells are budgeted at 0.66 mm2, and the outline is set at RTL freeze
       from a full run's area after the clock tree and hold repair.
     - first synthesis count, and the utilization check on a full run
     - 18,179 cells at synthesis (runs/sizing.rst), 51.6% on the routed layout (runs/route-02.rst)
   * - 9
     - The plan put 1 ns of macro input hold at the fast corner. The Liberty
       gives 0.9 to 1.4 ns at the slow corner and 0.35 to 0.65 ns at the
       fast one, and padding to 1 ns at fast would take four delay cells a
       pin.
     - medium
     - Both corners' figures are stated, and about two delay cells per macro
       input are budgeted.
     - sign-off hold timing at both corners
     - sign-off hold at both corners in runs/signoff-04.rst
   * - 10
     - After a WRITE, bank 7's auto-precharge ends 51 tCK after the first
       ACT, so the next ACT after a refresh comes 27.5 cycles after the
       slot, not 22. Latency bounds counting 22 are 5.5 cycles short.
     - medium
     - REFRESH takes up to 28 cycles, and every bound with a refresh counts
       28.
     - ``+test=latency`` under adversarial traffic with refresh, and
       ``+test=model``
     - passes, 0 mismatches against the model (runs/signoff-04.rst)
   * - 11
     - The southern band's channel mouth faces the keep-out, leaving a 45 um
       opening for about 216 nets. The column gaps leave 64 um of width, too
       little for the platform's 40 um macro halo.
     - medium
     - The vertical slack goes below the southern band, so its channel opens
       above the keep-out. Halos are set explicitly at 10 um or less.
     - floorplan run: picture and global-route congestion
     - open: global route ends 2 tracks over its adjusted capacity at the ADAS channel's two ends, down from 1,247 at the column gaps in route-02 and 10 in route-03b; detailed route clean (runs/route-07.rst)

The review found no fault in the DDR2 pattern timing, the credit widths and
saturation, the idle read latency, the stale head after a pick, the read
return through the tag FIFO, the pin counts per edge, the channel routing
capacity, the macro read path at the slow corner, the static IR estimate, the
chain lengths and the lockup latch rule. Those are the plan's own estimates,
and the runs measure them.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 27 8 27 20 14

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - 12
     - A malformed write atom was dropped but its request was kept. The
       request then paired with the next atom, so every later write went to
       the previous request's address.
     - high
     - The bad atom's request is retired in order with no DRAM write, and
       later atoms pair with later requests.
     - ``+test=malformed``
     - passes (runs/signoff-04.rst)
   * - 13
     - The safety processor's guaranteed rate was taken from an idle bus.
       With competing traffic in the opposite direction each of its atoms
       takes about 38 cycles plus refresh, not 26, so the guarantee and the
       clamp promised too much.
     - high
     - The guarantee and the ``RATE`` clamp are derived from the loaded
       case, and the specification, section Arbitration, gives the number.
     - ``+test=safety`` with the camera saturating writes, and
       ``+test=model`` for the derivation
     - passes: measured 46 atoms per 4,096 cycles with the camera saturating writes (runs/signoff-04.rst)
   * - 14
     - A commit with ``ENABLE`` = 1 during a BIST run opened the ports while
       BIST owned the macros.
     - high
     - From BIST start until the buffers are empty again every ready is held
       low and commits are deferred.
     - ``+test=bist``, with a commit during the run
     - passes (runs/signoff-04.rst)
   * - 15
     - A commit pending across a core reset waits for the core, and software
       could rewrite the registers meanwhile, so the core loaded a torn set
       after release.
     - high
     - Writes to committed registers are refused with ``apb_pslverr`` while
       a commit is pending, and a pending commit completes after the core
       reset.
     - ``+test=apb_reset`` with a commit pending across a core reset, ``+test=both_resets`` and
       ``+test=registers`` for the refused writes
     - passes (runs/signoff-04.rst)
   * - 16
     - The last shift edge of ``scan_clk3`` comes 5 ns before the aligned
       capture edge, and no timing mode covers the change of ``scan_en``
       between them.
     - medium
     - The test protocol puts a 20 ns cycle without clock edges between the
       last shift edge and capture, and ``scan_en`` changes in it. The delay
       of the ``scan_en`` tree is checked against that window.
     - scan shift simulation on the final netlist with the pause cycle, and
       the ``scan_en`` tree delay against the window
     - passes: scan shift simulation with the pause cycle on the routed netlist; scan_en tree 4.64 ns against 10.5 ns (runs/signoff-04.rst)

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 27 8 27 20 14

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - 17
     - The stack of bands and channels is 1,497.8 um, so without snapping
       the lowest row starts 108.2 um up, not 107 um, and the southern
       channel's edge against the keep-out's top decides nothing, since the
       keep-out begins 131 um east of the field.
     - low
     - The specification gives the rows' snap to the 3.78 um grid, the
       lowest row as built (107.2 um) and the real condition for the
       channel's opening.
     - floorplan log (macro field and lowest row) of the final layout
     - fixed in the specification, section Floorplan
   * - 18
     - The strap along each field edge has rails under it wherever the rows
       run on, in the channels and the bands, so its via stacks still take
       8 um of Metal2 to Metal4 there.
     - low
     - The claim is limited to the macro rows' height, where the halo cuts
       the rows.
     - global-route congestion report
     - fixed in the specification; no overflow beside the macro rows' edges in route-03b (runs/route-03.rst)
   * - 19
     - As written, the east band region has no upper edge and overlaps the
       north band by 380 x 117 um, and a region closed to every other group
       cannot be shared.
     - medium
     - The regions as built abut at the halo above the highest row. The
       specification now gives every edge.
     - the flow's region report and placement
     - fixed in the specification; the placed units lie in their regions (runs/route-03.rst)
   * - 20
     - No region ties the safety port's crossing registers to the ADAS
       channel, so they can take the CPU or southern channel, which were
       sized without them.
     - low
     - None. A trial that put them in a region with the ADAS channel's own
       logic raised the overflow at the ADAS channel's east mouth from 10
       to 29 tracks. In route-03b 207 of the crossing's registers lie in the
       ADAS channel and 48 in the southern channel, which routes with no
       overflow.
     - global-route congestion report
     - open by choice, with the figures of runs/route-03.rst
   * - 21
     - The plan did not say that the grid stops at the keep-out: four
       straps and about 66 rows would cross it.
     - low
     - The rows stop at the keep-out and the straps above it end at its top
       edge, as built. The specification says so.
     - own check ``final-floorplan`` (cells, wires and supply shapes in the
       square)
     - passes on route-03b
   * - 22
     - Utilization figures mixed the row area and the core area (51.7% and
       51.6% for the same cells), and one 256x32 macro is 96,266.6 um2.
     - low
     - Every figure is counted over the core area.
     - own check ``final-floorplan``
     - fixed in the specification
   * - 23
     - The safety buffers alone are 2,176 of about 6,000 flip-flops, 676 more
       than a quarter, and the plan did not say where group 2's excess goes.
     - low
     - None in the RTL, which was frozen. The chains stay balanced because
       the chains of the smaller groups borrow runs of flip-flops across
       lockup latches.
     - chain definition and scan shift simulation
     - fixed by item 26
   * - 24
     - The ADAS channel is in group 0 but touches groups 1 to 3, so group 0
       capture registers feed group 3 mouth registers across two trees from
       different muxes, with 50 ps of hold margin.
     - low
     - None in the plan. Sign-off times hold in every mode at both corners
       with the trees as built.
     - sign-off hold in func, shift and capture
     - see the latest sign-off record
   * - 25
     - 65 ns is 9.1 core cycles, not a whole number of them.
     - low
     - The specification says that 65 ns covers three ``apb_pclk`` cycles
       and at least nine core cycles.
     - ``+test=core_reset``, ``+test=apb_reset``, ``+test=both_resets``
     - fixed in the specification

Fourth review
-------------

A reading of the block as signed off by run signoff-04 (run records,
constraints, flow scripts and pictures; nothing was run) found five faults.

.. list-table::
   :header-rows: 1
   :widths: 4 27 8 27 20 14

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - 26
     - The shift clock groups held 2,174, 2,639, 2,327 and 1,670
       flip-flops, so the ``scan_clk1`` edge switched 30% of them and the
       ``scan_clk3`` edge 19%, and four chains shifted partly on a
       neighbour's clock.
     - high
     - The display port moves to group 3 and the BIST controller to group
       1, which gives 2,159, 2,137, 2,327 and 2,247 (8.9% between the
       largest and the smallest). The chains are stitched again.
     - CI floorplan and scan check, which fails above 10% and failed on the
       old grouping at 58%; own checks ``check-ir-shift`` (each group's
       share) and ``scan-shift``
     - passes: 8.9% at the CI placement and the same groups in the route-07 chain definition; ``scan-shift`` passes (runs/signoff-06.rst)
   * - 27
     - The flow's timing of the routed layout read +0.355 ns where sign-off
       read +0.173 ns (eco-01, signoff-02), and +0.376 ns against +0.082 ns
       (route-04, signoff-05), so the ECO repaired the wrong ends.
     - high
     - The ECO and the flow's timing extract the layout as sign-off does
       (OpenRCX, wire capacitance scaled by 1.12 at slow and 0.88 at fast)
       and time each mode and corner in a session of its own, with the
       parasitics read before the constraints. The hold margin of the ECO
       falls from 50 and 60 ps to 10 ps.
     - run timing-01, the flow's and sign-off's worst setup and hold of
       every mode and corner side by side
     - passes: every mode and corner within 2 ps but func at slow, 14 ps low (runs/timing-01.rst); +0.321 against +0.319 ns on route-07 (runs/signoff-06.rst)
   * - 28
     - Global routing ended 10 tracks over. The route-04 change took it to 3,
       but sign-off setup fell to +0.082 ns on a BIST compare in
       ``u_rbuf_adas``, 64 bits compared and made sticky in one cycle.
     - medium
     - The compare takes two register stages (see the README, section RTL
       freeze). The route-04 change is in the flow. Route-05's corridors and
       shared tie cells stay out, because they left hold misses after the
       ECO in three of four draws. The read buffers' capture registers stay
       at their macro pins, where the region vote had pulled them to the
       ports.
     - bench ``+test=bist`` with planted faults; global route and setup of
       the final layout
     - passes: ``+test=bist`` in the bench and gate-level checks; global route 2 tracks over with detailed routing clean, which the README lists; setup +0.319 ns, limited by a client input (runs/signoff-06.rst)
   * - 29
     - The rows held filler cells only, so nothing in them held up the
       supply on the shift edges or the core clock edge.
     - medium
     - Decoupling cells fill the free row space before detailed routing,
       locked, with room kept for the ECO beside the ends that meet hold by
       little and along the macros' pin edges (runs/route-06.rst). The
       specification, section Power grid, gives their capacitance.
     - DRC in sign-off
     - passes: DRC clean with the kit's extra rules on route-06's layout (runs/drc-01.rst) and on the released layout (runs/signoff-07.rst)
   * - 30
     - The README rested two mutant survivors on a proof that was not kept.
     - medium
     - ``make proofs`` keeps a proof for three survivors, each with an
       observable mutant as a negative case. The README says which two
       claims are argued.
     - ``make proofs``, outside CI
     - passes: seven survivors proved, each with its negative case failing
       (runs/mutants-03.rst); the port's older negative case (``make
       proofs-port``) is undecided after 15 minutes

Fifth review
------------

The changed shift clock groups (item 26) were reviewed on the requirements
and the changed specification alone, for failing cases only. The review found
five.

.. list-table::
   :header-rows: 1
   :widths: 4 27 8 27 20 14

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - 31
     - The groups meet the 10% balance only at ``QUEUE_DEPTH`` 8 or more.
       Each step of the depth moves group 1 by at least 62 flip-flops and
       group 2 by none, so at depth 7 the spread is 12.1%, and at depth 6 or
       less no grouping by whole units meets it.
     - medium
     - None. ``QUEUE_DEPTH`` is 8, set by the sizing syntheses, and is never
       overridden. A change of depth fails the CI floorplan and scan check,
       and then needs a new grouping that splits the safety buffers.
     - CI floorplan and scan check
     - passes at depth 8 (CI placement)
   * - 32
     - In shift the wrappers forced only MEN, BIST_MEN and BIST_EN low. WEN,
       REN, BIST_WEN and BIST_REN carried shifted data, and the kit's
       Liberty charges macro clock energy by WEN and REN with MEN low (1.077
       pJ a 256x32 edge with both high). Group 0 clocks ten macros and group
       3 five, so the macros made the shift edges uneven.
     - medium
     - The wrappers hold every control pin of both ports low while
       ``test_mode`` is 1. The shift IR check gives ``test_mode``,
       ``scan_en`` and the tie cells their levels, since its activity model
       had given every constant a duty of 0.5.
     - own check ``check-ir-shift``, with each group's share; bench check
       that no macro control pin is high in test mode
     - passes: groups 0 to 3 take 24.0%, 18.9%, 14.5% and 25.9% of the shift power (runs/signoff-06.rst); the bench check runs in ``+test=registers``
   * - 33
     - A chain that borrows flip-flops of the next group and ends there has
       its ``scan_out`` launched 5 ns later than its own clock, which the
       tester would not expect.
     - low
     - None needed. The stitching ends every chain in its own group, back
       through a second lockup latch, and the chain definition names each
       chain's clock.
     - chain definition and ``scan-shift``
     - passes (CI placement and the final layout)
   * - 34
     - In the pause before capture ``scan_en`` falls and the wrappers
       released BIST_EN, MEN and BIST_MEN to shifted values, so BIST_EN could
       change with MEN high in the capture cycle, against the macros' rule.
     - low
     - As item 32. The macros are tested by BIST in functional mode, never
       by scan capture, so ``test_mode`` rather than ``scan_en`` holds them.
     - own check ``check-scan-enable``, which fails where ``scan_en``
       reaches a macro control pin; bench check as item 32
     - passes: no macro control pin reached (runs/signoff-06.rst)
   * - 35
     - Nothing bounded the rise of ``scan_en`` after the capture edge. A
       fast ``scan_en`` branch could reach a flip-flop's SE pin before its
       capture edge arrives through the clock tree, so it would capture SI
       instead of D.
     - low
     - The chain definition and the integration notes state the earliest
       rise after the capture edge, and the own scan-enable check measures
       it on the final layout at the fast corner.
     - own check ``check-scan-enable``
     - passes: the rise at 4 ns needs more than 0.787 ns at the fast corner (runs/signoff-06.rst)

Sixth review
------------

The reviewer read the requirements and the plan of the reset trees (sections
Resets and Floorplan) and of the datapath gating (section Clocks and modes),
and worked each gated bank cycle by cycle through resets, BIST, back-to-back
atoms, shift and capture and a four-state start. Every such case held at the
ports. The faults below were shown with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 4 27 8 27 20 14

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - 36
     - The reset synchronizers' own flip-flops take their reset from the port
       and are on the chains. A tester that holds ``rst_n`` or
       ``apb_presetn`` low during a load makes those bits read 0 at every
       shift edge, while the interface said that ``scan_en`` held both
       resets inactive in shift.
     - medium
     - The interface, the integration notes' test procedure and the chain
       definition require both reset ports high in every shift and unload
       cycle, and say why.
     - chain definition and ``scan-shift``, whose sequence holds both ports
       high
     - documented; the scan shift simulation holds the ports high as
       required
   * - 37
     - The planned tree sized every buffer to a 0.3 ns transition, which no
       buffer meets on the root's net of about 2.4 mm or on the top level's
       1.2 mm spans. Insertion delay was about 2.6 ns, not the planned
       1.5 ns.
     - medium
     - Every buffer above the leaves is ``sg13g2_buf_16``, and the root and
       the third level reach loads more than 500 um away through repeaters.
       The specification gives the measured insertion delay and slacks.
     - ``make reset-report``; sign-off's slack and electrical checks
     - measured on the release 1.1 layout: core tree 7 levels, insertion
       delay 0.85 to 1.56 ns at slow, recovery +3.995 ns at slow
       (``make reset-report``; runs/reset-02.rst for the trees' layers)
   * - 38
     - The macros' behavioural model cannot be read by the proof tool, so
       with the macros as black boxes DOUT is a free input and the gated
       capture registers differ from the ungated form.
     - medium
     - The proofs use a macro model that keeps the pins' behaviour and holds
       DOUT between reads, stated as the proofs' assumption. The testbench's
       models of the kit macros keep checking the hold of DOUT.
     - ``make proofs``, with a negative case for each gated unit
     - passes (runs/gating-01.rst)
   * - 39
     - A group's mean place can fall inside a macro row or its halo, and the
       nearest edge of that box can lie inside the next row's halo, so the
       legalizer moves the buffer by up to about 350 um, not a few sites.
     - low
     - None in the placement rule. The detailed placement legalizes the
       buffers, and the distance moved is measured and timed with the rest
       of the tree.
     - ``make reset-report``; the floorplan check's tree levels and fanout
     - measured: buffers moved 10 um at the median and 149 um at most, with
       recovery met by 3.871 ns (runs/reset-01.rst)

Seventh review
--------------

The reviewer read the requirements and the plan of the spare cells and of
the engineering change (sections Spare cells and Engineering changes, with
the spare stage, the ECO stage, the REFRESH clamp's gate description and the
draft ``[frozen]`` table), on spare plan 2 of run spares-01 and the trial
ECO of run eco-02. The clamp's description stored min(INTERVAL, 1092) for
all 65,536 written values, bits 2, 6 and 10 inverted included. Its nets met
the fanout, capacitance and slew limits, and the ECO stage added, removed,
moved and resized no cell. The faults below were shown with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 4 27 8 27 20 14

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - 40
     - Each spare tie cell and its net had one name, so the final netlist
       declared a cell and a wire of one name. The sign-off's netlist reader
       refused it, and the equivalence and frozen checks ended in an error
       on the base and the release.
     - high
     - The tie nets are named ``spare_<cluster>_tielo_<n>_net``.
     - the sign-off's structure, equivalence and frozen checks on the base
       and the release
     - fixed; equivalence and frozen pass on the release of run eco-02
   * - 41
     - At the block's corners only one cluster lay within the ECO distance
       of 450 um. A register beside ``u_port_disp.rdata[60]`` found two
       spare flip-flops in reach and the third at 585 um, so a change of
       three registers stopped. Of 8,881 registers, 487 had one cluster in
       reach, with 16 logic gates.
     - high
     - The specification states the change that every register must have
       in reach (3 flip-flops, a clock gate, a mux2, a buffer and 24 logic
       gates). Spare plan 3 places full clusters so that every register has
       one in reach and light clusters between them, within the same area
       budget.
     - the floorplan check's reach figures, which fail below the expected
       change, on the CI placement and the final layout; seen failing on
       plan 2
     - fixed (runs/spares-02.rst): 3 flip-flops, a clock gate, a mux2, a
       buffer and 24 logic gates in reach of every register
   * - 42
     - The register bank had 20 AND2s in reach, and the REFRESH clamp took
       17, so a second clamp of a 16-bit field (INIT_WAIT) found 3.
     - medium
     - The register bank's cluster holds 34 AND2s, the AND2s of two clamps,
       and the comparison of one. A second clamp's comparison stops at its
       third NOR3, 485 um away. Making room for it took over 2,000 hold
       buffers and missed the cell area goal in two plans, so it stays
       short, as the specification says.
     - the floorplan check's AND2 count at the register bank (34 in the
       base, 17 free after an ECO)
     - partly fixed (runs/spares-02.rst); the second comparison is short
   * - 43
     - The base checksum covered cells and places only, so a base rewired
       or rerouted on the same places, and the release itself, gave the
       base's sum.
     - medium
     - The sum covers the ports, the signal nets with their pins and wires
       and the grid as well.
     - ``make base-check``; the release of run eco-02 now gives another sum
       than its base
     - fixed
   * - 44
     - The ``[frozen]`` table keeps the clock tree with no exception, so a
       change that puts a spare flip-flop or clock gate to use adds a clock
       sink and fails the frozen check. 729 of 1,354 clock leaf nets already
       drive 8 pins, the fanout limit.
     - medium
     - The steps of a change say that such a change lists the cells under
       the table's ``except`` with its reason and joins a leaf with fewer
       than 8 sinks. The REFRESH clamp uses no flip-flop.
     - specification, section Engineering changes
     - documented
   * - 45
     - The frozen figures of a trial ECO on a stand-in base read 14 cells
       added where the start and final cell lists were the same.
     - medium
     - The stand-in's 14 were spares with no pin on any net in the start
       layout, which the frozen check counts as added once they are wired.
       Every spare gate and flip-flop of the base has its inputs on tie nets,
       so the REFRESH clamp reads 0 cells added, removed, moved and resized.
       The spare diodes have their pin open, so a diode taken by a later
       change for the antenna rule would count as one added cell. None is
       made for that in release 1.2 and the README lists it.
     - the frozen check's figures in every release run
     - 0, 0, 0, 0 in run eco-02 and in the release run
   * - 46
     - The layer table put the grid on TopVia1 and TopMetal1 alone, but the
       rails are on Metal1 and the SRAM straps on Metal5. The frozen table
       holds only TopVia1, TopMetal1 and TopMetal2, so a change to a rail,
       a strap or a grid via below TopVia1 would pass it.
     - low
     - The table gives the grid's layers, and the release run compares the
       release's grid with the base's and stops on any difference.
     - ``make grid-check`` in ``make signoff``
     - fixed
   * - 47
     - A commit message counted 30 spares where the description took 29.
     - low
     - Figures come from the ECO stage's own report.
     - runs/eco-02.rst, runs/release-1.2.rst
     - the later commit and the records give 29

Eighth review
-------------

The reviewer read the RTL change of release 1.3 (``refresh_near`` at a
count of 5 or less), its gate description and the plan for making it on
release 1.2's layout, and worked cases through them with a simulation of
the patched sequencer and arbiter against the reference model, a truth
table of the description's gates over every count, and release 1.2's
netlist. Every pick and REF edge matched the model at ``INTERVAL`` 0 to
140, 300, 1091 and 1092 with a client always requesting, and for single
reads with handshakes from D - 9 to D + 2 at the first and second due
edges. No grant fell at D - 2 or D - 1, and none was lost before D - 3.
The description gives ``st_init_done`` and a count of 5 or less, and
leaves ``refresh_expire`` and the reload on their base gates. BIST's quiet
condition and the scan chains do not reach the changed logic. The faults
below were shown with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 4 27 8 27 20 14

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - 48
     - The plan expected a new branch on each base net that gains a pin,
       about 1.0 mm of wire, and Metal1 shapes only at the new pins, but the
       ECO stage destroyed and routed again the whole wiring of every
       touched net. Via1 and Metal1 shapes could then change at every pin
       of the seven base nets, and the other loads of those nets (the reload
       into the 16 count registers, and the scan inputs of count bits 0, 3
       and 14) were not among the paths that ``make eco-paths`` times.
     - low
     - The revision keeps the wiring of a base net that only gains pins
       and routes a branch to the new pin, keeps the wiring of a net that
       only loses pins above the revision's layers as a stub, and holds
       every other wire. ``make eco-paths`` reports the worst setup and
       hold through the base nets that gain a pin.
     - ``make layout-diff`` of release 1.2 and 1.3; ``make eco-paths``
     - fixed: 13 nets changed from release 1.2, six of them kept with a
       branch, on Via1, Metal2, Via2 and Metal3 alone; the reload path
       +1.335 ns (runs eco-03, eco-04, release-1.3)
   * - 49
     - At an ``INTERVAL`` of 30 or less no pick is taken after the first
       pattern, since picks stop two edges before each due refresh and a
       refresh takes 28 cycles. Release 1.2 still served requests at 29 and
       30 (7 and 12 picks in 3,000 cycles), so the change is visible there,
       and the interface did not say it, nor that 0 acts as 1.
     - low
     - The interface (Registers, ``REFRESH``) states both. The
       specification's rules give the behaviour and stay as they are.
     - the reference model's unit test of short intervals (0, 5, 29, 30
       and 31); the review's simulation above
     - documented; the unit test passes in CI
   * - 50
     - The plan cited a run record for its equivalence probe and traces
       that was not yet committed when the review read it.
     - low
     - The record was committed with the change.
     - runs/rtl-stop-01.rst
     - committed

Ninth review
------------

Three reviewers read the requirements of derivative B, its locked
limits and the plan of section Derivative B of the specification (the
outline, the macro field with the enable macros in a row of their own, the
regions, pins, grid, taps, clock groups and spare clusters), each hunting one
kind of failure: ordinary operation, limits and mode changes, and budgets.
They recomputed the plan's figures from the kit's LEF and Liberty files and
the RTL, and one of them ran the project's own floorplan, clock slew and
scan enable checks on the derivative's first routed layout (run
floorplan-b01). They found no misaligned beat and no path that the new field
breaks within one cycle. The outline and utilization arithmetic, the static
IR estimate (a resistor model of the rails gave 0.51% at full traffic and
0.90% in shift), the reset trees, the scan enable tree and the port budgets
were found sound. The faults below were shown with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 4 27 8 27 20 14

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - 51
     - The display buffer's capture registers, its capture gate and its
       address registers were placed in the enable channel, below the enable
       row, near the display port, while their DOUT pins face up into the
       camera and display channel on the other side of two macro rows.
       ``u_rbuf_disp.b_capture_hi[9]`` was reached through a max-capacitance
       buffer over 1,771 um of route and missed setup by 0.013 ns in func at
       the slow corner. 32 bits of the camera buffer's intake and 15 of the
       safety port's crossing registers went there too.
     - high
     - The enable channel is a placement region that holds the enable
       macros' captures, compare and intake bits alone, and the camera and
       display channel a region for the camera and display buffers' logic.
     - setup in func at the slow corner; the placement of every capture
       register beside its pins
     - fixed (run route-b01)
   * - 52
     - Clock nets that cross a macro row, such as the camera write
       buffer's capture gate branch into the enable channel, are routed
       round the rows and read up to 0.298 ns of slew at the slow corner,
       where the tree stage's slew pass estimated them within the limit of
       0.19 ns from placement.
     - high
     - Each write buffer's intake and capture gates get a copy in the enable
       channel before the tree, for the registers there, so that no gated
       branch crosses the rows. A wider slew margin for nets that cross a
       row was tried first and dropped: it split nets with buffers that
       landed across the rows again (0.346 ns).
     - own check ``check-clock-slew`` on the final layout, every mode and
       corner
     - fixed: 0.178 ns at the slow corner (runs route-b01, area-b01)
   * - 53
     - The scan clocks' port buffers are of size 1 and drive their clock
       multiplexers over about 180 um, which read 0.234 ns in shift and
       capture at the slow corner. The tree stage's slew pass sees only the
       layout's clocks, ``clk`` and ``apb_pclk``.
     - medium
     - The derivative's settings give the scan clocks' port buffers size 4
       (``CLOCK_PORT_BUFFER``).
     - ``check-clock-slew`` in shift and capture
     - fixed (run route-b01)
   * - 54
     - With the enable row 6.7 um from the display row, nets from the
       enable channel turn along that back gap to the field's column gap,
       and global route ran 10 tracks over there. At 21.8 um it still left
       overflow in the plan as written, where routing is to start with
       none.
     - medium
     - The back gap is 21.8 um and blocked to cells, and with the regions
       of item 51 the display buffer's nets no longer pass it. Global route
       ends with no overflow.
     - global route of the derivative's layout
     - fixed: no overflow (run route-b01)
   * - 55
     - With 340 um of west band the last TopMetal1 strap stood 16 um from
       the core's east edge, where its rail stacks closed the upright tracks
       on which the DFI pins' wires turn, and global route ran over along
       that edge.
     - medium
     - The west band is 367 um, so that the straps nearest both core edges
       stand 64.6 um inside them, as in release 1.3 they stand well inside.
     - global route of the derivative's layout
     - fixed (run floorplan-b01)
   * - 56
     - The plan's figures were wrong in several places: the capture to
       mouth paths are up to about 1.7 mm between centres (1.9 mm routed),
       not 1.5 mm; a write buffer's shared nets between its pair and its
       enable macro are 1,890 um between centres for the CPU, not 1,400,
       and release 1.3's ran about 1,400 um along its write row, not none;
       the column gap is 30.61 um as snapped to the site grid; the core is
       4,036,062 um2; the east band's lower fill was credited to the read
       rows' free slots, although the safety buffers are in the east band
       in both.
     - low
     - Corrected in the plan.
     - the plan's tables; the routed layout's net lengths (run route-b01)
     - fixed
   * - 57
     - An enable bit of the CPU and ADAS buffers runs north to south twice,
       from the port down to the enable macro's A_DIN (about 1,460 um for
       the CPU) and from its capture register up to the band's mouth (about
       1,320 um), about 4.4 mm from port to mouth against about 2 mm in
       release 1.3. The plan said that the data crosses the field once.
     - medium
     - Accepted and stated in the plan: each leg is one register to the
       next with over 4 ns of slack at the slow corner. The fix would move
       the enable macros back into the bands, which the width does not
       allow.
     - setup in func at the slow corner of the intake, address and
       capture to mouth paths
     - accepted (run route-b01 gives their slack)
   * - 58
     - The intake clock gate of each write buffer, ``u_intake_gate``,
       clocks the pair's pin registers and the enable macro's intake bits,
       so its gated branch also crosses the field, which the plan did not
       list beside the capture gates.
     - low
     - Listed in the plan. The RTL does not change for the derivative, so
       the gate stays shared.
     - the sign-off's gating check; ``check-clock-slew``
     - documented
   * - 59
     - Section Spare cells keeps channel clusters at least 315 um from the
       channel ends and east band clusters more than 170 um east of the
       field, where global route is tightest. Three of the derivative's full
       clusters stand within those zones.
     - medium
     - None. With those zones kept, ``scripts/spare_plan.py`` found no
       placement of the 19 full and 11 light clusters that the area budget
       allows in which every register has the expected change within 450 um
       (431 to 462 um with the clusters' extent) and a cluster within 350 um
       (349 to 378 um). The reach and the budget are targets, the zones a
       routing rule, so the clusters stay where the reach needs them, and
       global route at those places is the cover.
     - global route of the derivative's layout; the floorplan check's
       spare distance and reach
     - not kept: no overflow at those places (run route-b01)

Tenth review
------------

The reviewer read the RTL change of release 1.5 (the safety read path's
output slots and kept beats, the READ count against the tag FIFO, the status
gate held in a core reset, and the arbiter on scan group 2's clock) against
the specification, and worked every case cycle by cycle: the credit loop
under every stall pattern and after each reset, beats 0 to 6 against the
slots, the release at beat 15's handshake against the next fill, the count
across a core reset with reads in flight, its bound against the FIFO's four
entries and the push at S-1, starvation and order, the latency bounds at the
interface's PHY, the status gate's enable at reset assertion, release, test
mode and shift, the reset's minimum length, the pick path's timing and the
scan groups. A testbench of its own ran the port and the flop buffer for
nine runs of 200,000 cycles with random fill gaps and stalls up to 40
cycles, and a synthesis and unplaced timing of the change gave the arbiter's
credit path 1.91 ns of slack against 2.04 ns before. It found no fault in
the RTL. The faults below were shown with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 4 27 8 27 20 14

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - 60
     - The bench did not check when a READ is held. An arbiter that holds
       READs at three outstanding instead of four, and holds WRITEs too,
       passed all twelve runs; only the unchecked figures of the chains at
       long read latency changed (17, 17, 18 and 18 READs chained against
       19, 20, 20 and 20).
     - medium
     - The long-latency part of ``+test=chains`` checks every READ start
       against the rule of section Credits and picks, the fifth READ of a
       CPU chain at return latency 48 at the first cycle that the rule
       allows, none held at 40, and a waiting WRITE taking the held slot.
     - ``+test=chains``, failing on both mutants
     - fixed (commit 182890d); both mutants fail
   * - 61
     - The scan groups in the specification's section Scan, the integration
       notes and the README still gave the arbiter in group 3 and the counts
       2,165, 2,137, 2,327 and 2,252 (8.9%, chains of 555 and 556), and the
       read data path's row S+11+k had safety beats 0 to 6 written into the
       flop buffer.
     - low
     - The documents give the groups of the new RTL, 2,165, 2,179, 2,043 and
       2,033 flip-flops (7.2%), chains of 526 and 527, and the row says that
       the flop buffer keeps beats 7 to 15.
     - the floorplan and scan check on the CI placement
     - fixed (run route-08)
   * - 62
     - The status gate's reset term must fall before the reset tree clears
       ``status_req``, or the gate could pass one edge with the request
       cleared. In the synthesized netlist the term comes from the
       synchronizer's output and the ``rst_n`` port through two gates, ahead
       of the tree, but no timing check guards that order if another
       synthesis maps the term onto the tree.
     - low
     - None in the RTL: the reset asserts asynchronously at both ends, and
       the order holds in the netlist that was laid out, as the reviewer
       read it. The assertions ``a_status_set_held`` and
       ``a_status_set_kept`` catch a reload in the capture window in
       simulation of the RTL only; the netlist has no assertions.
     - the bench's core reset sweep on the RTL
     - accepted (run rtl-defects-01)

