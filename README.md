# Aisne-DMC

Aisne-DMC is the DDR2 memory controller of a mixed-criticality automotive SoC:
one channel, five clients (safety processor, display, camera, ADAS
accelerator, CPUs) on valid/ready ports, credit-controlled static-priority
arbitration that gives each client a rate and a latency bound, and a pattern
sequencer that drives a x16 DDR2 PHY over DFI at 1:2. It is one flat block,
`aisne_dmc`, on IHP SG13G2 at 140 MHz, with 15 two-port SRAM macros and full
scan in 16 chains on four staggered 50 MHz shift clocks. Derivative B,
level `aisne_dmc_b`, is the same block in an outline near 1.25:1 for a
second SoC.

![routed layout](runs/layout.png)

Release 1.8 is cut from commit d7c3469. Its RTL, constraints, flow and
layouts are release 1.6's. Its testbench's ordering run has a mended
scoreboard (run bench-ordering-01), and `make proofs` proves every mutant
survivor equal to the RTL (run mutants-03). `make signoff` from a clean
checkout of that commit built both levels to the recorded layout checksums
and gave SIGNOFF PASS with the release bars at each, and every own check
passed at each, so both levels are signed off (runs/release-1.8.rst).
runs/layout_b.png shows derivative B's routed layout.

Release 1.7 (commit 8ba8086, run release-1.7) runs the two levels'
sign-off one after the other, since together they need more memory than a
machine of 24 GB holds, and its `make signoff` passed both levels also on
8 cores held to 24,101 MB.

Release 1.6 (commit 81fecda, run release-1.6) built the clock trees of both
levels anew so that no clock net comes near the clock-path slew limit
through a route that the tree stage did not see: release 1.5's derivative B
read 0.194 ns at one pin, behind a clock net that ran round two macro rows
(run clkslew-03). Its `make signoff` did not complete: derivative B passed,
and the level `aisne_dmc`'s sign-off process was killed for memory and
passed when its step `make signed-layout` ran again on the same layout.

Earlier releases: 1.5 (commit a196875, run release-1.5) mended three defects
of the RTL (run rtl-defects-01) and laid both levels out afresh; 1.4
(commit 9d621ed, run release-1.4) added derivative B
to release 1.3 (commit c70a0ef, run release-1.3), whose layout was release
1.2's (commit e998a4d, run release-1.2) with a second change of function on
the base's spare cells; release 1.2 made the first such change on the base
of run base-01. Releases 1.1 (commit d72438e, run release-1.1) and 1.0
(commit 3645a21, run release-1.0) came before. The Makefile of each commit
rebuilds it. The metal revisions
of releases 1.2 and 1.3, their patches and gate descriptions in eco/, the
revision scripts in flow/ (`spare_eco.tcl` and the scripts that it sources)
and scripts/eco_paths.tcl are outside the build and CI from release 1.5 on;
they run at commit 9d621ed with its `make spare-eco`.

## Targets and results

Figures of the level `aisne_dmc` from release 1.6's release run
(runs/release-1.6.rst) unless the row names another run, against release
1.5's from its own release run. The release runs of releases 1.7 and 1.8
signed off the same layout and gave the same figures (runs/release-1.7.rst,
runs/release-1.8.rst).

