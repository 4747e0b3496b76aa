# Aisne-DMC

Aisne-DMC is the DDR2 memory controller of a mixed-criticality automotive SoC:
one channel, five clients (safety processor, display, camera, ADAS
accelerator, CPUs) on valid/ready ports, credit-controlled static-priority
arbitration that gives each client a rate and a latency bound, and a pattern
sequencer that drives a x16 DDR2 PHY over DFI at 1:2. It is one flat block,
`aisne_dmc`, on IHP SG13G2 at 140 MHz, with 15 two-port SRAM macros and full
scan in 16 chains on four staggered 50 MHz shift clocks.

![routed layout](runs/layout.png)

The block is **signed off**. `make signoff`, run from a clean checkout of
commit 2577fdc, ended SIGNOFF PASS in every mode at the slow, typical and
fast corners, DRC and LVS included, and every own check passed
(runs/signoff-04.rst). One target of the layout is still missed: global
routing ends 10 tracks over its adjusted capacity, with a clean detailed
route, and stands in signoff/pending under a key of the project's own.

## Targets and results

Figures from the sign-off run recorded in runs/signoff-04.rst (layout of run
route-03b, RTL frozen at commit db9e8e2) unless the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| DFI data bus busy, sustained mixed load | at least 75% | 79.4% | bench `+test=workload` |
| idle read, handshake to first DFI command | at most 6 cycles | 5 cycles | bench `+test=workload` |
| core clock 140 MHz, setup at the slow corner, 5% OCV, 3% uncertainty | slack 0 or better | +0.294 ns (slow), +2.341 ns (fast) | signoff-04 |
| hold, slow and fast corners, func, shift and capture | slack 0 or better | +0.014 ns worst (shift and capture, fast); func +0.033 | signoff-04 |
| shift mode, four clocks 5 ns apart | setup and hold met | setup +1.114 ns, hold +0.014 ns | signoff-04 |
| static IR drop, full traffic | at most 1.6% at the load | 0.56% (6.06 mV) at 33.2 mW | signoff-04 |
| static IR drop, shift at 50% toggle | at most 1.6% at the load | 0.65% (7.05 mV) at 38.4 mW, the higher load | own check `check-ir-shift`, signoff-04 |
| utilization, cells and macros over the core | 52% | 51.3% | own check `final-floorplan`, signoff-04 |
| outline | near 1.6:1 | core 2,570 x 1,603 um (1.60:1), die 2,590 x 1,626 um | signoff-04 |
| instances | about 32,000 | 32,588 (18,213 at synthesis) | signoff-04 |
| scan | 16 balanced chains, four per shift clock | 16 chains of 550 and 551 flip-flops, 8 lockup latches | signoff-04 |
| global route | no overflow | 10 tracks over the adjusted capacity, all with free tracks (1,247 in route-02) | route-03b |
| DRC, LVS, antennas | clean | clean, the kit deck's extra rules included | signoff-04 |
| TopMetal2 | none (the chip's) | 0 shapes | own check `check-topmetal2`, signoff-04 |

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
| `make views` | layout, ECO and the hand-off views in build/views (GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC, scan chain definition); `make hand-off-views FINAL=folder` writes the views alone from a final layout already built |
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
| `check-ir-shift` | static IR drop at the shift load (50% toggle, slow corner, fed at the TopMetal1 pins) |
| `check-scan-enable` | the scan_en tree reaches every scan flip-flop and clock gate within the shift-to-capture pause |
| `check-topmetal2`, `check-topmetal2-case` | TopMetal2 spacing (the kit's TM2.bR) and shape count; the case must fail |
| `final-floorplan` | utilization, keep-out, pin sides, macro orientation, chains and routing layers of the final layout |
| BIST fault detection | inside bench run `+test=bist`, with macro models that plant a fault in every macro |

The SDCs set no clock-path slew limit, so no clock-slew measurement of the
project's own is needed.

## RTL freeze

The RTL is frozen at commit db9e8e2. Later RTL changes need a reason from a
report, a review or a failing test. The outline and cell area at freeze are in
the specification, section Floorplan.

## Documents

- doc/specification.rst: the plan, with the patterns, arbitration figures,
  resets, scan, floorplan and grid
- doc/interface.rst: ports, registers and what is seen at them
- doc/integration.rst: notes for chip integration and the hand-off views
- doc/design_review.rst: the review findings and what covers each
- runs/: the table of runs (runs.csv) and a record of each run that decided
  something

## Open items and known weaknesses

- Global route ends 10 tracks over its adjusted capacity at the ADAS
  channel's east mouth and beside the CPU write row's pins, each with free
  tracks; detailed routing is clean (runs/route-03.rst). The cause is known
  (runs/route-04.rst): the write select's gates that merge the ADAS and CPU
  mouths are held in the ADAS mouth, and the TopMetal1 straps' via stacks
  close the upright tracks of their columns. A change for both gave 3 tracks,
  but its whole sign-off (runs/signoff-05.rst) read setup at +0.082 ns on a
  BIST compare path and failed the record, so it is not in the flow. A
  further step that reached 0 and 1 tracks over four placement draws cost
  setup as well (runs/route-05.rst).
- Mutants: with the default draw every mutant is caught. With `--seed 2` five
  of 50 survive and both bars still pass. The status copy loaded a cycle
  late is now caught by `+test=apb_reset`. `make proofs`, which runs outside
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
- The grid has no Metal5 stripes over the standard-cell rows (the
  specification, section Power grid, gives the reason).
- Clock groups follow the units, not contiguous regions: group 2 (the
  safety buffers) shares the east band with group 3 (arbiter, sequencer,
  select, fanout), and group 0 holds the CPU and ADAS channels and the north
  band, which meet only through the column gaps and the bands. The groups
  hold 2,174, 2,639, 2,327 and 1,670 flip-flops rather than a quarter each,
  so four chains (0, 3, 8 and 12 in the chain definition of route-03b) borrow
  a run of flip-flops from a neighbouring group, entered and left through
  lockup latches.
- The timing models written by `make views`, one per mode and corner, are
  all written from one parasitic extraction, and the fast ones use the SRAMs'
  view at -55 C, since the kit has none at -40 C. No model times the change of
  scan_en between shift and capture, which each mode holds constant.
