# Aisne-DMC

Aisne-DMC is the DDR2 memory controller of a mixed-criticality automotive SoC:
one channel, five clients (safety processor, display, camera, ADAS
accelerator, CPUs) on valid/ready ports, credit-controlled static-priority
arbitration that gives each client a rate and a latency bound, and a pattern
sequencer that drives a x16 DDR2 PHY over DFI at 1:2. It is one flat block,
`aisne_dmc`, on IHP SG13G2 at 140 MHz, with 15 two-port SRAM macros and full
scan in 16 chains on four staggered 50 MHz shift clocks.

![routed layout](runs/layout.png)

Release 1.4 is cut from commit 9d621ed. It is release 1.3, unchanged, and
derivative B, the same block laid out for a second SoC in an outline near
1.25:1 (specification, section Derivative B). `make signoff` builds and signs off both levels in
one run from a clean checkout, and checks release 1.3's layout against its
recorded checksum beside those of the base and release 1.2. Release 1.3 is
signed off. Derivative B is not signed off: its sign-off ends SIGNOFF OPEN,
without the release bars, with its cell area and its power at full traffic
over the goals that it takes from release 1.3 (signoff/pending, run
area-b01), and every other check and target met (runs/release-1.4.rst).
runs/layout_b.png shows its routed layout.

Release 1.3 is cut from commit c70a0ef. Its layout is release 1.2's with a
second change of function made on the base's spare cells in the metal
layers alone: the sequencer now takes no pick at the two edges before a due
refresh, as the specification (section REFRESH) and the reference model
give. `make signoff` from a clean checkout of c70a0ef rebuilds the base,
checks it against the base signed off in run base-01, makes release 1.2's
change and checks the result against release 1.2's layout, makes release
1.3's change on it and signs the result off: SIGNOFF PASS with the release
bars, the frozen check against the base and the equivalence check against
the twice-patched RTL among the passed ones, and every own check passed
(runs/release-1.3.rst). Release 1.2 is cut from commit e998a4d
(runs/release-1.2.rst), with the base of commit 2993dbd, release 1.1 from
commit d72438e (runs/release-1.1.rst) and release 1.0 from commit 3645a21
(runs/release-1.0.rst); the Makefile of each rebuilds it. signoff/pending
holds derivative B's two goals alone.

## Targets and results

Figures from release 1.3's release run (runs/release-1.3.rst) unless the
row names another run. The other columns give release 1.2's and 1.1's
figures from their release runs. The base of release 1.2 and 1.3 has its
own run (runs/base-01.rst).

| target | specification | release 1.3 | release 1.2 | release 1.1 |
|---|---|---|---|---|
| DFI data bus busy, sustained mixed load | at least 75% | 79.4% (bench `+test=workload`) | 79.4% | 79.4% |
| idle read, handshake to first DFI command | at most 6 cycles | 5 cycles (bench `+test=workload`) | 5 cycles | 5 cycles |
| no pick at D - 2 or D - 1 before a due refresh | specification, section REFRESH | none: the refresh check at every handshake offset from D - 7 to D passes (bench `+test=registers`) | picks at D - 2 and D - 1 (run bench-stop-01) | not checked; the sequencer is the same as 1.2's |
| core clock 140 MHz, setup at the slow corner, 5% OCV, 3% uncertainty | slack 0 or better; at least +0.50 ns kept since release 1.2 | +0.702 ns (slow), +2.603 ns (fast) | +0.702 ns | +0.620 ns |
| hold, slow and fast corners, func, shift and capture | slack 0 or better | +0.011 ns worst (capture, fast); func +0.014 ns | +0.011 ns | +0.017 ns |
| shift mode, four clocks 5 ns apart | setup and hold met | setup +1.458 ns, hold +0.013 ns | +1.466 ns, +0.013 ns | +1.330 ns, +0.032 ns |
| static IR drop, full traffic | at most 1.6% at the load | 0.60% (6.43 mV) at 21.66 mW | 0.59% (6.42 mV) | 0.57% at 21.76 mW |
| static IR drop, shift at 50% toggle | at most 1.6% at the load | 1.02% (11.03 mV) at 38.06 mW, the higher load (own check `check-ir-shift`) | 1.02% at 38.05 mW | 1.01% at 38.18 mW |
| shift power | at most 40.13 mW, no group above 25.9%, groups at most 10% apart | 38.06 mW; groups 24.1, 19.5, 15.1 and 24.1%; 2,137 to 2,327 flip-flops, 8.9% apart | 38.05 mW; the same shares | 38.18 mW; 24.0, 19.3, 15.0, 24.4% |
| standard-cell area (sign-off goal) | at most 772,800 um2, release 1.1's goal and the spare budget | 771,389 um2 | 771,389 um2 | 759,727 um2 |
| power at full traffic, slow corner (sign-off goal) | at most 22.20 mW, release 1.1's and 2% | 21.66 mW (clock 6.64, sequential 12.19) | 21.66 mW | 21.76 mW |
| spare cells | at most 1.5% of release 1.1's cell area (11,400 um2); the expected change in reach of every register | 948 cells, 11,360 um2; 32 in use, 916 free; the expected change still in reach of every register, the 24 logic gates at `u_flop_buffer` with none to spare (`final-floorplan`) | 29 in use | none |
| the changes on the spares | no cell added, removed, moved or resized against the base | 0 cells added, removed, moved and resized; 71 nets rerouted, the 58 of release 1.2 and the 13 that release 1.3's change touches (frozen check) | 0; 58 nets | |
| hand-off IR report of full traffic against the sign-off's power | within 5% | 21.57 mW against 21.66 mW, 0.4% below (doc/integration.rst) | the same | 21.67 against 21.76 mW |
| reset distribution | at most 8 levels; recovery in func at slow at least +0.375 ns | core 7 levels (197 buffers), APB 3 levels (25); recovery +4.025 ns (`make reset-report`) | the same | core 7, APB 3; +3.995 ns |
| utilization, cells and macros over the core | 52% | 50.9% (own check `final-floorplan`, run release-1.3) | 50.9% | 50.7% |
| outline | near 1.6:1, as released | die 2,590 x 1,626 um, as released | the same | the same |
| instances | about 32,000 | 30,458 with the 948 spare cells (17,743 at synthesis) | 30,458 (17,722) | 29,682 |
| scan | 16 balanced chains, four per shift clock | 16 chains of 555 and 556 flip-flops, 8 lockup latches, as in the base; groups 8.9% apart | the same | the same |
| DRC with the kit's extra rules, LVS, antennas | clean | clean, the kit's extra rules included (run drc-04) | clean (drc-03) | clean |
| clock-path slew limit of the final constraints, 0.19 ns | met at every clock pin, each mode and corner | 0.181 ns worst at slow (own check `check-clock-slew`) | 0.181 ns | 0.178 ns |
| TopMetal2 | none (the chip's) | 0 shapes | 0 shapes | 0 |

The instance count follows the function at `QUEUE_DEPTH` 8, the planned
depth. Synthesis of release 1.3's RTL gives 17,743 cells, and scan, the clock trees, the port
buffers, the repairs and the 948 spare cells bring the layout to 30,458,
about 5% under the statement of work's estimate of about 32,000. Release
1.0 came to 33,382 because the flow spent more cells than the function
needs (runs/recovery-01.rst). No cell was added or function cut to move the
count.

## Derivative B

Derivative B is the level `aisne_dmc_b`, top module `aisne_dmc`: release
1.3's function exactly (the RTL with the patches of eco/series, at
`QUEUE_DEPTH` 8) in a core of 2,246 x 1,797 um, signed off by
`signoff run signoff/aisne_dmc_b.toml`, whose locked limits are release
1.3's with the outline goal of a 1.25:1 die. Release 1.3's field does not
fit that width, so the three enable macros stand in a row of their own at
the south of the field (specification, section Derivative B). Its layout is
recorded in eco/aisne_dmc_b_layout.sha256.

Figures from derivative B's run in the release run of release 1.4
(runs/release-1.4.rst) unless the row names another run, against release
1.3's from the same run.

