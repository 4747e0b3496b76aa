# testbench runs in Poppy (four-state); files and run names come from bench.mk
SIM_POPPY_FLAGS := +define+FUNCTIONAL -nospecify --top tb_aisne_dmc --threads 1

.PHONY: bench-poppy $(addprefix bench-poppy-,$(SIM_RUNS))

$(addprefix bench-poppy-,$(SIM_RUNS)): bench-poppy-%:
	mkdir -p $(SIM_BUILD)/logs
	cd $(SIM_REPO) && poppy sim $(SIM_POPPY_FLAGS) $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) \
		+test=$* +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) >$(SIM_BUILD)/logs/poppy_$*.log 2>&1; \
		tail -1 $(SIM_BUILD)/logs/poppy_$*.log; \
		tail -1 $(SIM_BUILD)/logs/poppy_$*.log | grep -qx "BENCH PASS"

bench-poppy: $(addprefix bench-poppy-,$(SIM_RUNS))
