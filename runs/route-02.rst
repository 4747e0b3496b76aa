route-02: register bus tree in test, scan port buffers
======================================================

Sign-off's slack, electrical and clock checks on route-01 failed in the test
modes. In shift and capture the register bus registers run on scan_clk0 with
group 0, but their own tree below its mux is 0.64 ns shallower, so 94 paths
from them into group 0 missed hold and the scan_clk0 ports' registers spread
past the limit::

  fail hold/shift/slow_1p08V_125C: -0.31062 ns, u_regs.u_apb.status_ack$_DFF_PN0_/Q to u_regs.u_core.u_status_ack_sync.sync_meta$_DFF_PN0_/D; 94 of 14267 endpoints miss
  fail port_skew/shift/slow_1p08V_125C/scan_clk0: 0.6408 ns (at most 0.6), u_regs.u_apb.g_client[4].rate_value[5]$_DFF_PN0_/CLK at 1.333, mean 1.973
  fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[11], scan_in[15], scan_in[1], scan_in[2], scan_in[3]
  fail setup/func/slow_1p08V_125C: -0.11023 ns, u_rbuf_adas.bist_expect_pipe[2]$_DFF_P_/Q to u_rbuf_adas.bist_fail[0]$_DFF_PN0_/D

After the tree, ``flow/post_cts.tcl`` now measures the two trees below their
muxes and puts delay cells on the scan clock input of the register bus mux
(one sg13g2_dlygate4sd3_1 for 0.566 ns), so the functional clock is not
touched. Timing repair had removed five of the scan_in buffers, which the
stitching now marks dont_touch once they are wired. The flow was rerun from
the placement repair.

==================================  ===============  ========================
figure                              route-01         route-02
==================================  ===============  ========================
sign-off setup, func slow           -0.110           met
sign-off hold, shift and capture    -0.311 (94)      -0.012 (5, capture fast)
sign-off port skew, scan_clk0       0.641 ns         not over
scan_in ports without a buffer      5                0
capacitance over the limit          0                1 (605 fF of 600)
flow setup WNS slow / fast (extr.)  +0.259 / +2.51   +0.221 / +2.37
flow hold WNS slow / fast (extr.)   +0.036 / +0.052  +0.090 / -0.000
overflow at global route, tracks    1,455            1,247
detailed route violations           0                0
instances (no fill, no macros)      33,532           33,220
cell area                           798,753 um2      802,300 um2
==================================  ===============  ========================

Register clock arrivals (slow, extracted, functional mode): g0 2.16 to 2.35
ns, g1 2.03 to 2.22, g2 2.06 to 2.26, g3 2.12 to 2.24, the macros 1.97 to
2.15, the register bus tree 1.36 to 1.42.

Still open: five capture-mode hold misses at the fast corner from the read
fanout (group 3) into the safety read buffer (group 2), by 12 ps at most,
because the group trees are balanced in functional mode only; one repair
inverter (rebuffer12538) 5 fF over its capacitance limit. Sign-off's clock
checks pass on this layout (36 of 36), the port skew of scan_clk0 included.
Not run: the
kit's DRC and LVS, routing, antenna and IR checks of sign-off, the scan shift
simulation.