| target | specification | derivative B | release 1.3 |
|---|---|---|---|
| die area (locked goal) | 4,036,000 to 4,200,000 um2 | 4,117,322 um2, die 2,266 x 1,817 um | 4,211,340 um2 (its own goal) |
| core aspect | 1.25:1 within 2% | 1.250:1 (own check `final-floorplan`) | 1.600:1 |
| utilization, cells and macros over the core | 52% within one point | 52.2% (own check `final-floorplan`) | 50.9% |
| keep-out | 259 x 259 um at the southeast corner | empty (own check `final-floorplan`) | empty |
| pin sides, supply taps, TopMetal2 | as release 1.3 | clients west, DFI east, APB and test north; three TopMetal1 taps a rail north and three south; 0 TopMetal2 shapes | the same |
| DFI data bus busy, sustained mixed load | at least 75% | 79.4% (bench `+test=workload`) | 79.4% |
| idle read, handshake to first DFI command | at most 6 cycles | 5 cycles | 5 cycles |
| setup in func at the slow corner | at least +0.50 ns | +0.625 ns | +0.702 ns |
| hold, slow and fast corners, every mode | slack 0 or better | +0.010 ns worst (shift and capture, fast) | +0.011 ns |
| shift mode | setup and hold met | setup +1.392 ns, hold +0.010 ns | +1.458 ns, +0.013 ns |
| static IR drop, full traffic | at most 1.6% | 0.77% (8.26 mV) at 22.45 mW | 0.60% (6.43 mV) |
| static IR drop, shift at 50% toggle | at most 1.6% | 0.98% (10.56 mV) at 38.43 mW (own check `check-ir-shift`) | 1.02% |
| shift power | at most 40.13 mW, no group above 25.9%, groups at most 10% apart | 38.43 mW; groups 23.8, 19.4, 15.2 and 24.0%; 2,137 to 2,327 flip-flops, 8.9% apart (own check `check-ir-shift`) | 38.06 mW; 24.1, 19.5, 15.1 and 24.1%; 8.9% apart |
| standard-cell area (goal) | at most 772,800 um2 | 780,506 um2, missed (signoff/pending, run area-b01) | 771,389 um2 |
| power at full traffic (goal) | at most 22.20 mW | 22.45 mW, missed (clock 7.26 mW; signoff/pending, run area-b01) | 21.66 mW (clock 6.64) |
| hand-off IR report's power against the sign-off's | within 5% | 22.34 against 22.45 mW, 0.5% below | 21.57 against 21.66 mW |
| reset trees | at most 8 levels; recovery in func at slow at least +0.375 ns | core 7 levels (197 buffers), APB 3 (25); recovery +3.604 ns (`make reset-report`) | 7 and 3; +4.025 ns |
| clock-path slew | at most 0.19 ns at every clock pin, each mode and corner | 0.178 ns worst at slow (own check `check-clock-slew`) | 0.181 ns |
| DRC with the kit's extra rules, LVS, antennas | clean | clean, the kit's extra rules included; LVS and antennas clean | clean (run drc-04) |
| global route, detailed route | no overflow, clean | no overflow; no router fault | 1 track over; clean |
| spare cells | at most 11,400 um2; the expected change in reach of every register | 948 cells, 11,360 um2, all free; every register in reach, 329.9 um to the nearest cluster (`final-floorplan`) | the same cells, 32 in use |
| scan | 16 balanced chains, lockup latches | 16 chains of 555 and 556, 8 lockup latches; groups 8.9% apart; scan shift simulation passes | the same |
| wire length | against release 1.3, reason above 10% | 4,077,620 um, 0.2% less | 4,086,610 um |
| clock skew (sign-off) | against release 1.3, reason above 10% | 0.508 ns, 52% more | 0.334 ns |
| port register skew (sign-off) | against release 1.3, reason above 10% | 0.204 ns, 11% less | 0.229 ns |
| macro clock insertion, func at slow | against release 1.3, reason above 10% | 1.637 to 2.346 ns, 0.011 to 0.719 ns before the registers' mean of 2.357 ns (`make macro-clock`) | 1.405 to 1.814 ns; 0.022 to 0.432 ns before 1.836 ns |

The clock tree explains each difference over 10%. On derivative B's
floorplan the tree builder keeps to buffers, the die is 191 um taller, and
the branches of the enable channel run 1.4 mm south of the CPU band. The
registers' mean clock arrival is therefore 0.52 ns later and their spread,
the sign-off's clock skew, wider, and the macros, clocked earlier on purpose
by the same rule as in release 1.3, lie further ahead of that mean. The port
registers' skew is 11% smaller. Its cause was not broken down, and it is
within the sign-off's bound, which the clocks check passes. The tree's area and power make the two goals missed (run
area-b01).

Closed in release 1.4, each with its run record: derivative B's plan and
its review (specification, section Derivative B; Aisne-DMC design review,
items 51 to 59), its floorplan judged at placement and global route
(floorplan-b01), its routing closed for setup, hold and clock slew
(route-b01), release 1.3's layout checksum checked by make signoff, and
both levels in one make signoff (release-1.4). Open for derivative B: its
cell area and power goals (area-b01), and the items of its own below. Open
for release 1.3: nothing beyond the weaknesses listed below.

## Release 1.3

Release 1.3 is release 1.2's layout with a second change of function made
on the base's spare cells in the metal layers alone: the sequencer stops
requesting picks when the refresh count is 5 or less, where it stopped at 3
or less, so that no pick is taken at the two edges before a due refresh
(D - 2 and D - 1), as the specification (section REFRESH) and the reference
model give. Before the change, a read whose handshake fell at D - 5 or D - 4
was picked there and the refresh started 13 or 14 cycles after the model's
cycle. The refresh check of the testbench now covers every handshake offset
from D - 7 to D, and it was seen failing on release 1.2's RTL at D - 5 and
D - 4 (run bench-stop-01). The cause, the RTL patch and the runs of the
patched copy are in run rtl-stop-01, and doc/design_review.rst, items 48 to
50, gives the eighth review's findings with their covers.

