# layout checks that the sign-off does not make, on the live layout unless LAYOUT names another folder
LAYOUT ?= build/flow/results/ihp-sg13g2/aisne_dmc/base
CHECKS_OUT ?= build/checks
SIGNOFF_REPORT ?= build/signoff/aisne_dmc/report.json
CHECKS_THREADS ?= 4
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# an openroad check keeps its log, shows its summary and fails unless its last line passes
define openroad_check
	@mkdir -p $(CHECKS_OUT)/$(1)
	@echo "openroad scripts/$(1).tcl on $(LAYOUT)"
	@LAYOUT=$(LAYOUT) OUT=$(CHECKS_OUT)/$(1) SHIFT_SDC=constraints/shift.sdc SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
	openroad -threads $(CHECKS_THREADS) -exit -no_init scripts/$(1).tcl > $(CHECKS_OUT)/$(1)/run.log 2>&1; \
	status=$$?; grep -v '^\[' $(CHECKS_OUT)/$(1)/run.log | tail -n +5 | tail -n 20; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(CHECKS_OUT)/$(1)/run.log | grep -q '^CHECK PASS'; then \
		tail -n 1 $(CHECKS_OUT)/$(1)/run.log | grep -q '^CHECK FAIL' || echo "CHECK FAIL openroad exit $$status, see $(CHECKS_OUT)/$(1)/run.log"; \
		exit 1; \
	fi
endef

.PHONY: checks check-ir-shift check-topmetal2 check-topmetal2-case check-scan-enable check-clock-slew

checks: check-ir-shift check-topmetal2 check-scan-enable

check-ir-shift:
	$(call openroad_check,ir_shift)

# the scan_en tree, each step in a session of its own: its delay within the shift to capture pause at
# the slow corner, and its rise after the capture edge at the fast and slow corners against the chain
# definition's bound (SCAN_EN_RISE=ns gives another)
SCAN_EN_STEPS := window:slow rise:fast rise:slow
CHAIN_FILE ?= $(or $(VIEWS),build/views)/aisne_dmc_chains.txt
SCAN_EN_RISE ?=

check-scan-enable:
	@failed=0; for run in $(SCAN_EN_STEPS); do \
		step=$${run%:*}; corner=$${run#*:}; out=$(CHECKS_OUT)/scan_enable_tree/$${step}_$$corner; mkdir -p $$out; \
		echo "openroad scripts/scan_enable_tree.tcl, $$step at the $$corner corner, on $(LAYOUT)"; \
		LAYOUT=$(LAYOUT) OUT=$$out SCAN_EN_STEP=$$step SCAN_EN_CORNER=$$corner CAPTURE_SDC=constraints/capture.sdc \
		CHAIN_FILE=$(CHAIN_FILE) SCAN_EN_RISE=$(SCAN_EN_RISE) \
		openroad -threads $(CHECKS_THREADS) -exit -no_init scripts/scan_enable_tree.tcl > $$out/run.log 2>&1; \
		status=$$?; grep -v '^\[' $$out/run.log | tail -n +5 | tail -n 20; \
		if [ $$status -ne 0 ] || ! tail -n 1 $$out/run.log | grep -q '^CHECK PASS'; then \
			tail -n 1 $$out/run.log | grep -q '^CHECK FAIL' || echo "CHECK FAIL openroad exit $$status, see $$out/run.log"; \
			failed=1; \
		fi; \
	done; \
	exit $$failed

check-topmetal2:
	@mkdir -p $(CHECKS_OUT)/topmetal2
	$(KLAYOUT_PYTHON) scripts/topmetal2_spacing.py $(LAYOUT)/6_final.gds $(CHECKS_OUT)/topmetal2/violations.tsv

# the generated pair of wide lines 3 um apart must be caught
check-topmetal2-case:
	@mkdir -p $(CHECKS_OUT)/topmetal2
	! $(KLAYOUT_PYTHON) scripts/topmetal2_spacing.py tests/cases/topmetal2_pair.gds $(CHECKS_OUT)/topmetal2/case.tsv

# slew at every pin of the clock network of the final layout, in each mode at each corner, against the
# final constraints' clock-path limit (CLOCK_SLEW_LIMIT=ns gives another). the corners of a mode run
# side by side, each in a session of its own
CLOCK_SLEW_MODES := func shift capture
CLOCK_SLEW_CORNERS := slow typical fast
CLOCK_SLEW_SDC ?= $(LAYOUT)/6_final.sdc
CLOCK_SLEW_LIMIT ?=

check-clock-slew:
	@failed=0; for mode in $(CLOCK_SLEW_MODES); do \
		for corner in $(CLOCK_SLEW_CORNERS); do \
			out=$(CHECKS_OUT)/clock_slew/$${mode}_$$corner; rm -rf $$out; mkdir -p $$out; \
			( LAYOUT=$(LAYOUT) OUT=$$out CLOCK_SLEW_MODE=$$mode CLOCK_SLEW_CORNER=$$corner \
			CLOCK_SLEW_SDC=$(CLOCK_SLEW_SDC) CLOCK_SLEW_CONSTRAINTS=constraints CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
			openroad -threads 1 -exit -no_init scripts/clock_slew.tcl > $$out/run.log 2>&1; echo $$? > $$out/status ) & \
		done; \
		wait; \
		for corner in $(CLOCK_SLEW_CORNERS); do \
			out=$(CHECKS_OUT)/clock_slew/$${mode}_$$corner; \
			echo "openroad scripts/clock_slew.tcl, $$mode at the $$corner corner, on $(LAYOUT)"; \
			grep -v '^\[' $$out/run.log | tail -n +5 | tail -n 25; \
			status=$$(cat $$out/status 2>/dev/null); \
			if [ "$$status" != 0 ] || ! tail -n 1 $$out/run.log | grep -q '^CHECK PASS'; then \
				tail -n 1 $$out/run.log | grep -q '^CHECK FAIL' || echo "CHECK FAIL openroad exit $$status, see $$out/run.log"; \
				failed=1; \
			fi; \
		done; \
	done; \
	exit $$failed
