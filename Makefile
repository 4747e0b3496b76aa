# aisne_dmc: bench, model, layout and sign-off from a clean checkout
SHELL := /bin/bash
CONFIG := signoff/aisne_dmc.toml
SIGNOFF_OUT := build/signoff

include bench.mk
include tools/sim.mk
include tools/flow.mk
include tools/activity.mk
# own layout checks judge the final layout, after the timing ECO
LAYOUT ?= $(ECO_RESULTS)
include scripts/checks.mk
include proofs/proofs.mk

# checks on the routed netlist; a frozen copy can be named instead of the flow's results
CHECK_NETLIST ?= $(ECO_RESULTS)/6_final.v
VIEWS ?= build/views
CHAIN_FILE ?= $(VIEWS)/aisne_dmc_chains.txt
CHECK_DIR ?= build/checks
CHECK_RTL ?= $(abspath rtl)
include tools/checks.mk

.PHONY: test ci model function early signoff signoff-a signed-layout layout-check layout-checksum views hand-off-views views-timing views-ir ir-picture final-floorplan spare-reach-case scan-shift reset-report

# the README's test command
test: ci

ci:
	@python3 scripts/ci_steps.py \
		"model" "$(MAKE) --no-print-directory model" \
		"function" "$(MAKE) --no-print-directory function" \
		"placement" "$(MAKE) --no-print-directory ci-place" \
		"early" "$(MAKE) --no-print-directory early" \
		"placement of derivative B" "$(MAKE) --no-print-directory ci-place-b" \
		"early of derivative B" "$(MAKE) --no-print-directory early-b"

model:
	python3 -m unittest discover -s model -p 'test_*.py'

# lock, design, bench, coverage and mutants on the RTL and bench
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# the constraints and taps on the placement
early:
	signoff run $(CONFIG) --early $(RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early

# from a clean checkout: the layout with its timing ECO, the check against the recorded layout, the
# chain definition and views, the sign-off and the project's own checks, then the same for derivative B
FINAL = $(ECO_RESULTS)
SIGNOFF_NAME := aisne_dmc
OWN_CHECKS := scan-shift reset-x reset-x-rtl checks check-clock-slew check-topmetal2-case final-floorplan

# with no sign-off item listed in signoff/pending for the level the run holds the release bars, which
# allow nothing open. rows without a colon are the project's own checks
RELEASE_FLAG := $(if $(strip $(shell grep '^aisne_dmc:' signoff/pending)),,--release)

# both levels' layouts and views side by side, then the two sign-off runs one after the other, since
# together they need more than a 24 GB machine holds. each level has its own log, and the run fails if
# either level fails
signoff:
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(MAKE) --no-print-directory views > $(SIGNOFF_OUT)/make_aisne_dmc.log 2>&1 & level_a=$$!; \
	$(MAKE) --no-print-directory views-b > $(SIGNOFF_OUT)/make_aisne_dmc_b.log 2>&1 & level_b=$$!; \
	views_a=0; views_b=0; \
	wait $$level_a || views_a=1; \
	wait $$level_b || views_b=1; \
	if [ $$views_a = 0 ]; then \
		$(MAKE) --no-print-directory signed-layout >> $(SIGNOFF_OUT)/make_aisne_dmc.log 2>&1 || status=1; \
	else status=1; fi; \
	if [ $$views_b = 0 ]; then \
		$(MAKE) --no-print-directory signed-layout $(B_SETTINGS) >> $(SIGNOFF_OUT)/make_aisne_dmc_b.log 2>&1 || status=1; \
	else status=1; fi; \
	for level in aisne_dmc aisne_dmc_b; do \
		echo "== $$level"; grep -h -E "^(CHECK|SIGNOFF|== )" $(SIGNOFF_OUT)/make_$$level.log | tail -n 14; \
	done; \
	exit $$status

signoff-a: views
	$(MAKE) --no-print-directory signed-layout

views: layout
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory layout-check
	$(MAKE) --no-print-directory hand-off-views

# the final layout known by a sha256 of its cells, places, nets, wires and grid, recorded from the
# layout that the release run signed off, as the base of a later change on it
LAYOUT_SUM := eco/aisne_dmc_layout.sha256

layout-checksum:
	python3 scripts/layout_checksum.py --def $(ECO_RESULTS)/6_final.def --write $(LAYOUT_SUM)

layout-check:
	if [ -s $(LAYOUT_SUM) ]; then python3 scripts/layout_checksum.py --def $(ECO_RESULTS)/6_final.def --check $(LAYOUT_SUM); \
	else echo "no $(LAYOUT_SUM) recorded yet"; fi

# the sign-off of one layout (FINAL) with its configuration, and every own check on it, at a pinned
# core count
SIGNOFF_CORES ?= 8

signed-layout:
	mkdir -p $(SIGNOFF_OUT) $(CHECK_DIR)
	python3 scripts/layout_checksum.py --def $(FINAL)/6_final.def --write $(CHECK_DIR)/layout.sha256
	-signoff run $(CONFIG) -j $(SIGNOFF_CORES) -D layout=$(FINAL) $(RELEASE_FLAG) --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME) | tee $(SIGNOFF_OUT)/$(SIGNOFF_NAME).log
	@python3 scripts/ci_steps.py --keep-going $(foreach check,$(OWN_CHECKS),"$(check)" "$(MAKE) --no-print-directory $(check)") \
		"ir-picture" "$(MAKE) --no-print-directory ir-picture IR_PICTURE=$(CHECK_DIR)/ir.png"
	@tail -1 $(SIGNOFF_OUT)/$(SIGNOFF_NAME).log; grep -q "^SIGNOFF PASS" $(SIGNOFF_OUT)/$(SIGNOFF_NAME).log

