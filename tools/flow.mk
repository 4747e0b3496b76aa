# synthesis with gatesyn, layout with the ORFS flow on laypnr, equivalence with eqcheck
REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(REPO)/build/flow
override FLOW_BUILD := $(abspath $(FLOW_BUILD))
FLOW_SDC ?= $(REPO)/constraints/func.sdc
# the layout's settings, flow/config.mk or a variant's that includes it
FLOW_CONFIG ?= $(REPO)/flow/config.mk
override FLOW_CONFIG := $(abspath $(FLOW_CONFIG))
# pinned, since placement and routing results follow the thread count
FLOW_THREADS ?= 4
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
SYNTH_LIB_FILES = $(PLATFORM_LIB)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(SRAMS),$(SRAM_LIB)/lib/$(m)_slow_1p08V_125C.lib)
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
LEFS := $(PLATFORM_LIB)/lef/sg13g2_tech.lef $(PLATFORM_LIB)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAMS),$(SRAM_LIB)/lef/$(m).lef)
CHECK_ARGS = --config $(FLOW_CONFIG) $(foreach lef,$(LEFS),--lef $(lef))

# laypnr's own options of clock_tree_synthesis: skew bounded across the four group trees, and no
# clones of the clock gates
TREE_OPTIONS := -max_skew 0.15 -no_gate_clones

ORFS = $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) \
	OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(FLOW_THREADS) SDC_FILE=$(LAYOUT_SDC) \
	RESET_LAYERS_TCL=$(REPO)/tools/reset_layers.tcl TREE_OPTIONS="$(TREE_OPTIONS)" \
	-o $(NETLIST) -o $(RESULTS)/1_2_yosys.sdc $(addprefix -o ,$(LAYOUT_INPUTS))

# laypnr draws no picture, and openroad reads its layouts only as DEF
OPENROAD = openroad -exit -no_init

.PHONY: synth floorplan place ci-place picture layout-picture equivalence FORCE

# steps rerun when the content of their inputs changes, not their dates: each stamp holds the
# inputs' sha256 and is rewritten only when that differs, so a fresh checkout rebuilds nothing.
# the ORFS make is told to ignore the dates of the layout inputs (-o), which the stamp covers
SYNTH_STAMP := $(SYNTH_DIR)/inputs.sha256
SYNTH_INPUTS = $(RTL_FILES) $(FLOW_SDC) $(REPO)/tools/synth.tcl
LAYOUT_STAMP := $(FLOW_BUILD)/layout.sha256
# the view writer and the ECO's scripts read the finished layout and are no input of it
AFTER_LAYOUT = $(addprefix $(REPO)/flow/,write_views.tcl eco.tcl spare_eco.tcl spare_eco_procs.tcl spare_eco_held.tcl \
	spare_eco_splice.tcl eco_timing.tcl extract.tcl cut_resistance.tcl)
