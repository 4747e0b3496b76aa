# equivalence proofs of the mutants that survive the sign-off's mutant check with seed 2, outside CI.
# each case applies a patch from tests/cases/mutants to a copy of the RTL and proves every output of
# the module equal to the RTL's, for all inputs, across resets of the specification's minimum length.
# a negative case is an observable change nearby, and passes only when its proof finds a counterexample
PROOF_BUILD ?= build/proofs
PROOF_TIMEOUT ?= 1800

PROOF_BIST := --top dmc_bist --files dmc_bist.sv --edges 9
# 65 ns holds three apb_pclk edges
PROOF_APB := --top dmc_regs_apb --files dmc_sync.sv dmc_clock_gate.sv dmc_regs_apb.sv \
	--extra tests/checks/sg13g2_slgcp_1.v --edges 3
PROOF_PORT := --top proof_port_write --macros --edges 9 \
	--files dmc_clock_gate.sv dmc_sram_256x32.sv dmc_sram_256x16.sv dmc_port.sv dmc_write_buffer.sv \
	--extra tests/checks/sg13g2_slgcp_1.v proofs/port_write.sv

PROOF_CASES := apb_commit_ack apb_commit_ack_negative bist_element bist_element_negative \
	bist_quiet_count bist_quiet_count_negative

proof_options = $(if $(filter apb_%,$(1)),$(PROOF_APB),$(if $(filter port_%,$(1)),$(PROOF_PORT),$(PROOF_BIST)))
proof_expect = $(if $(filter %_negative,$(1)),fail,pass)

.PHONY: proofs proofs-port $(addprefix proof-,$(PROOF_CASES) port_take_valid port_dropping_negative)

proofs: $(addprefix proof-,$(PROOF_CASES))

# the port's proof was still undecided after 15 minutes and its negative case after 10, so both stay out of proofs
proofs-port: proof-port_take_valid proof-port_dropping_negative

$(addprefix proof-,$(PROOF_CASES) port_take_valid port_dropping_negative): proof-%:
	python3 proofs/run_proof.py --name $* $(call proof_options,$*) --patch tests/cases/mutants/$*.patch \
		--expect $(call proof_expect,$*) --timeout $(PROOF_TIMEOUT) --out $(PROOF_BUILD)/$*
