patience = 3
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[vars]
layout = "build/flow/results/ihp-sg13g2/aisne_dmc/base"

[files]
synth = "$layout/1_2_yosys.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv", "tb/models/tb_sram_2p.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv", "tb/models/tb_sram_2p.sv"]

[power]
workload = "test=workload,seed=1"

# release 1.2, for the base and the release: release 1.1's area goal and the spare cells' budget of
# 11,400 um2, and release 1.1's power at full traffic (21.76 mW) and 2%
[[goal]]
figure = "cell_area_um2"
max = 772800.0

[[goal]]
figure = "power_mw"
max = 22.20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for its scan twin after the floorplan and stitches the chains after placement, so functional mode is compared"

# clk and apb_pclk, with test_mode and scan_en low
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# the four scan clocks 5 ns apart, with test_mode and scan_en high
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the four scan clocks aligned, with test_mode high and scan_en low
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted at any time and released through u_core_rst_sync on the core clock"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "register bus reset, asserted at any time and released through u_apb_rst_sync on apb_pclk"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift", "capture"]
reason = "in test mode the raw reset bypasses its synchronizer and is held off in shift; the tester changes it only while the scan clocks are stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_apb.commit_req*", "u_regs.u_apb.status_ack*", "u_regs.u_core.commit_ack*", "u_regs.u_core.status_req*"]
modes = ["func"]
reason = "four-phase commit and status handshakes between apb_pclk and clk, each through a two-flop dmc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb.ctrl*", "u_regs.u_apb.refresh_interval*", "u_regs.u_apb.init_wait*", "u_regs.u_apb.g_client*", "u_regs.u_core.status_set*"]
modes = ["func"]
reason = "configuration and status sets, held from request to acknowledge and loaded through a clock gate that the synchronized request enables; the core loads no status set while in reset, so the set is also held when a core reset drops the status request"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one shift clock's group to the next, transparent while the launching clock is low"

[[allow]]
what = "constant_output"
names = ["dfi_address_p1[0]", "dfi_address_p1[1]", "dfi_address_p1[2]", "dfi_address_p1[11]", "dfi_address_p1[12]", "dfi_address_p1[13]", "dfi_ras_n_p1", "dfi_we_n_p1"]
reason = "phase p1 carries only the READ pattern's RDA commands, whose column is a whole burst (A2 to A0 zero) with A11 to A13 zero, and RAS# and WE# high"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable field above bit 19; the bus stays 32 bits wide as APB defines it"
