mutants-03: the survivors of the seed 2 draw
============================================

The sign-off's mutant draw with ``--seed 2`` catches 29 of 30 mutants in the
"all" draw and 15 of 20 in the control draw, and the default draw 29 of 30 and
20 of 20. Both pass their bars. None of the seven survivors changes an output
of the controller, so no testbench check can catch one and none was added.
Each is now proved equal to the RTL at every output of its module, or of a
harness that holds the modules it reaches, by a case of ``make proofs`` with a
negative case that must fail. Three of the proofs are new, and the port's,
undecided before, now decides. The RTL and the testbench are unchanged.

Survivors
---------

Survivors 15 to 106 are those of ``--seed 2``, and 30 is the default draw's.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - why no run saw it
   * - 15
     - ``dmc_sync.sv:13``, ``u_regs.u_apb.u_commit_ack_sync.sync_out`` never
       reset
     - While the APB reset is low ``sync_meta`` is held at 0, so ``sync_out``
       loads 0 at the first ``apb_pclk`` edge, and a reset of 65 ns holds
       three edges. Before that edge the stale value reaches only logic that
       the same reset holds.
   * - 91 (control)
     - ``dmc_port.sv:186``, ``u_port_adas.g_write.take_valid`` never reset
     - After a beat taken at the last edge before a reset, ``take_valid``
       stays 1 until the first edge in reset, where it loads 0 because
       ``wdata_ready`` is held at 0. That edge opens the write buffer's intake
       gate, so the port A address and data registers load while ``a_write``
       is held at 0. The macros' A_ADDR and A_DIN then differ with A_MEN at 0
       until the next taken beat loads them. ``port_idle`` is held at 0 by the
       same reset.
   * - 92 (control)
     - ``dmc_bist.sv:115``, the SETUP label in the logic of ``element`` reads
       IDLE
     - ``element`` is cleared in every IDLE cycle instead of in SETUP. SETUP
       always follows IDLE and ``element`` is read only in RUN, so it is 0
       when RUN begins either way.
   * - 93 (control)
     - ``dmc_bist.sv:74``, bit 1 of ``quiet_count + 3'd1`` inverted
     - The count runs 0, 3, 6, 5, 4 and reaches ``QUIET_CYCLES`` after four
       quiet cycles, as the RTL's does, and holds there.
   * - 97 (control)
     - ``dmc_bist.sv:79``, ``seq_idle`` stuck at 1 in ``quiet``
     - The start cycle's own ``seq_idle`` is not checked. After four cycles
       counted quiet, ``seq_idle``, which is registered, can fall in the start
       cycle only from a grant or an INIT start in the cycle before. A grant
       there needs ``head_valid`` two cycles earlier still, and ``head_valid``
       needs ENABLE in the cycle before that, the first of the four quiet
       cycles. INIT starts on ``cmd_init`` from a commit applied three cycles
       before the start cycle, and ``cmd_bist`` would need a second commit
       applied two cycles after it. A commit's acknowledge must fall before
       another applies, and the fall clears the hold count, which must then
       reach 3 again.
   * - 106 (control)
     - ``dmc_bist.sv:123``, the case match for RUN stuck at 1 in the logic of
       ``bist_ren``
     - ``bist_ren`` takes ``~write_phase`` in every state. ``write_phase`` is
       0 outside RUN, so ``bist_ren`` is 1 in IDLE, SETUP, the first RUN
       cycle, DRAIN after its first cycle, and LEAVE, where the RTL holds 0.
       ``bist_men`` is 0 in each of these cycles, so no macro reads. Each
       buffer's capture registers then load at every edge instead of only
       after a read, and DOUT holds between reads, so the captured words and
       ``bist_fail`` do not change. The patch drives DRAIN with it too. With
       DRAIN left at 0 the change is smaller, and that form also proves
       (24 s, run by hand).
   * - 30 (default)
     - ``dmc_port.sv:450``, ``u_port_adas.g_read.g_direct.issue_read`` never
       reset
     - ``issue_read`` loads 0 at the first edge in reset, since ``avail`` is
       held at 0. Before that edge it reaches ``deliver_read``, which the read
       buffer registers into ``b_read``, held at 0 by the same reset, and
       ``issue_beat``, which is used only with ``issue_now`` at 0.

The sign-off's own proof compares a single module over eight cycles. It stopped
at that limit for 15, 30, 92, 93 and 97, and found a difference at a module
output for 91 (``intake_valid``) and 106 (``bist_ren``), so the survivors stay
in its counts.

Proofs
------

Every case proves the changed copy equal to the RTL at every output, for all
inputs, from a start of zeros and across resets of at least nine clock edges.
The harnesses in proofs/ wire the modules as the top does. The macros of the
buffers are the proof model (proofs/sram_model.sv), with DOUT held between
reads, and the ports of the BIST start harness are each reduced to their
``head_valid`` register, which loads ``cfg_enable & ~bist_active`` and a free
term. The three earlier cases were run again unchanged.

