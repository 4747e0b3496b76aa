# layout checks that the sign-off does not make, on the live layout unless LAYOUT names another folder
LAYOUT ?= build/flow/results/ihp-sg13g2/aisne_dmc/base
CHECKS_OUT ?= build/checks
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: checks check-topmetal2 check-topmetal2-case

checks: check-topmetal2

check-topmetal2:
	@mkdir -p $(CHECKS_OUT)/topmetal2
	$(KLAYOUT_PYTHON) scripts/topmetal2_spacing.py $(LAYOUT)/6_final.gds $(CHECKS_OUT)/topmetal2/violations.tsv

# the generated pair of wide lines 3 um apart must be caught
check-topmetal2-case:
	@mkdir -p $(CHECKS_OUT)/topmetal2
	! $(KLAYOUT_PYTHON) scripts/topmetal2_spacing.py tests/cases/topmetal2_pair.gds $(CHECKS_OUT)/topmetal2/case.tsv
