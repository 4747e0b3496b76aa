# synthesis with gatesyn, layout with the ORFS flow on laypnr, equivalence with eqcheck
REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(REPO)/build/flow
FLOW_SDC ?= $(REPO)/constraints/func.sdc
FLOW_THREADS ?= 8
SDC_HELPER_DIR ?= /opt/signoff
RTL_FILES ?= $(sort $(wildcard $(REPO)/rtl/*.sv))

PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/aisne_dmc/base
REPORTS := $(FLOW_BUILD)/reports/ihp-sg13g2/aisne_dmc/base
LOGS := $(FLOW_BUILD)/logs/ihp-sg13g2/aisne_dmc/base
SYNTH_DIR := $(FLOW_BUILD)/synth
# the netlist and the equivalence reference read one copy of the RTL
SNAPSHOT = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))
NETLIST := $(RESULTS)/1_2_yosys.v
# layout times shift paths too, so it leaves test_mode and scan_en free and gives them the delays of layout.sdc
LAYOUT_SDC := $(FLOW_BUILD)/layout.sdc
LEFS := $(PLATFORM_LIB)/lef/sg13g2_tech.lef $(PLATFORM_LIB)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAMS),$(SRAM_LIB)/lef/$(m).lef)
CHECK_ARGS = --config $(REPO)/flow/config.mk $(foreach lef,$(LEFS),--lef $(lef))

ORFS = $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(REPO)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
	OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(FLOW_THREADS) SDC_FILE=$(LAYOUT_SDC) \
	-o $(NETLIST) -o $(RESULTS)/1_2_yosys.sdc

# laypnr draws no picture, and openroad reads its layouts only as DEF
OPENROAD = openroad -exit -no_init

.PHONY: synth floorplan place ci-place picture equivalence

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(FLOW_SDC) $(REPO)/constraints/layout.sdc $(REPO)/tools/synth.tcl
	rm -rf $(SYNTH_DIR)/rtl $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*
	mkdir -p $(RESULTS) $(REPORTS) $(SYNTH_DIR)/stages $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	DESIGN_NAME=aisne_dmc SYNTH_OUT=$(SYNTH_DIR)/aisne_dmc.v SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_LIBS="$(PLATFORM_LIB)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(SRAMS),$(SRAM_LIB)/lib/$(m)_slow_1p08V_125C.lib)" \
	TECH_LEF=$(PLATFORM_LIB)/lef/sg13g2_tech.lef \
	SYNTH_LEFS="$(PLATFORM_LIB)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAMS),$(SRAM_LIB)/lef/$(m).lef)" \
	SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
	SYNTH_SOURCES="$(SNAPSHOT)" SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_REPORTS=$(SYNTH_DIR) \
	gatesyn $(REPO)/tools/synth.tcl >$(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
	cp $(SYNTH_DIR)/aisne_dmc.v $(NETLIST)
	sed -E '/set_case_analysis 0 \[get_ports (test_mode|scan_en)\]/d' $(FLOW_SDC) | cat - $(REPO)/constraints/layout.sdc > $(LAYOUT_SDC)
	cp $(LAYOUT_SDC) $(RESULTS)/1_2_yosys.sdc

floorplan: $(NETLIST)
	$(ORFS) floorplan

place: $(NETLIST)
	$(ORFS) place
	head -25 $(REPORTS)/3_place_worst.txt
	python3 $(REPO)/scripts/check_floorplan.py --def $(RESULTS)/3_place.def $(CHECK_ARGS)

picture:
	cd $(FLOW_BUILD) && QT_QPA_PLATFORM=offscreen DEF_FILE=$(RESULTS)/3_place.def PICTURE=$(REPO)/runs/placement.png \
		LEF_FILES="$(LEFS)" \
		$(OPENROAD) $(REPO)/flow/picture.tcl

# CI: synthesis, floorplan and global placement, then the netlist against the RTL and the floorplan targets
ci-place: $(NETLIST)
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	! grep -h -E "nothing is named|STA-0(363|366|367|368|473)" $(SYNTH_DIR)/synth.log $(LOGS)/1_synth.log $(LOGS)/2_1_floorplan.log
	$(MAKE) -f $(REPO)/tools/flow.mk equivalence EQ_NETLIST=$(RESULTS)/3_3_place_gp.v
	python3 $(REPO)/scripts/check_floorplan.py --def $(RESULTS)/3_3_place_gp.def $(CHECK_ARGS)

# eqcheck refuses links and inputs in its own folder, so it runs in the real build folder with inputs below it
EQ_DIR = $(realpath $(FLOW_BUILD))/equivalence
EQ_NETLIST ?= $(RESULTS)/3_place.v
EQ_CLOCKS = clk, apb_pclk, scan_clk0, scan_clk1, scan_clk2, scan_clk3
EQ_LIBS = $(PLATFORM_LIB)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(SRAMS),$(SRAM_LIB)/lib/$(m)_slow_1p08V_125C.lib)
comma := ,
space := $(subst ,, )

equivalence:
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top aisne_dmc --lib $(PLATFORM_LIB)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		$(foreach m,$(SRAMS),--lib $(SRAM_LIB)/lib/$(m)_slow_1p08V_125C.lib) \
		-o $(EQ_DIR)/in/reference.v --findings $(EQ_DIR)/findings.txt $(SNAPSHOT)
	cp $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/reference.v', 'in/reference.v.boxes']" \
		"  - ['in/netlist.v', 'in/reference.v.boxes']" \
		"verilog_design1_top: aisne_dmc" \
		"verilog_design2_top: aisne_dmc" \
		"liberty_files: [$(subst $(space),$(comma) ,$(EQ_LIBS))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [$(EQ_CLOCKS)]" \
		"control_rule: off" \
		"constants: {scan_en: 0, test_mode: 0}" \
		"reset: {rst_n: 0, apb_presetn: 0}" \
		"reset_cycles: 4" \
		"hints: ['in/stages']" \
		"threads: $(FLOW_THREADS)" \
		"budget_wall_s: 900" \
		"report_json: report.json" \
		"log_file: eqcheck.log" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml
