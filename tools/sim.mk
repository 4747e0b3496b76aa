# testbench runs in Poppy (four-state); files and run names come from bench.mk
SIM_POPPY_FLAGS := +define+FUNCTIONAL -nospecify --top tb_aisne_dmc --threads 1

.PHONY: bench-poppy bench-poppy-negative $(addprefix bench-poppy-,$(SIM_RUNS)) \
	$(addprefix bench-poppy-negative-,$(SIM_NEGATIVE))

$(addprefix bench-poppy-,$(SIM_RUNS)): bench-poppy-%:
	mkdir -p $(SIM_BUILD)/logs
	cd $(SIM_REPO) && poppy sim $(SIM_POPPY_FLAGS) $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) \
		+test=$* +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) >$(SIM_BUILD)/logs/poppy_$*.log 2>&1; \
		tail -1 $(SIM_BUILD)/logs/poppy_$*.log; \
		tail -1 $(SIM_BUILD)/logs/poppy_$*.log | grep -qx "BENCH PASS"

bench-poppy: $(addprefix bench-poppy-,$(SIM_RUNS))

# a patch of tests/cases/ordering on a copy of the RTL, and the ordering run must end in BENCH FAIL
$(addprefix bench-poppy-negative-,$(SIM_NEGATIVE)): bench-poppy-negative-%:
	rm -rf $(SIM_BUILD)/negative/$*
	mkdir -p $(SIM_BUILD)/negative/$* $(SIM_BUILD)/logs
	cp $(SIM_RTL) $(SIM_BUILD)/negative/$*/
	patch -s -p2 -d $(SIM_BUILD)/negative/$* <$(SIM_REPO)/tests/cases/ordering/$*.patch
	cd $(SIM_REPO) && poppy sim $(SIM_POPPY_FLAGS) $(SIM_MODELS) \
		$(addprefix $(SIM_BUILD)/negative/$*/,$(notdir $(SIM_RTL))) $(SIM_BENCH) \
		+test=ordering +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) >$(SIM_BUILD)/logs/poppy_negative_$*.log 2>&1; \
		tail -1 $(SIM_BUILD)/logs/poppy_negative_$*.log; \
		tail -1 $(SIM_BUILD)/logs/poppy_negative_$*.log | grep -q "^BENCH FAIL"

bench-poppy-negative: $(addprefix bench-poppy-negative-,$(SIM_NEGATIVE))
