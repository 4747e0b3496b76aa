# Aisne-DMC

Aisne-DMC is the DDR2 memory controller of a mixed-criticality automotive SoC:
one channel, five clients (safety processor, display, camera, ADAS
accelerator, CPUs) on valid/ready ports, credit-controlled static-priority
arbitration that gives each client a rate and a latency bound, and a pattern
sequencer that drives a x16 DDR2 PHY over DFI at 1:2. It is one flat block,
`aisne_dmc`, on IHP SG13G2 at 140 MHz, with 15 two-port SRAM macros and full
scan in 16 chains on four staggered 50 MHz shift clocks.

![routed layout](runs/layout.png)

Release 1.0 is cut from commit 3645a21. `make signoff`, run from a clean
checkout of that commit, rebuilt the layout, its ECO and the hand-off views,
ran the sign-off command with its release bars and then every own check:
SIGNOFF PASS, and every own check passed (runs/release-1.0.rst). A second
`make signoff` of the same commit without the release bars, with the kit's
extra DRC rules, also ended SIGNOFF PASS (runs/signoff-07.rst). The block is
**signed off** at that commit. signoff/pending is empty.

## Targets and results

Figures from the release run (runs/release-1.0.rst), on the layout of run
route-07 as `make signoff` rebuilt it from commit 3645a21, unless the row
names another run.

