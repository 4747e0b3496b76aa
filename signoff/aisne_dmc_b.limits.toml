# Aisne-DMC derivative B: the specification's limits for the level aisne_dmc_b, the function of
# release 1.3 in an outline near 1.25:1 for a second SoC. Every limit but the outline is the same
# as the level aisne_dmc's.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                    # ceiling: twice the planned 32,000 instances

[limits]
ir_drop_pct = 1.6                # 2% at 1.25 times the load

[power]
corner = "slow_1p08V_125C"       # the targets' corner

[routing]
top_layer = "Metal5"             # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"   # the grid on Metal5 and TopMetal1; TopMetal2 is the chip's

[timing]
max_delay_ns = 7.0               # longest bound on a crossing or an asynchronous input

# clocks, each in its own modes
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.1428               # 140 MHz
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 20.0                 # 50 MHz
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift", "capture"]
period_ns = 20.0                 # 50 MHz from the test controller
uncertainty_ns = [0.05, 0.6]

# port budgets: test modes first, at the tester's 8 ns
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["saf_*", "cpu_*", "adas_*", "cam_*", "disp_*"]
modes = ["func"]
input_ns = [0.0, 2.9]            # NoC alongside
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["dfi_*"]
modes = ["func"]
input_ns = [0.0, 3.6]            # PHY at the die edge
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# every port, every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# sustained mixed load: DFI data bus busy cycles over all cycles of the load window
[[goal]]
figure = "bench_dfi_busy_pct"
min = 75.0

# idle read: handshake edge to the first DFI command, in core cycles
[[goal]]
figure = "bench_read_latency_cycles"
max = 6.0

# outline near 1.25:1 at 52%: release 1.3's cells of 771,389 um2 (spare cells included) and the
# 15 macros' 1,327,761 um2 over a core of 4,036,800 um2, 2,246 x 1,797 um, with 10 um to the die
# edge: 4.118 mm2, within 2%
[[goal]]
figure = "die_area_um2"
min = 4036000.0
max = 4200000.0