# nets whose wiring differs and GDS layers whose shapes differ between two final layouts, named by
# DIFF_BEFORE and DIFF_AFTER, so that a revision's masks are known
DIFF_OUT ?= build/layout_diff/report.txt

.PHONY: layout-diff

layout-diff:
	test -n "$(DIFF_BEFORE)" -a -n "$(DIFF_AFTER)"
	$(KLAYOUT_PYTHON) scripts/layout_diff.py --before $(DIFF_BEFORE) --after $(DIFF_AFTER) $(foreach lef,$(LEFS),--lef $(lef)) \
		--layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --out $(DIFF_OUT)

# the views of a final layout, FINAL=folder for one other than the flow's own
VIEWS_BUILD ?= build/views_build
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

hand-off-views:
	mkdir -p $(VIEWS) $(VIEWS_BUILD)
	rm -f $(VIEWS)/*.lib $(VIEWS)/*.spef $(VIEWS)/aisne_dmc_*.sdc
	python3 scripts/write_chains.py --def $(FINAL)/6_final.def --out $(CHAIN_FILE)
	python3 scripts/spare_list.py --def $(FINAL)/6_final.def $(CHECK_ARGS) --out $(VIEWS)/aisne_dmc_spares.txt
	cp $(FINAL)/6_final.gds $(VIEWS)/aisne_dmc.gds
	cp $(FINAL)/6_final.v $(VIEWS)/aisne_dmc.v
	cp $(FINAL)/6_final.def $(VIEWS)/aisne_dmc.def
	cp $(FINAL)/6_final.sdc $(VIEWS)/aisne_dmc.sdc
# the parasitics are the sign-off's extraction of each corner. the router's own 6_final.spef is left out
	for extraction in $(TIMING_CORNERS); do \
		spef=$(FINAL)/parasitics/$$extraction.spef; \
		[ -s $$spef ] || { echo "no extraction $$spef"; exit 1; }; \
		cp $$spef $(VIEWS)/aisne_dmc_$$extraction.spef; \
	done
# write_timing_model adds an input's driving cell to every arc, so the views are written without it.
# each corner and mode has a session of its own, since with several corners loaded every view gets
# the slow clock-to-output. the SRAMs have no fast view at -40 C: the fast corner takes their -55 C one.
# the tool writes VDD and VSS as plain input pins, and liberty_supplies.py makes them supply pins
	export VIEW_LEFS="$(LEFS)" VIEW_DEF=$(FINAL)/6_final.def; \
	VIEW_STEP=abstract VIEW_OUT=$(VIEWS)/aisne_dmc.lef $(OPENROAD) -threads 4 flow/write_views.tcl \
		> $(VIEWS_BUILD)/abstract.log || { tail -20 $(VIEWS_BUILD)/abstract.log; exit 1; }; \
	for mode in $(TIMING_MODES); do \
		sed '/^set_driving_cell/d' constraints/$$mode.sdc > $(VIEWS_BUILD)/$$mode.sdc; \
		if grep -n set_driving_cell $(VIEWS_BUILD)/$$mode.sdc; then exit 1; fi; \
		for corner in $(VIEW_CORNERS); do \
			case $$corner in \
				slow_*) macro=$$corner voltage=1.08 extraction=slow ;; \
				typ_*) macro=$$corner voltage=1.20 extraction=typical ;; \
				fast_*) macro=fast_1p32V_m55C voltage=1.32 extraction=fast ;; \
			esac; \
			model=aisne_dmc_$${mode}_$$corner; \
			VIEW_STEP=timing VIEW_SDC=$(VIEWS_BUILD)/$$mode.sdc VIEW_LIBRARY=$$model VIEW_OUT=$(VIEWS_BUILD)/$$model.lib \
			VIEW_SPEF=$(VIEWS)/aisne_dmc_$$extraction.spef \
			VIEW_LIBS="$(PLATFORM_LIB)/lib/sg13g2_stdcell_$$corner.lib $(foreach m,$(SRAMS),$(SRAM_LIB)/lib/$(m)_$$macro.lib)" \
			$(OPENROAD) -threads 4 flow/write_views.tcl > $(VIEWS_BUILD)/$$model.log \
			|| { tail -20 $(VIEWS_BUILD)/$$model.log; exit 1; }; \
			python3 scripts/liberty_supplies.py $(VIEWS_BUILD)/$$model.lib --voltage $$voltage --out $(VIEWS)/$$model.lib || exit 1; \
		done; \
	done; \
	for mode in $(TIMING_MODES); do \
		VIEW_STEP=readback VIEW_LEF=$(VIEWS)/aisne_dmc.lef VIEW_KEEPOUT=$(KEEPOUT_SIDE) \
		VIEW_LIBS="$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/aisne_dmc_$${mode}_$(corner).lib)" \
		$(OPENROAD) -threads 4 flow/write_views.tcl > $(VIEWS_BUILD)/readback_$$mode.log \
		|| { tail -20 $(VIEWS_BUILD)/readback_$$mode.log; exit 1; }; \
		grep -E "^(lef|liberty):" $(VIEWS_BUILD)/readback_$$mode.log; \
		if grep -E "WARNING|ERROR" $(VIEWS_BUILD)/readback_$$mode.log; then exit 1; fi; \
	done
# each mode's constraints as its session at the slow corner resolves them, with the reference pins that
# the port budgets' sign-off procedure picked there, so that the chip reads them without it. each file is then read
# alone in a fresh session and must give the worst setup and hold of the mode's own constraints
	export VIEW_LEFS="$(LEFS)" VIEW_DEF=$(FINAL)/6_final.def VIEW_SPEF=$(VIEWS)/aisne_dmc_slow.spef VIEW_CORNER=slow \
		VIEW_LIBS="$(REPORT_LIBS_slow)"; \
	for mode in $(TIMING_MODES); do \
		sdc=$(VIEWS)/aisne_dmc_$$mode.sdc; log=$(VIEWS_BUILD)/constraints_$$mode; \
		( VIEW_STEP=constraints VIEW_SDC=constraints/$$mode.sdc VIEW_OUT=$$sdc VIEW_SLACK=$$log.slack \
			$(OPENROAD) -threads 1 flow/write_views.tcl > $$log.log 2>&1 \
		&& VIEW_STEP=constraints_readback VIEW_SDC=$$sdc VIEW_SLACK=$$log.slack \
			$(OPENROAD) -threads 1 flow/write_views.tcl > $$log.readback.log 2>&1; \
		echo $$? > $$log.status ) & \
	done; \
	wait; \
	for mode in $(TIMING_MODES); do \
		log=$(VIEWS_BUILD)/constraints_$$mode; \
		grep -h "^constraints:" $$log.log $$log.readback.log; \
		[ "$$(cat $$log.status)" = 0 ] || { tail -5 $$log.log $$log.readback.log; exit 1; }; \
	done
	$(MAKE) --no-print-directory views-timing views-ir

# worst setup and hold paths of each mode at each corner, one session each, with the corner's
# extraction from the layout's parasitics folder
VIEW_REPORTS = $(VIEWS)/reports
REPORT_LEFS = $(LEFS)
REPORT_LIBS_slow = $(PLATFORM_LIB)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(SRAMS),$(SRAM_LIB)/lib/$(m)_slow_1p08V_125C.lib)
REPORT_LIBS_typical = $(PLATFORM_LIB)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach m,$(SRAMS),$(SRAM_LIB)/lib/$(m)_typ_1p20V_25C.lib)
REPORT_LIBS_fast = $(PLATFORM_LIB)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach m,$(SRAMS),$(SRAM_LIB)/lib/$(m)_fast_1p32V_m55C.lib)

views-timing:
	mkdir -p $(VIEW_REPORTS) $(VIEWS_BUILD)
	for corner in $(TIMING_CORNERS); do \
		case $$corner in \
			slow) libs="$(REPORT_LIBS_slow)" ;; \
			typical) libs="$(REPORT_LIBS_typical)" ;; \
			fast) libs="$(REPORT_LIBS_fast)" ;; \
			*) echo "no libraries for corner $$corner"; exit 1 ;; \
		esac; \
		for mode in $(TIMING_MODES); do \
			TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_OUT=$(VIEW_REPORTS)/timing_$${mode}_$$corner.txt \
			TIMING_LEFS="$(REPORT_LEFS)" TIMING_LIBS="$$libs" TIMING_DEF=$(FINAL)/6_final.def TIMING_LAYOUT=$(FINAL) \
			TIMING_SDC=constraints/$$mode.sdc \
			$(OPENROAD) -threads 4 scripts/report_timing.tcl > $(VIEWS_BUILD)/timing_$${mode}_$$corner.log \
			|| { tail -20 $(VIEWS_BUILD)/timing_$${mode}_$$corner.log; exit 1; }; \
			grep -E "^(setup|hold) worst" $(VIEW_REPORTS)/timing_$${mode}_$$corner.txt | sed "s/^/$$mode $$corner: /"; \
		done; \
	done

# static IR of both loads at the slow corner: full traffic with the bench's workload activity on the
# final netlist, and shift with half the scan cells toggling each cycle. the workload runs each time,
# since FINAL can name another layout
ACTIVITY = $(VIEWS_BUILD)/activity/workload.saif

views-ir:
	mkdir -p $(VIEW_REPORTS)
	$(MAKE) --no-print-directory workload-activity ACTIVITY_NETLIST=$(FINAL)/6_final.v ACTIVITY_BUILD=$(VIEWS_BUILD)/activity
	python3 scripts/workload_activity.py --netlist $(FINAL)/6_final.v --nets $(VIEWS_BUILD)/activity/nets.saif \
		--log $(VIEWS_BUILD)/activity/run.log --saif $(ACTIVITY)
	for load in full shift; do \
		case $$load in full) sdc=constraints/func.sdc ;; shift) sdc=constraints/shift.sdc ;; esac; \
		IR_LOAD=$$load IR_OUT=$(VIEW_REPORTS)/ir_$$load.txt IR_DATA=$(VIEWS_BUILD)/ir_$$load IR_SUPPLY=1.08 \
		IR_LEFS="$(REPORT_LEFS)" IR_LIBS="$(REPORT_LIBS_slow)" IR_DEF=$(FINAL)/6_final.def IR_SPEF=$(FINAL)/parasitics/slow.spef \
		IR_SDC=$$sdc IR_SAIF=$(ACTIVITY) IR_SAIF_SCOPE=dut \
		$(OPENROAD) -threads 4 scripts/ir_report.tcl > $(VIEWS_BUILD)/ir_$$load.log \
		|| { tail -20 $(VIEWS_BUILD)/ir_$$load.log; exit 1; }; \
		grep -E "^(power_mw|VDD|VSS) " $(VIEW_REPORTS)/ir_$$load.txt | sed "s/^/$$load: /"; \
	done

# the drop of the load with the higher power over the outline, committed as runs/ir.png. make signoff
# draws it into the build folder, so that a run leaves the checkout as it was
IR_PICTURE_LAYOUT ?= layout of commit $(shell git rev-parse --short HEAD)
IR_PICTURE ?= runs/ir.png
KEEPOUT_SIDE = $(shell sed -n 's/^export KEEPOUT_SIDE = //p' flow/config.mk)

ir-picture:
	mkdir -p $(dir $(IR_PICTURE))
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) scripts/ir_picture.py --def $(FINAL)/6_final.def \
		$(foreach m,$(SRAMS),--lef $(SRAM_LIB)/lef/$(m).lef) --supply 1.08 --keepout-side $(KEEPOUT_SIDE) \
		--load full $(VIEW_REPORTS)/ir_full.txt $(VIEWS_BUILD)/ir_full/VDD.voltage.csv \
		--load shift $(VIEW_REPORTS)/ir_shift.txt $(VIEWS_BUILD)/ir_shift/VDD.voltage.csv \
		--layout "$(IR_PICTURE_LAYOUT)" --out $(IR_PICTURE)

# every spare is free, so every register must have the whole expected change in reach;
# SPARE_CHECK=--allow-used-spares judges a layout after a revision on its spares
SPARE_CHECK ?=

# the free spares in reach of each register go to spare_reach.tsv. after a revision, registers left
# short of the expected change are named and pass as open items; with every spare free, each register
# must have all of it
final-floorplan:
	mkdir -p $(CHECK_DIR)
	python3 scripts/check_floorplan.py --def $(FINAL)/6_final.def --require-chains $(CHECK_ARGS) $(SPARE_CHECK) \
		--reach-out $(CHECK_DIR)/spare_reach.tsv

# a copy of the final layout with every free spare of one cluster put to use: the check of a revision
# must pass and name the registers left short, and the check of a layout with every spare free must fail on it
REACH_CASE_CLUSTER ?= west1
REACH_CASE = $(CHECK_DIR)/spare_reach_case

spare-reach-case:
	mkdir -p $(REACH_CASE)
	python3 tests/cases/spare_cluster_used.py --def $(FINAL)/6_final.def --cluster $(REACH_CASE_CLUSTER) \
		--out $(REACH_CASE)/6_final.def
	python3 scripts/check_floorplan.py --def $(REACH_CASE)/6_final.def --require-chains $(CHECK_ARGS) --allow-used-spares \
		> $(REACH_CASE)/revision.txt || { cat $(REACH_CASE)/revision.txt; exit 1; }
	grep -E "reach short|^[0-9]+ items" $(REACH_CASE)/revision.txt
	grep -q "^short " $(REACH_CASE)/revision.txt
	! python3 scripts/check_floorplan.py --def $(REACH_CASE)/6_final.def --require-chains $(CHECK_ARGS) \
		> $(REACH_CASE)/all_free.txt
	grep -E "reach short|^[0-9]+ items" $(REACH_CASE)/all_free.txt

scan-shift:
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHAIN_FILE) \
		--build $(CHECK_DIR)/scan_shift --log $(CHECK_DIR)/scan_shift.log

# the reset trees of a layout in each mode at both corners: levels, buffers, insertion delay, and
# recovery and removal at the reset pins, with the layout's own extraction
RESET_LAYOUT ?= $(FINAL)
RESET_REPORTS ?= $(CHECK_DIR)/reset

reset-report:
	mkdir -p $(RESET_REPORTS)
	for corner in slow fast; do \
		case $$corner in slow) libs="$(REPORT_LIBS_slow)" ;; fast) libs="$(REPORT_LIBS_fast)" ;; esac; \
		for mode in $(TIMING_MODES); do \
			report=$(RESET_REPORTS)/reset_$${mode}_$$corner; \
			REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_OUT=$$report.txt REPORT_LEFS="$(REPORT_LEFS)" \
			REPORT_LIBS="$$libs" REPORT_DEF=$(RESET_LAYOUT)/6_final.def REPORT_LAYOUT=$(RESET_LAYOUT) \
			REPORT_SDC=constraints/$$mode.sdc \
			$(OPENROAD) -threads 4 scripts/reset_report.tcl > $$report.log || { tail -20 $$report.log; exit 1; }; \
			tail -n +2 $$report.txt | sed "s/^/$$mode $$corner: /"; \
		done; \
	done

# derivative B: the same RTL laid out in an outline of its own from flow/config_b.mk, in a build folder
# of its own. its timing ECO is the level aisne_dmc's, and its final layout is that ECO's
B_BUILD := build/flow_b
B_FLOW = FLOW_BUILD=$(B_BUILD) FLOW_CONFIG=flow/config_b.mk PLACEMENT_PENDING_KEY=placement-utilization-b
B_FINAL = $(B_BUILD)/results/ihp-sg13g2/aisne_dmc/eco
B_CONFIG := signoff/aisne_dmc_b.toml
B_SUM := eco/aisne_dmc_b_layout.sha256
B_SETTINGS = $(B_FLOW) CONFIG=$(B_CONFIG) SIGNOFF_NAME=aisne_dmc_b FINAL=$(B_FINAL) LAYOUT=$(B_FINAL) \
	CHECK_NETLIST=$(B_FINAL)/6_final.v CHECK_RTL=$(abspath rtl) VIEWS=build/views_b VIEWS_BUILD=build/views_b_build \
	CHECK_DIR=build/checks_b CHECKS_OUT=build/checks_b SIGNOFF_REPORT=$(SIGNOFF_OUT)/aisne_dmc_b/report.json \
	SPARE_CHECK= RELEASE_FLAG="$(B_RELEASE_FLAG)" IR_PICTURE_LAYOUT="derivative B, layout of commit $(shell git rev-parse --short HEAD)"
# derivative B runs with the release bars unless signoff/pending holds a row of its own
B_RELEASE_FLAG := $(if $(shell grep '^aisne_dmc_b:' signoff/pending),,--release)

.PHONY: place-b global-route-b layout-b ci-place-b early-b eco-b views-b signoff-b b-checksum b-check layout-picture-b

place-b global-route-b layout-b ci-place-b eco-b:
	$(MAKE) --no-print-directory $(@:-b=) $(B_FLOW)

# the derivative's constraints and taps on its placement
early-b:
	signoff run $(B_CONFIG) --early $(B_BUILD)/results/ihp-sg13g2/aisne_dmc/base/3_place.def --out $(SIGNOFF_OUT)/early_b

# the derivative's layout known by a sha256 of its cells, places, nets, wires and grid, recorded from
# the layout that its release run signed off, as the base of a later change on it
b-checksum:
	python3 scripts/layout_checksum.py --def $(B_FINAL)/6_final.def --write $(B_SUM)

b-check:
	if [ -s $(B_SUM) ]; then python3 scripts/layout_checksum.py --def $(B_FINAL)/6_final.def --check $(B_SUM); \
	else echo "no $(B_SUM) recorded yet"; fi

views-b: layout-b
	$(MAKE) --no-print-directory eco-b
	$(MAKE) --no-print-directory b-check
	$(MAKE) --no-print-directory hand-off-views $(B_SETTINGS)

signoff-b: views-b
	$(MAKE) --no-print-directory signed-layout $(B_SETTINGS)

layout-picture-b:
	cd $(B_BUILD) && QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $(B_FINAL))/6_final.def PICTURE=$(REPO)/runs/layout_b.png \
		LEF_FILES="$(LEFS)" $(OPENROAD) $(REPO)/flow/picture.tcl

# clock arrival at the macros' and the registers' clock pins of a final layout, in func at the slow corner
.PHONY: macro-clock

macro-clock:
	mkdir -p $(VIEW_REPORTS) $(VIEWS_BUILD)
	TIMING_CORNER=slow TIMING_OUT=$(VIEW_REPORTS)/macro_clock.txt TIMING_LEFS="$(REPORT_LEFS)" \
		TIMING_LIBS="$(REPORT_LIBS_slow)" TIMING_DEF=$(FINAL)/6_final.def TIMING_LAYOUT=$(FINAL) \
		TIMING_SDC=constraints/func.sdc $(OPENROAD) -threads 4 scripts/macro_clock.tcl > $(VIEWS_BUILD)/macro_clock.log \
		|| { tail -20 $(VIEWS_BUILD)/macro_clock.log; exit 1; }
	grep -E "^(registers|macros):" $(VIEW_REPORTS)/macro_clock.txt

# the kit's density rules on a final layout as it stands, through the sign-off command with decks.density
# set in a configuration written here that includes the level's own. the layouts carry no fill and
# TopMetal2 is the chip's, so the run fails and is no part of make signoff; it gives the chip's fill plan
# each layer's density over the outline
DENSITY_OUT ?= build/density
DENSITY_CORES ?= 4

.PHONY: density-report density-report-b

density-report:
	mkdir -p $(DENSITY_OUT)
	printf 'include = ["%s"]\nname = "%s_density"\n\n[decks]\ndensity = true\nextra_rules = false\n' \
		$(CONFIG) $(SIGNOFF_NAME) > $(DENSITY_OUT)/$(SIGNOFF_NAME).toml
	-signoff run $(DENSITY_OUT)/$(SIGNOFF_NAME).toml -j $(DENSITY_CORES) -D layout=$(FINAL) --only drc \
		--out $(DENSITY_OUT)/$(SIGNOFF_NAME) > $(DENSITY_OUT)/$(SIGNOFF_NAME).log
	grep -E "(Area|Density %) +=" $(DENSITY_OUT)/$(SIGNOFF_NAME)/drc/density.log | sed 's/^.*) : //' \
		| tee $(DENSITY_OUT)/$(SIGNOFF_NAME)_density.txt
	test $$(grep -c "Density %" $(DENSITY_OUT)/$(SIGNOFF_NAME)_density.txt) -ge 10
	grep -E "^ +fail |^SIGNOFF" $(DENSITY_OUT)/$(SIGNOFF_NAME).log | cut -c1-160

density-report-b:
	$(MAKE) --no-print-directory density-report $(B_SETTINGS)