.. list-table::
   :header-rows: 1
   :widths: 18 36 10 26 10

   * - case (mutant)
     - harness
     - result
     - negative case
     - result
   * - ``apb_commit_ack`` (15)
     - ``dmc_regs_apb``
     - PASS, 3 s
     - both flip-flops of the synchronizer never reset
     - FAIL, 2 s
   * - ``bist_element`` (92)
     - ``dmc_bist``
     - PASS, 8 s
     - SETUP sets ``element`` to 1
     - FAIL, 2 s
   * - ``bist_quiet_count`` (93)
     - ``dmc_bist``
     - PASS, 7 s
     - bit 0 of ``quiet_count + 3'd1`` inverted
     - FAIL, 2 s
   * - ``port_take_valid`` (91)
     - ``proof_port_write``: the port with its write buffer
     - PASS, 13 s
     - ``take_valid`` resets to 1
     - FAIL, 11 s
   * - ``bist_read_enable`` (106)
     - ``proof_bist_buffers``: the BIST controller with a write buffer and a
       read buffer on its broadcast, ``bist_ren`` internal
     - PASS, 31 s
     - ``bist_ren`` 1 in every March cycle
     - FAIL, 98 s
   * - ``bist_start_idle`` (97)
     - ``proof_bist_start``: the BIST controller, the register bank's core
       side, the sequencer and the arbiter
     - PASS, 28 s
     - the start cycle's ``cfg_enable`` not checked
     - FAIL, 33 s
   * - ``port_issue_read`` (30)
     - ``proof_port_read``: the port with its read buffer
     - PASS, 9 s
     - ``issue_read`` resets to 1
     - FAIL, 15 s

pdr alone had not decided the new harnesses when it was stopped after 5 to
10 minutes, nor had pdr after correspondence over one step for the BIST
harnesses and the read path, stopped after 10 to 19 minutes. The cases now run
signal correspondence by induction over two clock cycles first (four for the
BIST start, whose quiet count looks back four cycles), which merges every
register pair of the two copies that stays equal, and then pdr. The negative
cases run pdr alone, because a trace of the merged design cannot be read
back.

The port's proof was left undecided earlier, with the macros' pins as outputs
of the miter and the write buffer's ``test_mode`` unconnected in the harness,
so free in each copy. With ``test_mode`` shared it fails at those pins, at the
idle pins that the table gives for mutant 91::

  port_take_valid: FAIL in 35 s, expected PASS: WRONG
  Output 0 of miter "model/design_aiger" was asserted in frame 27.

In its trace the mask macro's A_DIN reads 0x0000 in the RTL and 0x00ff in the
mutant at the last step, with A_MEN at 0 in both and the reset low.

Two changes to the proof script and harness were needed. The harness now
takes ``test_mode`` as an input of its own. The script maps memories before
undriven bits become free inputs: the sequencer's ``echo_bank[1:3]`` has an
undriven read leg for index 0, which had no name in a trace, so every
counterexample of a harness that holds the sequencer ended in ERROR instead of
FAIL. The gating proofs keep their results with this change, the read fanout's
in 513 s and 549 s in two runs, against 379 s in run gating-01.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - before
     - after
   * - mutants, ``--seed 2``
     - 29 of 30, control 15 of 20
     - 29 of 30, control 15 of 20
   * - mutants, default draw
     - 29 of 30, control 20 of 20
     - 29 of 30, control 20 of 20
   * - survivors with a proof
     - 3 of 7
     - 7 of 7
   * - ``make proofs``
     - 14 cases, the port's proof outside and undecided
     - 22 cases, each as expected, 9 min 26 s at four jobs
   * - bench, seed 1
     - not run
     - 12 of 12 runs pass, 15.9 s for all twelve
   * - line coverage
     - not run
     - 99.770% (869 of 871)
   * - branch coverage
     - not run
     - 99.062% (317 of 320)

The figures before are from runs with ``--only mutants`` on the same RTL and
testbench. The figures after are from ``--only design,bench,coverage,mutants``
with ``--seed 2`` and with the default draw, which agree on bench and coverage.
Both give DFI busy 79.4% and a read latency of 5 cycles.

Not run
-------

The negative case ``port_dropping_negative`` (``dropping`` never reset) stays
in ``make proofs-port``: pdr did not decide it within 15 minutes, and its
counterexample needs a whole atom of 16 beats before the reset. Gate-level
simulation was not run. The proofs take one clock for every module of a
harness, as functional mode and capture give them, and hold for the proof
model of the macros, which stores only the last word written. The argument
that a macro ignores its address, data and REN while MEN is low rests on the
kit model, as the sign-off's own rule for idle pins does.