LAYOUT_INPUTS = $(FLOW_SDC) $(REPO)/constraints/layout.sdc $(sort $(REPO)/flow/config.mk $(FLOW_CONFIG)) \
	$(filter-out $(AFTER_LAYOUT),$(sort $(wildcard $(REPO)/flow/*.tcl))) $(REPO)/tools/reset_layers.tcl

define write_stamp
	@mkdir -p $(@D)
	@{ cd $(REPO) && sha256sum $(patsubst $(REPO)/%,%,$(1)) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(SYNTH_STAMP): FORCE
	$(call write_stamp,$(SYNTH_INPUTS),$(SYNTH_LIB_FILES) $(SYNTH_DONT_USE))

$(LAYOUT_STAMP): FORCE
	$(call write_stamp,$(LAYOUT_INPUTS),$(FLOW_HOME) $(TREE_OPTIONS))

synth: $(NETLIST)

$(NETLIST): $(SYNTH_STAMP)
	rm -rf $(SYNTH_DIR)/rtl $(SYNTH_DIR)/stages $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*
	mkdir -p $(RESULTS) $(REPORTS) $(SYNTH_DIR)/stages $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	DESIGN_NAME=aisne_dmc SYNTH_OUT=$(SYNTH_DIR)/aisne_dmc.v SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_LIBS="$(SYNTH_LIB_FILES)" \
	TECH_LEF=$(PLATFORM_LIB)/lef/sg13g2_tech.lef \
	SYNTH_LEFS="$(PLATFORM_LIB)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAMS),$(SRAM_LIB)/lef/$(m).lef)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SOURCES="$(SNAPSHOT)" SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_REPORTS=$(SYNTH_DIR) \
	gatesyn $(REPO)/tools/synth.tcl >$(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
	cp $(SYNTH_DIR)/aisne_dmc.v $(NETLIST)

# the layout's constraints and settings; a change redoes the layout from the netlist
$(RESULTS)/1_2_yosys.sdc: $(LAYOUT_STAMP) | $(NETLIST)
	rm -rf $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*
	sed -E '/set_case_analysis 0 \[get_ports (test_mode|scan_en)\]/d' $(FLOW_SDC) | cat - $(REPO)/constraints/layout.sdc > $(LAYOUT_SDC)
	cp $(LAYOUT_SDC) $@

floorplan: $(NETLIST) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan

place: $(NETLIST) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) place
	head -25 $(REPORTS)/3_place_worst.txt
	python3 $(REPO)/scripts/check_floorplan.py --def $(RESULTS)/3_place.def $(CHECK_ARGS)

picture:
	cd $(FLOW_BUILD) && QT_QPA_PLATFORM=offscreen DEF_FILE=$(RESULTS)/3_place.def PICTURE=$(REPO)/runs/placement.png \
		LEF_FILES="$(LEFS)" \
		$(OPENROAD) $(REPO)/flow/picture.tcl

layout-picture:
	cd $(FLOW_BUILD) && QT_QPA_PLATFORM=offscreen DEF_FILE=$(FINAL)/6_final.def PICTURE=$(REPO)/runs/layout.png \
		LEF_FILES="$(LEFS)" \
		$(OPENROAD) $(REPO)/flow/picture.tcl

# CI: synthesis and placement with the chains stitched, then the netlist against the RTL and the floorplan
# targets. the early sign-off reads 3_place.def, since the constraints name the scan ports' paths. the
# placement's utilization stays open while signoff/pending holds the level's row for it
PLACEMENT_PENDING_KEY ?= placement-utilization

ci-place: $(NETLIST) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) $(RESULTS)/3_place.odb
	! grep -h -E "nothing is named|STA-0(363|366|367|368|473)" $(SYNTH_DIR)/synth.log $(LOGS)/1_synth.log $(LOGS)/2_1_floorplan.log
	head -25 $(REPORTS)/3_place_worst.txt
	$(MAKE) -f $(REPO)/tools/flow.mk equivalence EQ_NETLIST=$(RESULTS)/3_place.v
	python3 $(REPO)/scripts/check_floorplan.py --def $(RESULTS)/3_place.def $(CHECK_ARGS) \
		--pending $(REPO)/signoff/pending --pending-key $(PLACEMENT_PENDING_KEY)=utilization

# eqcheck refuses links and inputs in its own folder, so it runs in the real build folder with inputs below it
EQ_DIR = $(shell mkdir -p $(FLOW_BUILD) && cd $(FLOW_BUILD) && pwd -P)/equivalence
EQ_NETLIST ?= $(RESULTS)/3_place.v
EQ_CLOCKS = clk, apb_pclk, scan_clk0, scan_clk1, scan_clk2, scan_clk3
# reads past an end that the RTL holds and that cannot happen, since their pointers wrap first
EQ_ACCEPTED_X = $(REPO)/tools/equivalence_x.txt
comma := ,
space := $(subst ,, )

# the reference writes a read past an end as x, and golden_x: dont_care lets the netlist take any
# value there; every such read must be one of the accepted list, and no other kind of x may appear.
# the scan outputs carry the chains once they are stitched, so they are taken off both designs
equivalence:
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top aisne_dmc $(foreach lib,$(SYNTH_LIB_FILES),--lib $(lib)) --remove-port scan_out \
		-o $(EQ_DIR)/in/reference.v --findings $(EQ_DIR)/findings.txt $(SNAPSHOT) >$(EQ_DIR)/reference.log 2>&1 \
		|| { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	sed -nE 's|^warning .*/([^/:]+):[0-9]+: (this read of .* can pass the end of \[[0-9:]+\]).*|\1: \2|p' \
		$(EQ_DIR)/findings.txt > $(EQ_DIR)/reads_past_end.txt
	! grep -v -x -F -f $(EQ_ACCEPTED_X) $(EQ_DIR)/reads_past_end.txt
	! grep -E '^(undriven|full_case|parallel_case|z) ' $(EQ_DIR)/findings.txt
	perl -0777 -pe 's/(module aisne_dmc\s*\([^)]*?)(?:,\s*scan_out\b|\bscan_out,\s*)/$$1/; s/\boutput\s+\[15:0\]\s+scan_out;/wire [15:0] scan_out;/' \
		$(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/reference.v', 'in/reference.v.boxes']" \
		"  - ['in/netlist.v', 'in/reference.v.boxes']" \
		"verilog_design1_top: aisne_dmc" \
		"verilog_design2_top: aisne_dmc" \
		"liberty_files: [$(subst $(space),$(comma) ,$(strip $(SYNTH_LIB_FILES)))]" \
		"mode: replace" \
		"golden_x: dont_care" \
		"coarse_cells: true" \
		"clock: [$(EQ_CLOCKS)]" \
		"control_rule: off" \
		"constants: {scan_en: 0, test_mode: 0}" \
		"reset: {rst_n: 0, apb_presetn: 0}" \
		"reset_cycles: 4" \
		"hints: ['in/stages']" \
		"threads: $(FLOW_THREADS)" \
		"budget_wall_s: 600" \
		"report_json: report.json" \
		"log_file: eqcheck.log" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml

# ECO on the routed layout, as a flow variant of its own that the flow's final report and GDS merge finish
ECO_VARIANT := eco
ECO_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/aisne_dmc/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_BUILD)/reports/ihp-sg13g2/aisne_dmc/$(ECO_VARIANT)
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)
ECO_TIMING := $(ECO_REPORTS)/timing
TIMING_MODES := func shift capture
TIMING_CORNERS := slow typical fast

.PHONY: global-route layout eco eco-timing

# through the clock tree and global route, where floorplan and placement changes are judged
global-route: $(NETLIST) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) $(RESULTS)/5_1_grt.odb
	grep -A9 "Final congestion report" $(LOGS)/5_1_grt.log

# the whole flow to the routed layout and its GDS
layout: $(NETLIST) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) finish gds