`make spare-eco` makes the two metal revisions in order, each in a flow
variant of its own: `release_1_2`, the REFRESH clamp made on the base as in
release 1.2 and checked against the checksum of release 1.2's layout
(eco/release_1_2_layout.sha256), and `release`, the pick stop of
eco/refresh_stop.gates made on that layout. The second revision takes three
spares of the cluster beside the sequencer's timer and routes only the nets
that it touches, with every other wire held as in release 1.2, on Metal2
and Metal3 (run eco-03). `make layout-diff` states the nets and the mask
layers that differ between two layouts. Release 1.3 differs from release
1.2 in 13 nets, and its masks in Via1, Metal2, Via2 and Metal3 alone, since
the net that lost the moved pin keeps its wiring above Metal3 as a stub
(runs eco-03 and eco-04).

Closed in release 1.3, each with its run record: the pick stop before a
due refresh (bench-stop-01, rtl-stop-01, eco-03, release-1.3), the
constraints of every mode in the hand-off views, and the floorplan check's
statement of the expected change still in reach of each register after a
revision (handoff-02).

## Release 1.2

The base layers hold 948 spare cells in 31 clusters over every
standard-cell region (specification, section Spare cells): 19 full clusters
that each hold a change of three registers, a clock gate, a mux, a buffer
and 24 logic gates, placed so that every register has one within the ECO
distance of 450 um; 11 light clusters between them, so that no register is
more than 350 um from a cluster; and one cluster beside the register bank
with the AND2s of two 16-bit field clamps. A flow stage places them, fixed,
before any logic is placed, with their inputs on shared tie cells and their
outputs open, so that the base's timing, IR, routing and sign-off include
them (runs spares-01 and spares-02).

