# testbench runs in Verilator, as the sign-off runs the bench; the simulator's targets are in tools/sim.mk
SIM_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIM_BUILD ?= $(SIM_REPO)/build/tb
SIM_THREADS ?= 4
SIM_PERIOD_NS ?= 7.1428
SIM_SEED ?= 1

SIM_RTL ?= $(sort $(wildcard $(SIM_REPO)/rtl/*.sv))
SIM_BENCH := $(addprefix $(SIM_REPO)/tb/,tb_aisne_pkg.sv tb_client.sv tb_ddr2_phy.sv tb_apb_master.sv tb_aisne_dmc.sv)
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# the bench's own macro models, which the sign-off takes too, and the kit's cells
SIM_MACROS := $(addprefix $(SIM_REPO)/tb/models/,tb_sram_2p.sv RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
	RM_IHPSG13_2P_256x16_c2_bm_bist.sv)
SIM_MODELS := $(SIM_MACROS) \
	$(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_RUNS := workload latency chains ordering malformed core_reset apb_reset both_resets registers bist safety model
# negative cases of the ordering run's scoreboard, each a patch of the RTL
SIM_NEGATIVE := $(basename $(notdir $(wildcard $(SIM_REPO)/tests/cases/ordering/*.patch)))

SIM_VL_DIR := $(SIM_BUILD)/verilator
SIM_VL_BIN := $(SIM_VL_DIR)/tb_aisne_dmc
SIM_VL_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
	--top-module tb_aisne_dmc -j $(SIM_THREADS) --build-jobs $(SIM_THREADS)

.PHONY: bench bench-verilator bench-build $(addprefix bench-verilator-,$(SIM_RUNS))

bench: bench-verilator

bench-build: $(SIM_VL_BIN)

$(SIM_VL_BIN): $(SIM_RTL) $(SIM_BENCH) $(SIM_MACROS)
	mkdir -p $(SIM_VL_DIR)
	verilator $(SIM_VL_FLAGS) -Mdir $(SIM_VL_DIR) -o $(notdir $(SIM_VL_BIN)) \
		$(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) >$(SIM_VL_DIR)/build.log 2>&1 || { tail -30 $(SIM_VL_DIR)/build.log; exit 1; }

# one run: the last line of its log must be BENCH PASS (Verilator's closing report aside)
$(addprefix bench-verilator-,$(SIM_RUNS)): bench-verilator-%: $(SIM_VL_BIN)
	mkdir -p $(SIM_BUILD)/logs
	cd $(SIM_REPO) && $(SIM_VL_BIN) +test=$* +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) \
		>$(SIM_BUILD)/logs/verilator_$*.log 2>&1; \
		grep -v '^- ' $(SIM_BUILD)/logs/verilator_$*.log | tail -1; \
		grep -v '^- ' $(SIM_BUILD)/logs/verilator_$*.log | tail -1 | grep -qx "BENCH PASS"

bench-verilator: $(addprefix bench-verilator-,$(SIM_RUNS))