| target | specification | measured | run |
|---|---|---|---|
| DFI data bus busy, sustained mixed load | at least 75% | 79.4% | bench `+test=workload`, release-1.0 |
| idle read, handshake to first DFI command | at most 6 cycles | 5 cycles | bench `+test=workload`, release-1.0 |
| core clock 140 MHz, setup at the slow corner, 5% OCV, 3% uncertainty | slack 0 or better | +0.319 ns (slow), +2.519 ns (fast) | release-1.0 |
| hold, slow and fast corners, func, shift and capture | slack 0 or better | +0.014 ns worst (shift and capture, fast); func +0.018 | release-1.0 |
| shift mode, four clocks 5 ns apart | setup and hold met | setup +1.032 ns, hold +0.014 ns | release-1.0 |
| static IR drop, full traffic | at most 1.6% at the load | 0.84% (9.06 mV) at 33.95 mW | release-1.0 |
| static IR drop, shift at 50% toggle | at most 1.6% at the load | 1.02% (11.06 mV) at 40.13 mW, the higher load | own check `check-ir-shift`, release-1.0 |
| utilization, cells and macros over the core | 52% | 51.7% | own check `final-floorplan`, release-1.0 |
| outline | near 1.6:1, die 4,096,000 to 4,264,000 um2 | core 2,570 x 1,606 um (1.60:1), die 2,590 x 1,626 um (4,211,340 um2) | release-1.0 |
| instances | about 32,000 | 33,382 (18,265 at synthesis) | release-1.0 |
| scan | 16 balanced chains, four per shift clock | 16 chains of 554 and 555 flip-flops, 8 lockup latches; groups of 2,159, 2,137, 2,327 and 2,247 (8.9% apart) | release-1.0 |
| DRC | clean | clean, main rules (release-1.0) and the kit's extra rules (signoff-07) | release-1.0, signoff-07 |
| LVS, antennas | clean | clean | release-1.0 |
| TopMetal2 | none (the chip's) | 0 shapes | own check `check-topmetal2`, release-1.0 |

Global routing of route-07 ends 2 tracks over its adjusted capacity, with a
clean detailed route. Overflow is a figure of the floorplan, not a target of
the specification, and the open items give its cause.

## Release 1.0

The release is the database that `make layout` and `make eco` build from
commit 3645a21 at 4 threads. A rebuild gives it bit for bit (run route-07),
so a later ECO starts from it. `make views` writes the hand-off for chip
integration and the SoC's test team into build/views, and
doc/integration.rst describes each file.

| file | content |
|---|---|
| `aisne_dmc.gds`, `aisne_dmc.def`, `aisne_dmc.lef` | layout, its DEF and its abstract |
| `aisne_dmc.v`, `aisne_dmc.sdc` | final netlist and the functional constraints |
| `aisne_dmc_slow.spef`, `_typical.spef`, `_fast.spef` | parasitics of each corner, extracted as the sign-off extracts them |
| `aisne_dmc_MODE_CORNER.lib` | timing models of func, shift and capture at the slow, typical and fast corners |
| `aisne_dmc_chains.txt` | chain definition: each chain's ports, clock, length and cells in shift order, lockup latches, mode settings and the test sequence |
| `reports/timing_MODE_CORNER.txt` | ten worst setup and hold paths of each mode and corner |
| `reports/ir_full.txt`, `reports/ir_shift.txt` | static IR drop of both loads, with power and the worst place; runs/ir.png draws the higher load |

Closed since the sign-off of run signoff-04: the shift clock groups hold 8.9% apart, the flow's and the ECO's timing extract and
time the layout as the sign-off does (2 ps apart in func at the slow corner on
the released layout), the BIST compare has two stages, the SRAMs are held
off in test mode, the rows hold 2.42 nF of decoupling, `scan_en`'s rise after
capture is bounded and checked, three mutant claims are proved, and global
routing ends 2 tracks over, from 10. doc/design_review.rst, items 26 to 35,
gives each with its cover. What stays open is listed below.

## Build and test

The block builds from this checkout and the installed tools. `make test` is
the test command that CI runs: the reference model's unit tests, the sign-off
command's lock, design, bench, coverage and mutant checks on the RTL, the flow
through detailed placement with its checks (unconstrained endpoints,
constraints that match nothing, macro legality, supply connections, the
floorplan and scan targets) and the equivalence check of that netlist against
the RTL, and the sign-off command's early constraint check on the placed
design. It took about 3 minutes on a clean clone.

| command | what it does |
|---|---|
| `make test` | the CI run above |
| `make bench-verilator` | the twelve testbench runs in Verilator; the simulator's targets are listed in tools/README.rst |
| `make place`, `make layout`, `make eco` | placement; the whole flow to GDS; the timing ECO on the routed layout |
| `make views` | layout, ECO and the hand-off views in build/views (GDS, LEF, Liberty per mode and corner, netlist, SPEF per corner, SDC, scan chain definition, timing and IR reports); `make hand-off-views FINAL=folder` writes the views alone from a final layout already built |
| `make ir-picture` | runs/ir.png, the static drop of the higher load over the outline, from the views' IR reports (`make signoff` draws it into build/checks/ir.png) |
| `make proofs` | outside CI: the equivalence proofs of three mutant survivors and of the four gated units against their ungated form, each with a negative case that must fail |
| `make signoff` | from a clean checkout: `make views`, then `signoff run signoff/aisne_dmc.toml` on the final layout, then every own check below |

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
| `final-floorplan` | utilization, keep-out, pin sides, macro orientation, chains, shift clock group sizes (at most 10% apart) and routing layers of the final layout; CI runs it on the placement |
| BIST fault detection | inside bench run `+test=bist`, with macro models that plant a fault in every macro, one of them seen only by the last read of March C- |
| macros off in test mode | inside the bench: every macro model fails the run at a clock edge with a control pin high while `test_mode` is high (`+test=registers` runs capture and shift) |

## RTL freeze

The RTL was frozen at commit db9e8e2. Later RTL changes need a reason from a
report, a review or a failing test. Seven were made, each in the table below.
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

## Documents

- doc/specification.rst: the plan, with the patterns, arbitration figures,
  resets, scan, floorplan and grid
- doc/interface.rst: ports, registers and what is seen at them
- doc/integration.rst: notes for chip integration and the hand-off views
- doc/design_review.rst: the review findings and what covers each
- runs/: the table of runs (runs.csv) and a record of each run that decided
  something; runs/layout.png and runs/ir.png are written by `make
  layout-picture` and `make ir-picture` from the layout of route-07

## Open items and known weaknesses

- Global route ends 2 tracks over its adjusted capacity, at the ADAS
  channel's west end (x 302.4 um, y 907.2 um) and beside the ADAS write row's
  southeast corner (x 2203.2 um, y 907.2 um), each edge with free tracks;
  detailed routing is clean. The write select's mouth bits and the
  broadcasts to the three mouths fill the upright tracks beside that corner.
  Other placement draws of the same flow end 12 and 9 tracks over
  (runs/route-07.rst).
- Mutants: with the default draw every mutant is caught. With `--seed 2` six
  of 50 survive and both bars still pass (run gating-01). The status copy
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
  even power: groups 0 to 3 take 24.0%, 18.9%, 14.5% and 25.9% of the shift
  power (own check `check-ir-shift`, signoff-06), because the trees of groups
  0 and 3 are the longest and clock the macros. They are not contiguous
  regions either. Group 1 holds the west band's safety, ADAS and camera
  ports and the BIST controller in the north band, group 3 the display port
  in the west band's south end, the camera and display band and the east
  band, and group 0 the CPU port, the CPU and ADAS channels and the north
  band. The 10% balance holds only at `QUEUE_DEPTH` 8 or more
  (doc/design_review.rst, item 31).
- The core reset reaches its far registers through a string of about 45
  buffers that the repair inserted, not a tree, and meets recovery at the
  slow corner by 0.375 ns (u_core_rst_sync to u_wbuf_cam.b_read,
  signoff-06).
- The timing models written by `make views`, one per mode and corner, read
  the corner's extraction, which scales the wire capacitance of one
  extraction and keeps its resistance. The fast ones use the SRAMs' view at
  -55 C, since the kit has none at -40 C. No model times the change of
  scan_en between shift and capture, which each mode holds constant.
- The hand-off IR report of full traffic counts its own activity from the
  workload on the final netlist and reads about 6 mW more power than the
  sign-off's (doc/integration.rst, section IR drop).