A change of function is made on the base's final database by `make
spare-eco` (specification, section Engineering changes). The RTL and
testbench changes are patches in eco/ that make applies to a copy, so that
rtl/ and tb/ stay the base's and make rebuilds the base from them. The
base's logic before the change is therefore kept as source, and
eco/base_layout.sha256 holds a checksum of the base's cells, places, nets,
wires and grid, recorded from the layout that run base-01 signed off.
`make signoff` stops with a message if the base it builds gives another sum,
since a change made as an ECO is only valid on the base it was written for.
The gate description eco/refresh_clamp.gates gives the REFRESH clamp in the
cell types of the spares, and the stage takes the nearest free spare of each
type, wires it, and routes only the nets that it touches. The release's
sign-off configuration holds the result to the base with a `[frozen]`
table, and its equivalence check compares it with the synthesis of the
changed RTL.

Closed in release 1.2, each with its run record: spare cells in the base
layers, with the reach of the expected change at every register measured by
the floorplan check (spares-01, spares-02); the REFRESH clamp, its bench
checks first seen failing on the release 1.1 RTL (bench-clamp-01) and made
on 29 spares (eco-02, release-1.2); better tests for six mutant survivors of
the draw with `--seed 4` (mutants-02). doc/design_review.rst, items 40 to
47, gives the seventh review's findings on the spare and change plans with
their covers.

## Hand-off views

`make views` writes the hand-off for chip integration and the SoC's test
team into build/views, and doc/integration.rst describes each file.

| file | content |
|---|---|
| `aisne_dmc.gds`, `aisne_dmc.def`, `aisne_dmc.lef` | layout, its DEF and its abstract |
| `aisne_dmc.v` | final netlist |
| `aisne_dmc_func.sdc`, `aisne_dmc_shift.sdc`, `aisne_dmc_capture.sdc` | constraints of each mode as timed on the final layout, which read alone at chip level (port budgets against resolved reference pins) |
| `aisne_dmc.sdc` | constraints that the layout was finished with (scan controls free, clock-path slew limit of 0.19 ns); it times no mode of the chip |
| `aisne_dmc_slow.spef`, `_typical.spef`, `_fast.spef` | parasitics of each corner, extracted as the sign-off extracts them |
| `aisne_dmc_MODE_CORNER.lib` | timing models of func, shift and capture at the slow, typical and fast corners |
| `aisne_dmc_chains.txt` | chain definition: each chain's ports, clock, length and cells in shift order, lockup latches, mode settings and the test sequence |
| `aisne_dmc_spares.txt` | every spare cell with its type, place, whether it is in use and the units nearest its cluster |
| `reports/timing_MODE_CORNER.txt` | ten worst setup and hold paths of each mode and corner |
| `reports/ir_full.txt`, `reports/ir_shift.txt` | static IR drop of both loads, with power and the worst place; runs/ir.png draws the higher load |

## Build and test

The block builds from this checkout and the installed tools. `make test` is
the test command that CI runs: the reference model's unit tests, the sign-off
command's lock, design, bench, coverage and mutant checks on the release's
RTL and testbench (the copy with the patches of eco/), the base's flow
through detailed placement, spare cells included, with its checks
(unconstrained endpoints, constraints that match nothing, macro legality,
supply connections, the floorplan, scan and spare targets) and the
equivalence check of that netlist against the base RTL, and the sign-off
command's early constraint check on the placed base; then derivative B's
flow through detailed placement with its floorplan check, the equivalence
check of that netlist against the patched RTL, and the early check on the
placed derivative. It took 4.5 minutes on a clean clone of commit 9d621ed
with an empty HOME.

| command | what it does |
|---|---|
| `make test` | the CI run above |
| `make bench-verilator` | the twelve testbench runs in Verilator; the simulator's targets are listed in tools/README.rst |
| `make place`, `make layout`, `make eco` | placement; the whole flow of the base to GDS, spare cells included; the timing ECO on the routed base |
| `make eco-source`, `make eco-synth` | the patches of eco/ applied to a copy of rtl/ and tb/ in build/eco/source, and that copy synthesized |
| `make base-check`, `make spare-eco`, `make grid-check` | the base's checksum against eco/base_layout.sha256; the metal revisions made in order on the base's spare cells, release 1.2's change of eco/refresh_clamp.gates as flow variant `release_1_2`, checked against eco/release_1_2_layout.sha256, then release 1.3's change of eco/refresh_stop.gates on that layout as flow variant `release`, extracted and timed; the release's grid against the base's |
| `make eco-paths` | setup and hold at the pins that the last revision moved and through the base nets that gained a pin, and slew on its new nets, each mode at the slow and fast corners |
| `make layout-diff` | the nets whose wiring or pins differ between two final layouts with the layers of their changed shapes, and the GDS layers whose shapes differ (`DIFF_BEFORE=`, `DIFF_AFTER=`; the base and the release by default) |
| `make views` | the base, its timing ECO, the base check, the spare-cell ECO and the hand-off views of the release in build/views (GDS, LEF, Liberty per mode and corner, netlist, SPEF per corner, SDC, scan chain definition, timing and IR reports); `make hand-off-views FINAL=folder` writes the views alone from a final layout already built |
| `make ir-picture` | runs/ir.png, the static drop of the higher load over the outline, from the views' IR reports (`make signoff` draws it into build/checks/ir.png) |
| `make proofs` | outside CI: the equivalence proofs of three mutant survivors and of the four gated units against their ungated form, each with a negative case that must fail |
| `make signoff` | from a clean checkout: `make views`, then `signoff run signoff/aisne_dmc.toml` on the release and every own check below on it, then `make signoff-b`; it fails if either level fails |
| `make signoff-base` | the base alone: its layout and timing ECO, its views in build/views_base, `signoff run signoff/aisne_dmc_base.toml` on it and every own check |
| `make place-b`, `make global-route-b`, `make layout-b`, `make eco-b` | derivative B from the patched copy of the RTL in build/flow_b with flow/config_b.mk: placement, the clock tree and global route, the whole flow to GDS, and its timing ECO |
| `make views-b`, `make signoff-b` | derivative B's layout, timing ECO, check against eco/aisne_dmc_b_layout.sha256 and hand-off views in build/views_b; then `signoff run signoff/aisne_dmc_b.toml` on it and every own check, into build/checks_b |
| `make layout-picture-b` | runs/layout_b.png from derivative B's final layout |

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS signs the block off. Synthesis, layout, simulation and
the equivalence check run on installed tools that tools/README.rst lists, with
their versions and the step each one runs. The layout uses
OpenROAD-flow-scripts with the project's own floorplan, grid, scan, clock and
ECO scripts in flow/, and the constraints by mode are in constraints/.

The project's own checks cover what the sign-off command does not measure.
Each is a make target, ends with CHECK PASS or CHECK FAIL, and was seen to
fail once on a bad input.

| target | check |
|---|---|
| `scan-shift` | scan shift simulation through all 16 chains of the final netlist at the real clock stagger, with a capture cycle after the pause, each chain's length and contents against the chain definition |
| `reset-x`, `reset-x-rtl` | four-state simulation from all-X: no control output unknown after the resets |
| `check-ir-shift` | static IR drop at the shift load (50% toggle, slow corner, fed at the TopMetal1 pins), with each shift clock group's share of the power |
| `check-scan-enable` | the scan_en tree reaches every scan flip-flop and clock gate within the shift-to-capture pause and no macro control pin, and its rise 4 ns after the capture edge comes after every flip-flop's capture edge and hold, at the fast and slow corners |
| `check-clock-slew` | slew at every pin of the clock network (clock ports, buffers, muxes, clock gates, delay cells and the register, latch and macro clock pins) of the final layout in func, shift and capture at the slow, typical and fast corners, with each corner's extraction, against the clock-path limit of the final constraints (0.19 ns) |
| `check-topmetal2`, `check-topmetal2-case` | TopMetal2 spacing (the kit's TM2.bR) and shape count; the case must fail |
| `final-floorplan` | utilization, keep-out, pin sides, macro orientation, chains, shift clock group sizes (at most 10% apart), routing layers and the spare cells of the final layout, with the free spares in reach of each register; after a revision it names every register left short of the expected change, and the base must give every register all of it; CI runs it on the placement. `make spare-reach-case` is its case with one cluster's spares put to use |
| BIST fault detection | inside bench run `+test=bist`, with macro models that plant a fault in every macro, one of them seen only by the last read of March C- |
| macros off in test mode | inside the bench: every macro model fails the run at a clock edge with a control pin high while `test_mode` is high (`+test=registers` runs capture and shift) |

## RTL freeze

The RTL was frozen at commit db9e8e2. Later RTL changes need a reason from a
report, a review or a failing test. Nine were made, each in the table below.
The last two are made as ECOs on the base layout, so rtl/ keeps the base's
RTL and make applies the changes, patches in eco/, to a copy of it.
The outline and cell area at freeze are in the specification, section
Floorplan.

| change | reason | covered by |
|---|---|---|
| The read and write buffers compare BIST data in two register stages, a mismatch bit for each 16-bit slice and then the sticky fail bit. The last compare lands in the fifth of the controller's 8 drain cycles, so the run length and the register timing are unchanged. | The compare in one cycle limited setup to +0.082 ns in run signoff-05. | bench `+test=bist`, with a coupling fault that only the last read of March C- finds |
| The display port shifts with group 3 and the BIST controller with group 1. | The groups held 2,174, 2,639, 2,327 and 1,670 flip-flops, so one shift edge switched 58% more flip-flops than another. | CI floorplan and scan check, which fails above 10% between the largest and smallest group |
| The SRAM wrappers hold every control pin of both ports low while `test_mode` is high, where before `scan_en` held only MEN, BIST_MEN and BIST_EN. | The review of the new groups found that shifted WEN and REN values drew macro clock energy in groups 0 and 3 only, and that BIST_EN could change with MEN high in the capture cycle. | own checks `check-ir-shift` (each group's share) and `check-scan-enable` (no path from `scan_en` to a macro control pin) |
| The write select loads each band mouth only at a beat of its own band, and the select and `dfi_wrdata` registers only during a write and at one edge after it, which returns them to 0, behind six clock gates. | Its 448 flip-flops took every clock edge and drew 2.29 mW at full traffic in release 1.0 (the sign-off's power per instance, run release-1.0). | proof `gating_write_select` against the ungated form (`make proofs`), bench, equivalence check of the placed netlist |
| The read fanout loads its input register only with `dfi_rddata_valid` and each band mouth only with its `fill_next` bit, behind five clock gates. | 348 flip-flops, 1.76 mW, as above. | proof `gating_read_fanout`, bench, equivalence check |
| Each write buffer loads its port A pin registers only with `intake_valid`, and its DOUT captures only at the edge after a read of their port, behind three clock gates. | 288 flip-flops and about 1.3 mW in each, as above. | proof `gating_write_buffer`, with a macro model that holds DOUT between reads; bench `+test=bist` for the captures |
| Each read buffer loads its port A data register only with `fill`, and its DOUT captures only at the edge after a read of their port, behind three clock gates. | 242 flip-flops and about 1.05 mW in each, as above. | proof `gating_read_buffer`, as for the write buffers; bench |
| A write to `REFRESH` stores the lower of the written `INTERVAL` and 1092, as a write to `CLIENT0` stores the lower of `RATE` and `SAF_RATE_MAX`. Made as an ECO patch on the base layout (eco/refresh_clamp_rtl.patch). | The interface gives an `INTERVAL` above 1092 as breaking the DRAM's refresh requirement, yet the register stored any 16-bit value, so one wrong write could let refreshes lapse and corrupt every client's data. | the bench's new `REFRESH` checks (eco/refresh_clamp_bench.patch); the reference model's unit tests; the sign-off's equivalence and rtl checks on the release netlist |
| The pick request stops when the refresh count is 5 or less, where it stopped at 3 or less, so that no pick is taken at D - 2 or D - 1 before a due refresh. Made as an ECO on release 1.2's layout (eco/refresh_stop_rtl.patch, eco/refresh_stop.gates). | The refresh check at every handshake offset (eco/refresh_stop_bench.patch) failed at D - 5 and D - 4 on release 1.2's RTL (run bench-stop-01): the sequencer let the arbiter pick at D - 2 and D - 1, where the specification and the reference model take no pick from D - 2, so the refresh started 13 or 14 cycles late. | the bench's refresh check from D - 7 to D and the latency, chains and workload runs within their bounds (run rtl-stop-01); the reference model's unit tests; the sign-off's equivalence and rtl checks on the release netlist |

## Documents

- doc/specification.rst: the plan, with the patterns, arbitration figures,
  resets, scan, floorplan and grid, and derivative B's floorplan
- doc/interface.rst: ports, registers and what is seen at them
- doc/integration.rst: notes for chip integration and the hand-off views
- doc/design_review.rst: the review findings and what covers each
- runs/: the table of runs (runs.csv) and a record of each run that decided
  something; runs/layout.png is written by `make layout-picture` from the
  layout of release 1.3, and runs/ir.png by `make ir-picture` from that of
  release 1.2, whose worst drop at the higher load is the same (11.03 mV);
  runs/layout_b.png by `make layout-picture-b` from derivative B's layout of
  commit 9d621ed (its recorded checksum)

## Open items and known weaknesses

- Derivative B is not signed off. Its cell area is 780,506 um2 against the
  goal of 772,800 um2 and its power at full traffic 22.45 mW against
  22.20 mW, both release 1.3's goals, after three attempts (run area-b01).
  The excess is the clock tree's: on this floorplan the tree builder keeps
  to buffers and the tree takes 32,251 um2 and 7.26 mW against release
  1.3's 24,694 um2 and 6.64 mW. Both rows stand in signoff/pending, and its
  sign-off runs without the release bars. A tree of inverters met neither
  the slew limit nor less area.
- Derivative B's spare clusters break the rule of the specification's
  section Spare cells that keeps them 315 um from the channels' ends and
  170 um east of the field, since with it no placement of the budgeted
  clusters reaches every register (Aisne-DMC design review, item 59).
  Global route has no overflow there, and the register distance is 329.9 um
  against 350 um, the margin that the clusters' places leave.
- Derivative B's netlist holds nine clock gates more than its RTL, copies of
  the write buffers' intake and capture gates placed in the enable channel.
  The sign-off's equivalence check proves the netlist against the RTL with
  them.
- The enables of the CPU and ADAS buffers cross derivative B's field north
  to south twice, about 4.4 mm from port to mouth for the CPU, each leg from
  one register to the next (Aisne-DMC design review, item 57).
- Derivative B's chains hold the same cells on the same clocks as release
  1.3's, in another order, so its chain definition is its own
  (build/views_b/aisne_dmc_chains.txt).
- Global route ends 1 track over its adjusted capacity, with a clean
  detailed route, at the ADAS channel's west end (x 309.6 um, y 907.2 um),
  the place of every earlier draw (runs/spares-02.rst). Release 1.1's draw
  ended 5 tracks over.
- The area goal is met by 1,411 um2 in one placement draw. Draws of the
  same flow differed by about 8,000 um2 of cell area in run repair-01, so
  another draw, such as one at a different thread count, can miss it.
  Plans that made room for a second clamp's comparison at the register bank
  took over 2,000 hold buffers and missed the goal (run spares-02).
- The register bank's spare cluster holds the AND2s of two 16-bit field
  clamps and the comparison of one. After the REFRESH clamp, a second clamp
  of the same form finds its AND2s but stops at its third NOR3, 485 um away
  (run spares-02). The spare diodes have their pin open in the base, and
  the frozen check counts a spare with no connection in the start layout as
  an added cell once it is wired, so a later change that takes a diode for
  the antenna rule would read one added cell (doc/design_review.rst, item
  45). The REFRESH clamp took no diode.
- Release 1.2's revision, which release 1.3 keeps, let the router
  reroute one untouched net beside its own (58 nets rerouted where the
  change touched 57, runs/release-1.2.rst). Release 1.3's revision holds
  every other wire and rerouted only the 13 nets that it touches (run
  eco-03).
- The net `_07164_`, which lost the moved pin in release 1.3, keeps 115 um
  of Metal5 with two via stacks as a stub that ends open where the branch
  was cut, so that the revision changes no mask above Metal3. The router's
  check lists the stub's seven dead ends apart, as faults on fixed wire,
  and does not count them (tools/README.rst). The sign-off's routing, LVS,
  antenna and DRC checks pass with it (runs eco-04 and drc-04).
- After release 1.3 the expected change of the specification's section
  Spare cells is still in reach of every register, but with none to spare
  at the fewest, as in the base: 24 free logic gates within 450 um of
  `u_flop_buffer.deliver_data[52]`, the expected change's figure (own check
  `final-floorplan`). A later change that takes a logic gate near the
  safety buffers may leave registers there short, and the check will name
  them.
- An `INTERVAL` of 30 or less now leaves no pick at all, since picks stop
  two edges before each due refresh and a refresh takes 28 cycles. Release
  1.2 still served requests at 29 and 30. The interface states it
  (Registers, `REFRESH`), and the specification's rules are unchanged
  (doc/design_review.rst, item 49).
- The gate description of release 1.3 was proved equivalent to the
  synthesis of the patched RTL before layout, applied to release 1.2's
  netlist (run rtl-stop-01), but that probe's negative case, release 1.2's
  netlist against the same reference, ended undecided after 508 s, so the
  probe was not seen to fail. The sign-off's equivalence check on the
  release, which passed, is the cover.
- Utilization is 51.0% of the released outline against the statement of
  work's 52%, since the outline was set from release 1.0's cell area. The
  floorplan check's bounds are 49.5% to 54.5%.
- Mutants: with the default draw every mutant is caught. With `--seed 4`
  one of 30 survives, the safety buffer's `atom_free` that loses its reset,
  which changes no output since its only reader is held in reset by the
  same signal and loads 0 at the first edge of any reset (run mutants-02,
  argued, not proved). With `--seed 2` six of 50 survive and both bars
  still pass (run gating-01). The status copy
  loaded a cycle late is now caught by `+test=apb_reset`. `make proofs`, which runs outside
  CI, proves three survivors equal to the RTL at every output of their
  module, for all inputs and across resets of the specification's minimum
  length with the clock running. These are the APB side's commit
  acknowledge synchronizer that loses its reset (in `dmc_regs_apb`), and the
  BIST element code set in IDLE instead of SETUP and the BIST quiet counter
  that still reaches its value in four cycles (in `dmc_bist`). Each mutation
  is a patch in tests/cases/mutants applied to a copy of the RTL, and each
  proof has a nearby observable mutation as a negative case, which must
  fail. Two claims are argued, not shown. The ADAS write intake's valid that
  loses its reset takes 0 from its inputs at the first clock edge of a
  reset, and the write buffer takes it only into a register that the same
  reset holds at 0. Its proof on the port with its write buffer
  (`make proofs-port`) was still undecided after 15 minutes. The
  sequencer-idle term of the BIST start needs a grant or an initialization
  start in the cycle before a start, which the four quiet cycles rule out.
  The sixth survivor came with the datapath gating. It drives the BIST read
  enable with its RUN value in every state of `dmc_bist`, while BIST_MEN is
  low. In release 1.0 that reached only the macros' BIST_REN pins, and the
  sign-off set it aside as a change of a RAM's idle pins. It now also reaches
  `bist_reading`, the enable of each buffer's capture gates, so it is no
  longer set aside. Argument, not a proof of the mutant itself: the proofs
  `gating_write_buffer` and `gating_read_buffer` show every output of each
  buffer equal to its ungated form for all inputs, the BIST read enable
  included, so the mutant changes no more than it did in release 1.0. No test
  can catch it, since no output changes.
- The proofs of the gated buffers use a macro model (proofs/sram_model.sv)
  with the kit model's pins, BIST multiplexer, write-through and DOUT held
  between reads, which stores only the last word written. They show that
  every write and read reaches the macro pins as before, and they hold
  `scan_en` at 0, as the equivalence check does, since in shift every
  flip-flop loads its scan input.
- The grid has no Metal5 stripes over the standard-cell rows (the
  specification, section Power grid, gives the reason).
- The shift clock groups hold even flip-flop counts (8.9% apart) but not
  even power: groups 0 to 3 take 24.1%, 19.5%, 15.1% and 24.1% of the shift
  power (own check `check-ir-shift`, release-1.2), because the trees of
  groups 0 and 3 are the longest and clock the macros. They are not
  contiguous regions either. Group 1 holds the west band's safety, ADAS and
  camera ports and the BIST controller in the north band, group 3 the
  display port in the west band's south end, the camera and display band
  and the east band, and group 0 the CPU port, the CPU and ADAS channels and
  the north band. The 10% balance holds only at `QUEUE_DEPTH` 8 or more
  (doc/design_review.rst, item 31).
- Crosstalk is not measured by the sign-off. The router's own estimate
  flags no reset tree net since the trees' upper nets run on Metal4 and
  Metal5 (run reset-02). It warns that about 450 shared tie nets into the
  macros hold many pins or much wire, which was not analysed (run ties-01).
  The port nets from `rst_n` and `apb_presetn` to the synchronizers are
  outside the trees and left to the repair.
- The sign-off reads a clock skew of 0.334 ns and a port register skew of
  0.229 ns in release 1.2 (0.402 and 0.250 ns in release 1.1, 0.306 and
  0.191 ns in release 1.0), since the SRAMs are
  clocked earlier on purpose and the gated branches sit beside free ones.
  Its clocks check passes, and hold is met with the padding counted in the
  area.
- The timing tool's slew report does not hold clock pins to the
  constraints' clock-path limit, so only the own check `check-clock-slew`
  measures it. The tightest pin reads 0.181 ns against 0.19 ns at the slow
  corner in release 1.2 (0.178 ns in 1.1), and the tree stage sizes the clock nets from placement estimates
  with a margin taken from one layout (run clkslew-02).
- The timing models written by `make views`, one per mode and corner, read
  the corner's extraction, which scales the wire capacitance of one
  extraction and keeps its resistance. The fast ones use the SRAMs' view at
  -55 C, since the kit has none at -40 C. No model times the change of
  scan_en between shift and capture, which each mode holds constant.
- The hand-off IR report of full traffic reads 0.4% less power than the
  sign-off (21.57 against 21.66 mW in release 1.2): the power tool gives the
  SRAMs' read data outputs no activity, as run handoff-01 measured on
  release 1.0. The difference of releases 1.1 and 1.2 was not broken down by
  class.