| target | specification | release 1.6 | release 1.5 |
|---|---|---|---|
| DFI data bus busy, sustained mixed load | at least 75% | 79.4% (bench `+test=workload`) | 79.4% |
| idle read, handshake to first DFI command | at most 6 cycles | 5 cycles (bench `+test=workload`) | 5 cycles |
| safety read beat k on `saf_rdata`, READ at S | cycle S+14+k (specification, section Safety processor) | S+14+k (bench `+test=safety`) | S+14+k |
| reads at a PHY read return latency of 48 cycles | every read to its own client in order | delivered (bench `+test=chains`) | delivered |
| core clock 140 MHz, setup at the slow corner, 5% OCV, 3% uncertainty | slack 0 or better; at least +0.50 ns kept since release 1.2 | +0.756 ns (slow), +2.551 ns (fast) | +0.734 ns |
| hold, slow and fast corners, func, shift and capture | slack 0 or better | +0.016 ns worst (func, fast); capture +0.031 ns, shift +0.038 ns | +0.022 ns |
| shift mode, four clocks 5 ns apart | setup and hold met | setup +1.350 ns, hold +0.038 ns | +1.072 ns, +0.032 ns |
| static IR drop, full traffic | at most 1.6% at the load | 0.66% (7.13 mV) at 21.61 mW | 0.65% (7.07 mV) at 21.66 mW |
| static IR drop, shift at 50% toggle | at most 1.6% at the load | 1.02% (10.97 mV) at 37.08 mW, the higher load (own check `check-ir-shift`) | 1.01% (10.86 mV) at 37.00 mW |
| shift power | at most 40.13 mW, no group above 25.9%, groups at most 10% apart | 37.08 mW; groups 24.4, 20.7, 14.6 and 22.0%; 2,033 to 2,179 flip-flops, 7.2% apart | 37.00 mW; 24.4, 20.7, 14.7 and 22.1% |
| standard-cell area (sign-off goal) | at most 772,800 um2, release 1.1's goal and the spare budget | 741,837 um2 | 739,582 um2 |
| power at full traffic, slow corner (sign-off goal) | at most 22.20 mW, release 1.1's and 2% | 21.61 mW (clock 6.77, sequential 12.07) | 21.66 mW (clock 6.82) |
| spare cells | at most 1.5% of release 1.1's cell area (11,400 um2); the expected change in reach of every register | 948 cells, 11,360 um2, all free; the expected change in reach of every register, 24 logic gates at the fewest; every register within 339.5 um of a cluster (`final-floorplan`) | the same |
| hand-off IR report of full traffic against the sign-off's power | within 5% | 21.52 against 21.61 mW, 0.4% below (doc/integration.rst) | 21.57 against 21.66 mW |
| reset distribution | at most 8 levels; recovery in func at slow at least +0.375 ns | core 7 levels (206 buffers), APB 3 levels (25); recovery +4.049 ns (`make reset-report` on the layout of the recorded checksum) | the same trees; +4.102 ns |
| utilization, cells and macros over the core | 52% | 50.1% (own check `final-floorplan`) | 50.1% |
| outline | near 1.6:1, as released | die 2,590 x 1,626 um, as released | the same |
| instances | about 32,000 | 30,129 with the 948 spare cells (16,990 at synthesis) | 29,817 |
| scan | 16 balanced chains, four per shift clock | 16 chains of 526 and 527 flip-flops, 8 lockup latches; groups 2,165, 2,179, 2,043 and 2,033 flip-flops, 7.2% apart; scan shift simulation passes | the same |
| DRC, LVS, antennas | clean, the kit's extra rules included | clean with the kit's deck in the release run, which leaves the extra rules out above 10,000 cells and checks no density; clean with the extra rules in a run of their own on the same layout (run drc-05); density under the kit's minimum on Activ, Metal1 to Metal5 and TopMetal1 without fill, left to the chip's fill (run density-01); LVS and antennas clean | clean with the kit's deck, its extra rules not run |
| clock-path slew limit of the final constraints, 0.19 ns | met at every clock pin, each mode and corner | 0.173 ns worst at slow (own check `check-clock-slew`) | 0.177 ns |
| TopMetal2 | none (the chip's) | 0 shapes | 0 shapes |

The instance count follows the function at `QUEUE_DEPTH` 8, the planned
depth. Synthesis of release 1.5's RTL gives 16,990 cells, 753 fewer than
release 1.3's, since the flop buffer keeps 9 read beats where it kept 16.
Scan, the clock trees, the port buffers, the repairs and the 948 spare
cells bring the layout to 30,129. No cell was added or function cut to
move the count.

## Derivative B

Derivative B is the level `aisne_dmc_b`, top module `aisne_dmc`: the RTL of
rtl/ at `QUEUE_DEPTH` 8 in a core of 2,246 x 1,797 um, signed off by
`signoff run signoff/aisne_dmc_b.toml`, whose locked limits are the level
`aisne_dmc`'s with the outline goal of a 1.25:1 die. The field of the level
`aisne_dmc` does not fit that width, so the three enable macros stand in a
row of their own at the south of the field (specification, section
Derivative B).

| target | specification | derivative B | level `aisne_dmc` |
|---|---|---|---|
| die area (locked goal) | 4,036,000 to 4,200,000 um2 | 4,117,322 um2, die 2,266 x 1,817 um | 4,211,340 um2 (its own goal) |
| core aspect | 1.25:1 within 2% | 1.250:1 (own check `final-floorplan`) | 1.600:1 |
| utilization, cells and macros over the core | 52% within one point | 51.3% (own check `final-floorplan`) | 50.1% |
| keep-out | 259 x 259 um at the southeast corner | empty (own check `final-floorplan`) | empty |
| pin sides, supply taps, TopMetal2 | as the level `aisne_dmc` | clients west, DFI east, APB and test north; three TopMetal1 taps a rail north and three south; 0 TopMetal2 shapes | the same |
| DFI data bus busy, idle read | at least 75%; at most 6 cycles | 79.4%; 5 cycles | the same |
| setup in func at the slow corner | at least +0.50 ns | +0.706 ns | +0.756 ns |
| hold, slow and fast corners, every mode | slack 0 or better | +0.016 ns worst (func, fast) | +0.016 ns |
| shift mode | setup and hold met | setup +1.388 ns, hold +0.047 ns | +1.350 ns, +0.038 ns |
| static IR drop, full traffic | at most 1.6% | 0.72% (7.83 mV) at 22.15 mW | 0.66% (7.13 mV) |
| static IR drop, shift at 50% toggle | at most 1.6% | 0.92% (9.96 mV) at 37.06 mW (own check `check-ir-shift`) | 1.02% (10.97 mV) |
| shift power | at most 40.13 mW, no group above 25.9%, groups at most 10% apart | 37.06 mW; groups 24.5, 20.5, 14.8 and 21.9%; 7.2% apart (own check `check-ir-shift`) | 37.08 mW; 24.4, 20.7, 14.6 and 22.0% |
| standard-cell area (goal) | at most 772,800 um2 | 741,162 um2 | 741,837 um2 |
| power at full traffic (goal) | at most 22.20 mW | 22.15 mW (clock 7.21) | 21.61 mW (clock 6.77) |
| hand-off IR report's power against the sign-off's | within 5% | 22.05 against 22.15 mW, 0.5% below | 21.52 against 21.61 mW |
| reset trees | at most 8 levels; recovery in func at slow at least +0.375 ns | core 7 levels (183 buffers), APB 3 (25); recovery +3.474 ns (`make reset-report`) | 7 and 3; +4.049 ns |
| clock-path slew | at most 0.19 ns at every clock pin, each mode and corner | 0.177 ns worst at slow (own check `check-clock-slew`) | 0.173 ns |
| DRC, LVS, antennas | clean, the kit's extra rules included | clean with the kit's deck; clean with the extra rules in a run of their own (run drc-06); density as the level `aisne_dmc`'s, left to the chip's fill (run density-01); LVS and antennas clean | clean, the extra rules included (run drc-05) |
| spare cells | at most 11,400 um2; the expected change in reach of every register | 948 cells, 11,360 um2, all free; every register within 328.1 um of a cluster (`final-floorplan`) | the same cells; 339.5 um |
| scan | 16 balanced chains, lockup latches | 16 chains of 526 and 527, 8 lockup latches; groups 7.2% apart; scan shift simulation passes | the same |
| wire length (sign-off) | against the level `aisne_dmc`, reason above 10% | 3,986,825 um, 1.5% more | 3,928,785 um |
| clock skew (sign-off) | against the level `aisne_dmc`, reason above 10% | 0.644 ns, 21% more; port registers 0.345 ns, twice as much | 0.533 ns; port registers 0.169 ns |
| macro clock insertion, func at slow | against the level `aisne_dmc`, reason above 10% | 1.458 to 2.266 ns, -0.055 to 0.752 ns before the registers' mean of 2.210 ns (`make macro-clock`) | 1.740 to 2.288 ns; -0.144 to 0.404 ns before 2.144 ns |

Three differences exceed 10%. The clock skew and the port registers' skew
of derivative B follow from the buffers that the clock tree stage put into
routes round its macro rows (specification, section Clock tree): its latest
registers are the CPU and ADAS write buffers', at 2.571 ns in func at the
slow corner, 0.24 ns later than release 1.5's latest, and its latest port
register is the safety port's, 0.345 ns after the port registers' mean in
shift and 0.310 ns in func. Both stay within the sign-off's bounds of 0.5
and 0.6 ns, which its clocks check passes, and the cause was not broken
down further by branch. The macros are clocked earlier than the registers
by the same rule at both levels. Derivative B's earliest macro clock pin
arrives at 1.458 ns, 0.28 ns before the level `aisne_dmc`'s earliest, and
its registers' mean is 0.07 ns later, so that macro stands 0.752 ns ahead of
the mean against 0.404 ns.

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
command's lock, design, bench, coverage and mutant checks on the RTL and
testbench, the flow of the level `aisne_dmc` through detailed placement,
spare cells included, with its checks (unconstrained endpoints, constraints
that match nothing, macro legality, supply connections, the floorplan, scan
and spare targets) and the equivalence check of that netlist against the
RTL, and the sign-off command's early constraint check on the placement;
then the same for derivative B. It took 6.4 minutes on a clean clone of commit 4547e21 with an empty HOME.

| command | what it does |
|---|---|
| `make test` | the CI run above |
| `make bench-verilator` | the twelve testbench runs in Verilator; the simulator's targets are listed in tools/README.rst |
| `make place`, `make global-route`, `make layout`, `make eco` | placement; the clock tree and global route; the whole flow to GDS, spare cells included; the timing ECO on the routed layout |
| `make views` | the layout, its timing ECO, the check against eco/aisne_dmc_layout.sha256 and the hand-off views in build/views (GDS, LEF, Liberty per mode and corner, netlist, SPEF per corner, SDC, scan chain definition, timing and IR reports); `make hand-off-views FINAL=folder` writes the views alone from a final layout already built |
| `make layout-diff` | the nets whose wiring or pins differ between two final layouts (`DIFF_BEFORE=`, `DIFF_AFTER=`) with the layers of their changed shapes, and the GDS layers whose shapes differ |
| `make ir-picture` | runs/ir.png, the static drop of the higher load over the outline, from the views' IR reports (`make signoff` draws it into build/checks/ir.png) |
| `make reset-report`, `make macro-clock` | the reset trees' levels, buffers and recovery in each mode at both corners; the clock arrival at the macros and the registers in func at slow |
| `make density-report`, `make density-report-b` | outside CI: the kit's density rules on a level's final layout through the sign-off command, and each layer's density over the outline; it fails while the layouts carry no fill |
| `make proofs` | outside CI: the equivalence proofs of the seven mutant survivors and of the four gated units against their ungated form, each with a negative case that must fail |
| `make signoff` | from a clean checkout, both levels' layouts and views side by side, each in a make of its own with its log in build/signoff; then, one level after the other, `signoff run` at 8 cores on the layout with its configuration and every own check below on it; it fails if either level fails |
| `make place-b`, `make global-route-b`, `make layout-b`, `make eco-b` | derivative B in build/flow_b with flow/config_b.mk: placement, the clock tree and global route, the whole flow to GDS, and its timing ECO |
| `make views-b`, `make signoff-b` | derivative B's layout, timing ECO, check against eco/aisne_dmc_b_layout.sha256 and hand-off views in build/views_b; then `signoff run signoff/aisne_dmc_b.toml` on it and every own check, into build/checks_b |
| `make layout-picture`, `make layout-picture-b` | runs/layout.png and runs/layout_b.png from each level's final layout |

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
| `final-floorplan` | utilization, keep-out, pin sides, macro orientation, chains, shift clock group sizes (at most 10% apart), routing layers and the spare cells of the final layout, with the free spares in reach of each register; after a revision on the spares it names every register left short of the expected change, and with every spare free each register must have all of it; CI runs it on the placement. `make spare-reach-case` is its case with one cluster's spares put to use |
| BIST fault detection | inside bench run `+test=bist`, with macro models that plant a fault in every macro, one of them seen only by the last read of March C- |
| macros off in test mode | inside the bench: every macro model fails the run at a clock edge with a control pin high while `test_mode` is high (`+test=registers` runs capture and shift) |

## RTL freeze

The RTL was frozen at commit db9e8e2. Later RTL changes need a reason from a
report, a review or a failing test. Twelve were made, each in the table
below. Releases 1.2 and 1.3 made theirs as ECOs on the base layout, and
since release 1.5 rtl/ holds them. The outline and cell area at freeze are
in the specification, section Floorplan.

| change | reason | covered by |
|---|---|---|
| The read and write buffers compare BIST data in two register stages, a mismatch bit for each 16-bit slice and then the sticky fail bit. The last compare lands in the fifth of the controller's 8 drain cycles, so the run length and the register timing are unchanged. | The compare in one cycle limited setup to +0.082 ns in run signoff-05. | bench `+test=bist`, with a coupling fault that only the last read of March C- finds |
| The display port shifts with group 3 and the BIST controller with group 1. | The groups held 2,174, 2,639, 2,327 and 1,670 flip-flops, so one shift edge switched 58% more flip-flops than another. | CI floorplan and scan check, which fails above 10% between the largest and smallest group |
| The SRAM wrappers hold every control pin of both ports low while `test_mode` is high, where before `scan_en` held only MEN, BIST_MEN and BIST_EN. | The review of the new groups found that shifted WEN and REN values drew macro clock energy in groups 0 and 3 only, and that BIST_EN could change with MEN high in the capture cycle. | own checks `check-ir-shift` (each group's share) and `check-scan-enable` (no path from `scan_en` to a macro control pin) |
| The write select loads each band mouth only at a beat of its own band, and the select and `dfi_wrdata` registers only during a write and at one edge after it, which returns them to 0, behind six clock gates. | Its 448 flip-flops took every clock edge and drew 2.29 mW at full traffic in release 1.0 (the sign-off's power per instance, run release-1.0). | proof `gating_write_select` against the ungated form (`make proofs`), bench, equivalence check of the placed netlist |
| The read fanout loads its input register only with `dfi_rddata_valid` and each band mouth only with its `fill_next` bit, behind five clock gates. | 348 flip-flops, 1.76 mW, as above. | proof `gating_read_fanout`, bench, equivalence check |
| Each write buffer loads its port A pin registers only with `intake_valid`, and its DOUT captures only at the edge after a read of their port, behind three clock gates. | 288 flip-flops and about 1.3 mW in each, as above. | proof `gating_write_buffer`, with a macro model that holds DOUT between reads; bench `+test=bist` for the captures |
| Each read buffer loads its port A data register only with `fill`, and its DOUT captures only at the edge after a read of their port, behind three clock gates. | 242 flip-flops and about 1.05 mW in each, as above. | proof `gating_read_buffer`, as for the write buffers; bench |
| A write to `REFRESH` stores the lower of the written `INTERVAL` and 1092, as a write to `CLIENT0` stores the lower of `RATE` and `SAF_RATE_MAX`. Made as an ECO on the base layout in release 1.2 (eco/refresh_clamp_rtl.patch), in rtl/ since release 1.5. | The interface gives an `INTERVAL` above 1092 as breaking the DRAM's refresh requirement, yet the register stored any 16-bit value, so one wrong write could let refreshes lapse and corrupt every client's data. | the bench's new `REFRESH` checks (eco/refresh_clamp_bench.patch); the reference model's unit tests; the sign-off's equivalence and rtl checks on the release netlist |
| The pick request stops when the refresh count is 5 or less, where it stopped at 3 or less, so that no pick is taken at D - 2 or D - 1 before a due refresh. Made as an ECO on release 1.2's layout in release 1.3 (eco/refresh_stop_rtl.patch, eco/refresh_stop.gates), in rtl/ since release 1.5. | The refresh check at every handshake offset (eco/refresh_stop_bench.patch) failed at D - 5 and D - 4 on release 1.2's RTL (run bench-stop-01): the sequencer let the arbiter pick at D - 2 and D - 1, where the specification and the reference model take no pick from D - 2, so the refresh started 13 or 14 cycles late. | the bench's refresh check from D - 7 to D and the latency, chains and workload runs within their bounds (run rtl-stop-01); the reference model's unit tests; the sign-off's equivalence and rtl checks on the release netlist |
| The safety processor's read beats go from the flop buffer into a free slot of the port's seven-beat output stage in their fill cycle, each handshake returns a slot over two registers, the atom is freed at the handshake of beat 15, and the flop buffer keeps beats 7 to 15 alone. The arbiter shifts with scan group 2. | Beat k reached `saf_rdata` at S+21+k, seven cycles after the specification's table, because the port read each beat back across the field (run rtl-defects-01). Beats 0 to 6 always find a slot, so their storage could never be read. | bench `+test=safety` (beat timing and pauses before every beat), `a_early_beat_sent`; the floorplan check's group balance |
| No READ is eligible while four READs are outstanding, counted from the grant to the fanout's pop of their tag. | At a PHY read return latency above about 42 cycles the fifth tag overwrote the first in the four-entry FIFO (run rtl-defects-01). | bench `+test=chains` at latencies 43, 48, 64 and 100; `a_tag_room`, `a_read_count` |
| The core loads no status snapshot while it is in reset. | A core reset could reload `status_set` inside the APB side's capture window and tear the status copy (run rtl-defects-01). | `a_status_set_held` and `a_status_set_kept`, fired by the core reset sweep of `+test=core_reset` on the released RTL |

## Documents

- doc/specification.rst: the plan, with the patterns, arbitration figures,
  resets, scan, floorplan and grid, and derivative B's floorplan
- doc/interface.rst: ports, registers and what is seen at them
- doc/integration.rst: notes for chip integration and the hand-off views
- doc/design_review.rst: the review findings and what covers each
- runs/: the table of runs (runs.csv) and a record of each run that decided
  something; runs/layout.png, runs/layout_b.png and runs/ir.png are drawn by
  `make layout-picture`, `make layout-picture-b` and `make ir-picture` from
  the layouts of release 1.6's release run

## Open items and known weaknesses

- The layouts carry no fill, so the kit's density rules are left to the
  chip's fill, which must cover the block's outline. They fail on both
  layouts (run density-01): Activ reads 34.1% and 33.7% against the kit's
  minimum of 35%, Metal1 to Metal5 10.8% to 31.6% against 35%, TopMetal1
  10.3% and 10.1% against 25%, and TopMetal2, which is the chip's, 0%. The
  release run checks no density. The kit's extra DRC rules, which the
  release run leaves out above 10,000 cells, ran clean on both layouts in
  runs of their own (runs drc-05 and drc-06).
- The clock tree passes of release 1.6 hold every clock pin under 0.19 ns
  by 13 to 17 ps, at the price of buffers in long routes: derivative B's
  clock skew rose from 0.391 to 0.644 ns and its port registers' skew from
  0.233 to 0.345 ns, within the sign-off's bounds (run clkslew-03). The
  tree builder still places buffers across the macro rows, and the passes
  mend the routes that this leaves rather than the tree's shape.
- The placements of both levels read utilization under the floorplan
  targets, 49.0% against 52% +- 2.5 and derivative B's 50.4% against 52% +-
  1.0, so CI's floorplan check holds both open under their rows in
  signoff/pending (run route-08). The final layouts read 50.1% and 51.3% and
  pass. Release 1.5's RTL needs about 36,000 um2 less cell area than release
  1.3's, and the outlines were set from earlier cell areas. The locked die
  areas allow the level `aisne_dmc` about 51.5% and derivative B about 52%
  at the final layout, and neither smaller outline was laid out.
- A PHY whose read return latency exceeds about 40 cycles holds back the
  fifth READ of a chain until a tag returns, so READs no longer chain back
  to back and the specification's latency bounds and rates, derived for the
  interface's PHY, do not cover it. The hold starts at 41 cycles, two cycles
  before the four-entry FIFO would overflow (Aisne-DMC design review, item
  60 and the tenth review).
- The status copy is whole across a core reset only because the reset's
  minimum length, 65 ns, outlasts the APB side's last capture on a dropped
  request, at most 60 ns after the drop. No timing check guards the order
  of the status gate's reset term against the reset tree in another
  synthesis (design review, item 62). The assertions that catch a reload
  in the capture window run on the RTL only.
- The bench's `+test=ordering` passes at seeds 1 to 40 (run
  bench-ordering-01). Its scoreboard gives a READ to the safety client only
  when beat 0 of an atom reaches `saf_rdata` in the cycle that the READ's
  return sets, and a pick order check fails a pattern of another client
  picked while the safety client's next request was eligible over the whole
  span in which that pick may lie, with an atom of credit by a lower bound.
  A pass-over inside a chained span, or one that only the real credit would
  show, goes unseen (2 of the 61 picks that the negative case
  `saf_read_yields_cpu` changes at seeds 1 to 40). The check is off at PHY
  read return latencies other than 4, and picks among the macro clients are
  not judged. A READ that two macro clients could own still goes to the
  lower index first and moves when the other receives the data, which would
  give a false failure where a write to the atom falls between two such
  READs; no run shares an address between macro clients.
- Mutants: the default draw catches 29 of 30 and 20 of 20 in control, and
  `--seed 2` 29 of 30 and 15 of 20, all above the bars (run mutants-03). No
  survivor changes an output of the controller, so none has a bench check.
  `make proofs`, which runs outside CI, proves each of the seven equal to the
  RTL at every output of its module, or of a harness that joins it to the
  modules it reaches, for all inputs and across resets of the
  specification's minimum length with the clock running: from the default
  draw, the ADAS read path's `issue_read` that loses its reset; from
  `--seed 2`, the APB side's commit acknowledge synchronizer and the ADAS
  port's `take_valid` that lose their reset (the latter changes only the
  write macros' address and data pins while MEN is low), the BIST element
  code set in IDLE instead of SETUP, the BIST quiet counter that still
  reaches its value in four cycles, the BIST start that does not check the
  start cycle's own `seq_idle`, and the BIST read enable driven with its RUN
  value in every state. Each mutation is a patch in tests/cases/mutants
  applied to a copy of the RTL, and each proof has a nearby observable
  mutation as a negative case, which must fail. The harnesses run every
  module on one clock, and the BIST start's reduces each port to its
  `head_valid` register. The sign-off still counts the seven as survivors,
  because its own proof compares one module over eight cycles. The port's
  older negative case (`dropping` never reset) is undecided after 15
  minutes and stays in `make proofs-port`.
- The proofs of the gated buffers use a macro model (proofs/sram_model.sv)
  with the kit model's pins, BIST multiplexer, write-through and DOUT held
  between reads, which stores only the last word written. They hold
  `scan_en` at 0, as the equivalence check does.
- Derivative B's spare clusters break the rule of the specification's
  section Spare cells that keeps them 315 um from the channels' ends and
  170 um east of the field, since with it no placement of the budgeted
  clusters reaches every register (design review, item 59). Global route
  has no overflow there.
- Derivative B's netlist holds nine clock gates more than its RTL, copies of
  the write buffers' intake and capture gates placed in the enable channel,
  which the sign-off's equivalence check proves with them.
- The enables of the CPU and ADAS buffers cross derivative B's field north
  to south twice, about 4.4 mm from port to mouth for the CPU, each leg from
  one register to the next (design review, item 57).
- Each level has its own chain definition (build/views/aisne_dmc_chains.txt
  and build/views_b/aisne_dmc_chains.txt): the same cells on the same
  clocks in another order.
- Global route of the level `aisne_dmc` ends with 7 gcell edges 1 track over
  their adjusted capacity and derivative B's with 1, each with free tracks,
  and both detailed routes are clean.
- The register bank's spare cluster holds the AND2s of two 16-bit field
  clamps and the comparison of one, so a second clamp's comparison is short
  of about nine gates there (specification, section Spare cells). The spare
  diodes have their pin open, and the sign-off's frozen check would count a
  spare with no connection in the start layout as an added cell once it is
  wired (design review, item 45).
- The expected change of the specification's section Spare cells is in
  reach of every register with none to spare at the fewest: 24 free logic
  gates within 450 um of `u_flop_buffer.g_read_beat[0].value[51]` (own check
  `final-floorplan`).
- The ECO's setup step has no larger cell for a `sg13g2_nand3_1` with a
  1.80 ns output slew on two BIST paths of the level `aisne_dmc`; the paths
  met the floor after the step sized the driver before it (run route-08).
- An `INTERVAL` of 30 or less leaves no pick at all, since picks stop two
  edges before each due refresh and a refresh takes 28 cycles. The
  interface states it (section REFRESH).
- The grid has no Metal5 stripes over the standard-cell rows (the
  specification, section Power grid, gives the reason).
- The shift clock groups hold even flip-flop counts (7.2% apart) but not
  even power (groups 0 to 3 take 24.4%, 20.7%, 14.6% and 22.0% of the
  shift power in release 1.6's release run, own check `check-ir-shift`),
  because the trees
  of groups 0 and 3 are the longest and clock the macros. They are not
  contiguous regions either: group 1 holds the west band's safety, ADAS and
  camera ports and the BIST controller in the north band, group 2 the
  safety buffers and the arbiter in the east band, group 3 the display port,
  the camera and display band and the rest of the east band, and group 0 the
  CPU port, the CPU and ADAS channels and the north band. The 10% balance
  holds only at `QUEUE_DEPTH` 8 or more (design review, item 31).
- Crosstalk is not measured by the sign-off. The router warns that about
  450 shared tie nets into the macros hold many pins or much wire, which was
  not analysed (run ties-01).
- The sign-off reads a clock skew of 0.533 ns and a port register skew of
  0.169 ns at the level `aisne_dmc` in release 1.6's release run, since the SRAMs are clocked earlier on purpose and the gated
  branches sit beside free ones. Its clocks check passes, and hold is met
  with the padding counted in the area.
- The timing tool's slew report does not hold clock pins to the
  constraints' clock-path limit, so only the own check `check-clock-slew`
  measures it, and the tree stage sizes the clock nets from placement
  estimates with a margin taken from one layout (run clkslew-02).
- The timing models written by `make views`, one per mode and corner, read
  the corner's extraction, which scales the wire capacitance of one
  extraction and keeps its resistance. The fast ones use the SRAMs' view at
  -55 C, since the kit has none at -40 C. No model times the change of
  scan_en between shift and capture, which each mode holds constant.
- The hand-off IR report of full traffic reads less power than the
  sign-off, since the power tool gives the SRAMs' read data outputs no
  activity (run handoff-01).