# parasitics of a routed layout as sign-off extracts them: OpenRCX in openroad, which reads the layout as DEF.
# laypnr's own extraction read 2.5% more capacitance a net, and a path of short nets 83 ps slower
OPENROAD_EXTRACT := $(shell command -v openroad)
define extract
	EXTRACT_LAYOUT=$(1) EXTRACT_OUT=$(1)/parasitics $(ECO_ORFS) run OPENROAD_EXE=$(OPENROAD_EXTRACT) \
		RUN_SCRIPT=$(REPO)/flow/extract.tcl RUN_LOG_NAME_STEM=extract_$(notdir $(1)) >/dev/null
	test -s $(1)/parasitics/slow.spef -a -s $(1)/parasitics/typical.spef -a -s $(1)/parasitics/fast.spef
endef

# setup, hold and limits of each mode at each corner, one session each, into the ECO's timing folder
# or the one given
define time_layout
	mkdir -p $(or $(2),$(ECO_TIMING))
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
		report=$(or $(2),$(ECO_TIMING))/$(1)_$${mode}_$$corner; rm -f $$report.txt; \
		TIMING_LAYOUT=$(FLOW_BUILD)/results/ihp-sg13g2/aisne_dmc/$(1) TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_REPORT=$$report \
		$(ECO_ORFS) run RUN_SCRIPT=$(REPO)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=timing_$(1)_$${mode}_$$corner >/dev/null; \
		test -s $$report.txt || exit 1; \
	done; done
endef

