# equivalence proofs of the mutants that survive the sign-off's mutant check with seed 2 and with the
# default draw, outside CI. each case applies a patch from tests/cases/mutants to a copy of the RTL and
# proves every output of the module or harness equal to the RTL's, for all inputs, across resets of the
# specification's minimum length. a negative case is an observable change nearby, and passes only when
# its proof finds a counterexample
PROOF_BUILD ?= build/proofs
PROOF_TIMEOUT ?= 1800

PROOF_BIST := --top dmc_bist --files dmc_bist.sv --edges 9
# 65 ns holds three apb_pclk edges
PROOF_APB := --top dmc_regs_apb --files dmc_sync.sv dmc_clock_gate.sv dmc_regs_apb.sv \
	--extra tests/checks/sg13g2_slgcp_1.v --edges 3

# the macros of these harnesses are the proof model, so a change at their pins while MEN is low is
# not an output
PROOF_PORT := --top proof_port_write --edges 9 \
	--files dmc_clock_gate.sv dmc_sram_256x32.sv dmc_sram_256x16.sv dmc_port.sv dmc_write_buffer.sv \
	--extra tests/checks/sg13g2_slgcp_1.v proofs/sram_model.sv proofs/port_write.sv
PROOF_PORT_READ := --top proof_port_read --edges 9 \
	--files dmc_clock_gate.sv dmc_sram_256x32.sv dmc_port.sv dmc_read_buffer.sv \
	--extra tests/checks/sg13g2_slgcp_1.v proofs/sram_model.sv proofs/port_read.sv
PROOF_BIST_BUFFERS := --top proof_bist_buffers --edges 9 \
	--files dmc_bist.sv dmc_clock_gate.sv dmc_sram_256x32.sv dmc_sram_256x16.sv dmc_write_buffer.sv \
	dmc_read_buffer.sv --extra tests/checks/sg13g2_slgcp_1.v proofs/sram_model.sv proofs/bist_buffers.sv
PROOF_BIST_START := --top proof_bist_start --edges 9 \
	--files dmc_sync.sv dmc_clock_gate.sv dmc_regs_core.sv dmc_arbiter.sv dmc_sequencer.sv dmc_bist.sv \
	--extra tests/checks/sg13g2_slgcp_1.v proofs/bist_start.sv

PROOF_CASES := apb_commit_ack apb_commit_ack_negative bist_element bist_element_negative \
	bist_quiet_count bist_quiet_count_negative port_take_valid port_take_valid_negative \
	bist_read_enable bist_read_enable_negative bist_start_idle bist_start_idle_negative \
	port_issue_read port_issue_read_negative

# harness of each case by its name without _negative, else dmc_bist alone
PROOF_FOR_apb_commit_ack := $(PROOF_APB)
PROOF_FOR_port_take_valid := $(PROOF_PORT)
PROOF_FOR_port_dropping := $(PROOF_PORT)
PROOF_FOR_port_issue_read := $(PROOF_PORT_READ)
PROOF_FOR_bist_read_enable := $(PROOF_BIST_BUFFERS)
PROOF_FOR_bist_start_idle := $(PROOF_BIST_START)
proof_options = $(or $(PROOF_FOR_$(patsubst %_negative,%,$(1))),$(PROOF_BIST))
proof_expect = $(if $(filter %_negative,$(1)),fail,pass)

# the larger harnesses are too much for pdr alone, so signal correspondence first merges every pair
# of registers that induction over this many steps shows equal, where a clock cycle is two steps and
# a BIST start looks back over four cycles. a negative case runs pdr alone, because a trace of the
# merged design no longer names the merged registers and cannot be read back
PROOF_STEPS_port_take_valid := 4
PROOF_STEPS_port_issue_read := 4
PROOF_STEPS_bist_read_enable := 4
PROOF_STEPS_bist_start_idle := 8
proof_engine = $(if $(PROOF_STEPS_$(1)),--engine "abc scorr -F $(PROOF_STEPS_$(1)); pdr")

# each gated unit against its ungated form of release 1.0, which a patch in tests/cases/gating restores.
# the buffers' macros are the proof model, whose DOUT holds between reads as the macro's does. scan_en
# is held at 0, as in the equivalence check: in shift every flip-flop loads its scan input, which the
# RTL does not show, so the D of neither form is taken
PROOF_GATE_CELL := dmc_clock_gate.sv --hold-low scan_en --extra tests/checks/sg13g2_slgcp_1.v
PROOF_write_select := --top dmc_write_select --files dmc_write_select.sv $(PROOF_GATE_CELL) --edges 9
PROOF_read_fanout := --top dmc_read_fanout --files dmc_read_fanout.sv $(PROOF_GATE_CELL) --edges 9
PROOF_write_buffer := --top dmc_write_buffer --files dmc_write_buffer.sv dmc_sram_256x32.sv dmc_sram_256x16.sv \
	$(PROOF_GATE_CELL) proofs/sram_model.sv --edges 9
PROOF_read_buffer := --top dmc_read_buffer --files dmc_read_buffer.sv dmc_sram_256x32.sv \
	$(PROOF_GATE_CELL) proofs/sram_model.sv --edges 9
GATED_UNITS := write_select read_fanout write_buffer read_buffer
GATING_CASES := $(foreach unit,$(GATED_UNITS),gating_$(unit) gating_$(unit)_negative)

.PHONY: proofs proofs-port $(addprefix proof-,$(PROOF_CASES) $(GATING_CASES) port_dropping_negative)

proofs: $(addprefix proof-,$(PROOF_CASES) $(GATING_CASES))

# the port's first negative case, dropping never reset, was still undecided after 15 minutes, so it
# stays out of proofs
proofs-port: proof-port_take_valid proof-port_dropping_negative

$(addprefix proof-,$(GATING_CASES)): proof-gating_%:
	python3 proofs/run_proof.py --name gating_$* $(PROOF_$(patsubst %_negative,%,$*)) \
		--patch tests/cases/gating/$*.patch --expect $(call proof_expect,$*) --timeout $(PROOF_TIMEOUT) \
		--out $(PROOF_BUILD)/gating_$*

$(addprefix proof-,$(PROOF_CASES) port_dropping_negative): proof-%:
	python3 proofs/run_proof.py --name $* $(call proof_options,$*) $(call proof_engine,$*) \
		--patch tests/cases/mutants/$*.patch --expect $(call proof_expect,$*) --timeout $(PROOF_TIMEOUT) \
		--out $(PROOF_BUILD)/$*
