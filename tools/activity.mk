# the bench's workload on a netlist in Poppy, four-state with the kit's cell models. --activity
# writes each net's time at 0, 1 and x and its toggles, over the whole run, for the block and every
# macro pin; scripts/workload_activity.py turns that into the pins' activity
ACTIVITY_NETLIST ?= $(ECO_RESULTS)/6_final.v
ACTIVITY_BUILD ?= build/activity
ACTIVITY_TIMEOUT ?= 1200
ACTIVITY_POPPY := poppy sim -nospecify +define+FUNCTIONAL --top tb_aisne_dmc --threads 4

.PHONY: workload-activity

workload-activity:
	mkdir -p $(ACTIVITY_BUILD)
	rm -f $(ACTIVITY_BUILD)/nets.saif
	cd $(SIM_REPO) && timeout $(ACTIVITY_TIMEOUT) $(ACTIVITY_POPPY) $(SIM_MODELS) $(abspath $(ACTIVITY_NETLIST)) $(SIM_BENCH) \
		+test=workload +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) \
		--activity $(abspath $(ACTIVITY_BUILD))/nets.saif --activity-scope tb_aisne_dmc.dut \
		>$(abspath $(ACTIVITY_BUILD))/run.log 2>&1 \
		|| { tail -5 $(abspath $(ACTIVITY_BUILD))/run.log; echo "the workload run failed"; exit 1; }
	tail -1 $(ACTIVITY_BUILD)/run.log