# the ECO pads the hold ends that the routed layout's timing lists, in every mode at both corners
eco:
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(FLOW_BUILD)/logs/ihp-sg13g2/aisne_dmc/$(ECO_VARIANT) $(FLOW_BUILD)/objects/ihp-sg13g2/aisne_dmc/$(ECO_VARIANT)
	rm -rf $(RESULTS)/parasitics
	$(call extract,$(RESULTS))
	$(call time_layout,base)
	ECO_INPUT=$(RESULTS) ECO_TIMING=$(ECO_TIMING) $(ECO_ORFS) run RUN_SCRIPT=$(REPO)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
	cp $(NETLIST) $(ECO_RESULTS)/
	mkdir -p $(ECO_RESULTS)/constraints && cp $(foreach mode,$(TIMING_MODES),$(REPO)/constraints/$(mode).sdc) $(ECO_RESULTS)/constraints/
	$(call extract,$(ECO_RESULTS))
	$(call time_layout,$(ECO_VARIANT))
	cat $(ECO_TIMING)/*.txt

# both layouts again, extracted afresh
eco-timing:
	rm -rf $(RESULTS)/parasitics $(ECO_RESULTS)/parasitics
	$(call extract,$(RESULTS))
	$(call extract,$(ECO_RESULTS))
	$(call time_layout,base)
	$(call time_layout,$(ECO_VARIANT))
	cat $(ECO_TIMING)/*.txt

# cell classes of a build by stage, with the power of each class where the build holds the sign-off's
# power table. the floorplan, global placement, clock tree and global route are kept only as laypnr's
# database, so they are written out as DEF first. the design repair at global route numbers its buffers
# ahead of the setup repair's, with the same names, so its count is read from the log
CLASS_BUILD ?= $(REPO)/build
CLASS_OUT ?= $(REPO)/build/cell_classes
CLASS_RESULTS = $(CLASS_BUILD)/flow/results/ihp-sg13g2/aisne_dmc
CLASS_LOGS = $(CLASS_BUILD)/flow/logs/ihp-sg13g2/aisne_dmc/base
CLASS_POWER = $(CLASS_BUILD)/signoff/aisne_dmc
CLASS_DATABASES := 2_floorplan 3_3_place_gp 4_cts 5_1_grt
CLASS_LIBS = $(PLATFORM_LIB)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(SRAMS),$(SRAM_LIB)/lib/$(m)_slow_1p08V_125C.lib)

.PHONY: cell-classes

cell-classes:
	mkdir -p $(CLASS_OUT)
	for stage in $(CLASS_DATABASES); do \
		printf 'read_db %s\nwrite_def %s\n' $(CLASS_RESULTS)/base/$$stage.odb $(CLASS_OUT)/$$stage.def > $(CLASS_OUT)/$$stage.tcl; \
		laypnr -exit -no_init $(CLASS_OUT)/$$stage.tcl > $(CLASS_OUT)/$$stage.log 2>&1 \
			|| { tail -5 $(CLASS_OUT)/$$stage.log; exit 1; }; \
	done
	design_repairs() { sed -nE 's/.*RSZ-0038\] Inserted ([0-9]+) buffers.*/\1/p' $$1 | tail -1 | grep . || echo 0; }; \
	power=""; \
	if [ -s $(CLASS_POWER)/power/instances.tsv ]; then \
		power="--power $(CLASS_POWER)/power/instances.tsv --activity $(CLASS_POWER)/activity/activity.tcl $(foreach lib,$(CLASS_LIBS),--liberty $(lib))"; \
	fi; \
	python3 $(REPO)/scripts/cell_classes.py $(foreach lef,$(LEFS),--lef $(lef)) \
		--stage synthesis=$(CLASS_RESULTS)/base/1_2_yosys.v \
		--stage floorplan=$(CLASS_OUT)/2_floorplan.def \
		--stage "global placement=$(CLASS_OUT)/3_3_place_gp.def" \
		--stage placement=$(CLASS_RESULTS)/base/3_place.def \
		--stage "clock tree=$(CLASS_OUT)/4_cts.def" \
		--stage "global route=$(CLASS_OUT)/5_1_grt.def" \
		--stage "detailed route=$(CLASS_RESULTS)/base/6_final.def" \
		--stage ECO=$(CLASS_RESULTS)/$(ECO_VARIANT)/6_final.def \
		--design-repairs "clock tree=$$(design_repairs $(CLASS_LOGS)/4_1_cts.log)" \
		--design-repairs "global route=$$(design_repairs $(CLASS_LOGS)/5_1_grt.log)" \
		$$power > $(CLASS_OUT)/cell_classes.txt
	@echo "tables in $(CLASS_OUT)/cell_classes.txt"
