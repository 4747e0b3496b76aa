rtl-defects-01: safety read timing, tag FIFO room and the status copy in a core reset
======================================================================================

Three defects of release 1.3's RTL (rtl/ of commit 5f06e07, the release patches
applied) were mended in one change, commit 1207ce0, with the bench's new checks
in commit 335b31f. Each check ran in Verilator on the released RTL (for the
status check, with the two new assertions of ``dmc_regs_apb`` added to it) and
on the mended RTL, and the whole bench ran in both simulators on the mended
RTL.

Safety read beats
-----------------

The port learned of each beat that filled the flop buffer over two
registers, counted it, sent a read of it back across the field over two more,
and the flop buffer's registered output crossed back over two more. The
round trip put beat k on ``saf_rdata`` at S+21+k, against S+14+k in the
specification's table (section Safety processor). The released RTL in
``+test=safety``::

  safety read pair: atom 0 beat 0 on saf_rdata in cycle S + 21 of its READ, the specification's table gives S + 14
  handshake of beat 15 at S + 37 and next READ at S + 35, which must follow it by 5 cycles

The next READ started at S+35, before the handshake of beat 15, because the
atom was released when beat 15 left the flop buffer. No data was lost, since
the beats were out of the buffer by then.

The flop buffer now sends each beat in its fill cycle into a free slot of the
port's output stage, seven beats deep, and each handshake returns a slot over
two registers. The atom is released at the handshake of beat 15. Beats 0 to
6 always find a slot, so the flop buffer keeps beats 7 to 15 alone, and the
arbiter moves to scan group 2 to keep the groups within 10%.

Tag FIFO room
-------------

At a PHY read return latency of 48 cycles the fifth READ's tag was pushed
before the first READ's beat 15 reached the fanout. The released RTL in the
new part of ``+test=chains``::

  dmc_read_fanout.sv:147: Assertion failed in tb_aisne_dmc.dut.u_read_fanout.a_tag_room

The four-state simulator, which does not stop at the assertion, showed the
result: ``adas client: read of 30800 beat 11: got 0f02..., memory held
90b3...``. The arbiter now makes no READ eligible while four READs are
outstanding.

Status copy
-----------

The core reloaded ``status_set`` at its first edge in reset, inside the APB
side's capture window. ``+test=core_reset`` now sweeps 260 core resets of
the minimum length 1 ns apart over a status transfer, after seven with full
snapshots. On the released RTL with the assertions added, 89 resets fire
them (48 ``a_status_set_held``, 41 ``a_status_set_kept``), the first::

  [6874000] %Error: dmc_regs_apb.sv:289: Assertion failed in tb_aisne_dmc.dut.u_regs.u_apb.a_status_set_kept: 'assert' failed.

The status gate's enable now takes the core reset as a term. The bench's
STATUS, ERROR and BIST_FAIL reads across each reset pass on both RTLs, since a
two-state simulation cannot show the torn capture, so the assertions are the
cover.

Before and after
----------------

=============================================  ================  ================
figure                                         released RTL      mended RTL
=============================================  ================  ================
beat 0 of a safety READ at S on ``saf_rdata``  S+21              S+14
beat 15's handshake, next READ on idle bus     S+37, S+35        S+30, S+35
safety read turnaround, loaded (``chains``)    78 cycles         54 cycles
reads delivered at PHY read latency 48         assertion fails   20 CPU, 7 ADAS
status resets firing the assertions            89 of 268         0
workload: data bus busy, idle read latency     79.4%, 5 cycles   79.4%, 5 cycles
reference model's patterns, mismatches         48, 0             48, 0
synthesis cells, registers                     17,743, 8,881     16,990, 8,420
=============================================  ================  ================

At the interface's PHY the workload, latency and model runs give the same
figures as before. In the sign-off's bench run of the mended RTL, 19, 20, 20
and 20 of the 26 READs after the first start 16 cycles after the one before
at return latencies of 48, 43, 64 and 100 cycles, the others later, since a
fifth READ waits for a tag. The synthesis figures are the sign-off's size
check, the mended one on the layout of commit be50bd6.

Not checked: a PHY latency between 5 and 42 cycles other than those above,
and the bench's ``+test=ordering`` at seeds other than 1, which fails at
seeds 6 and 8 on both RTLs on its own scoreboard's assignment of a shared
address (a weakness of the bench, listed in the README). The mutant draw of
the sign-off's default seed catches 29 of 30; the survivor is in the macro
clients' read path, which the change moved unchanged.
