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

.PHONY: checks check-ir-shift check-topmetal2 check-topmetal2-case check-scan-enable

checks: check-ir-shift check-topmetal2 check-scan-enable

check-ir-shift:
	$(call openroad_check,ir_shift)

check-scan-enable:
	$(call openroad_check,scan_enable_tree)

check-topmetal2:
	@mkdir -p $(CHECKS_OUT)/topmetal2
	$(KLAYOUT_PYTHON) scripts/topmetal2_spacing.py $(LAYOUT)/6_final.gds $(CHECKS_OUT)/topmetal2/violations.tsv

# the generated pair of wide lines 3 um apart must be caught
check-topmetal2-case:
	@mkdir -p $(CHECKS_OUT)/topmetal2
	! $(KLAYOUT_PYTHON) scripts/topmetal2_spacing.py tests/cases/topmetal2_pair.gds $(CHECKS_OUT)/topmetal2/case.tsv
