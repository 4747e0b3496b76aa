# aisne_dmc: bench, model, layout and sign-off from a clean checkout
SHELL := /bin/bash
CONFIG := signoff/aisne_dmc.toml
SIGNOFF_OUT := build/signoff

include bench.mk
include tools/sim.mk
include tools/flow.mk
include scripts/checks.mk

# checks on the routed netlist; a frozen copy can be named instead of the flow's results
CHECK_NETLIST ?= $(RESULTS)/6_final.v
CHAIN_FILE ?= build/views/aisne_dmc_chains.txt
CHECK_DIR ?= build/checks
include tools/checks.mk

.PHONY: test ci model function early signoff scan-shift

# the README's test command
test: ci

ci:
	@python3 scripts/ci_steps.py \
		"model" "$(MAKE) --no-print-directory model" \
		"function" "$(MAKE) --no-print-directory function" \
		"placement" "$(MAKE) --no-print-directory ci-place" \
		"early" "$(MAKE) --no-print-directory early"

model:
	python3 -m unittest discover -s model -p 'test_*.py'

# lock, design, bench, coverage and mutants on the RTL
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

early:
	signoff run $(CONFIG) --early $(RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early

signoff:
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/aisne_dmc

scan-shift:
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHAIN_FILE) \
		--build $(CHECK_DIR)/scan_shift --log $(CHECK_DIR)/scan_shift.log
