# four-state reset check in Poppy, on the netlist from all-x and on the RTL
CHECK_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECK_DIR ?= $(CHECK_REPO)/build/checks
CHECK_TIMEOUT ?= 600
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_MODELS := $(addprefix $(CHECK_REPO)/tb/models/,tb_sram_2p.sv RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
	RM_IHPSG13_2P_256x16_c2_bm_bist.sv) $(CHECK_KIT)/sg13g2_udp.v $(CHECK_KIT)/sg13g2_stdcell.v
CHECK_POPPY := poppy sim -nospecify --top reset_x_tb --threads 4

.PHONY: reset-x reset-x-rtl

# the last line of the log is the verdict; a time-out, a crash or a missing file adds a failing one
define reset_x
	@mkdir -p $(CHECK_DIR)
	@log=$(CHECK_DIR)/reset_x_$(1).log; echo "design: $(3)" >$$log; status=0; \
	timeout $(CHECK_TIMEOUT) $(CHECK_POPPY) $(CHECK_MODELS) $(2) $(CHECK_REPO)/tests/checks/reset_x_tb.sv >>$$log 2>&1 \
		|| status=$$?; \
	if [ $$status = 124 ]; then echo "CHECK FAIL: the simulator timed out after $(CHECK_TIMEOUT) s" >>$$log; \
	elif ! tail -1 $$log | grep -q '^CHECK \(PASS\|FAIL\)'; then \
		echo "CHECK FAIL: the simulator stopped with status $$status and no verdict" >>$$log; \
	elif [ $$status != 0 ]; then echo "CHECK FAIL: the simulator exited with status $$status" >>$$log; fi; \
	tail -1 $$log; tail -1 $$log | grep -qx 'CHECK PASS'
endef

reset-x:
	$(call reset_x,netlist,$(CHECK_NETLIST),$(CHECK_NETLIST))

# the RTL of the layout checked
CHECK_RTL ?= $(CHECK_REPO)/rtl

reset-x-rtl:
	$(call reset_x,rtl,$(sort $(wildcard $(CHECK_RTL)/*.sv)),$(CHECK_RTL)/*.sv)
