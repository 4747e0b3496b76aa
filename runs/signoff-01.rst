signoff-01: first whole sign-off, on the route-01 layout
========================================================

``signoff run signoff/aisne_dmc.toml -j 4 -D layout=build/snap1`` on a frozen
copy of the route-01 layout (RTL of commit db9e8e2). The run was stopped after
64 minutes, once every group but DRC had reported, because the kit deck's
extra rules had run for over 90 minutes without ending and the next layout
was ready.

Passed: lock, design, size, equiv, grid, placement, antenna, crossings, lvs,
rtl, macros, routing, parasitics, corners, bench, constrained, exceptions,
sdc, coverage, gatesim and mutants. Failed or in error::

  fail latch: 8 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...
  fail constant_output: 8 constant outputs not listed ...: dfi_address_p1[0], ...
  fail unread_input: 12 unread inputs not listed ...: apb_pwdata[20], ...
  error run: power.workload is plusargs, or one of the bench's runs: test=workload,seed=1, ...
  fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[11], ...
  fail setup/func/slow_1p08V_125C: -0.11023 ns, u_rbuf_adas.bist_expect_pipe[2] to u_rbuf_adas.bist_fail[0]
  fail hold/shift/slow_1p08V_125C: -0.31062 ns, u_regs.u_apb.status_ack to u_regs.u_core.u_status_ack_sync.sync_meta; 94 endpoints
  fail output_hold/capture/slow_1p08V_125C: -0.11368 ns, u_regs.u_apb.apb_prdata[31] to apb_prdata[31]
  fail port_skew/shift/slow_1p08V_125C/scan_clk0: 0.6408 ns (at most 0.6), u_regs.u_apb... at 1.333, mean 1.973

Causes and fixes:

- The structure items are real features: the lockup latches, the p1 command
  fields that only RDA uses, and the APB write bits above bit 19. Each is now
  listed under ``[[allow]]`` with its reason.
- The power workload must be named as the bench names the run
  (``test=workload,seed=1``).
- In shift and capture the APB registers are on ``scan_clk0`` with group 0, but
  their tree was 0.57 ns shorter, which gave the hold misses into group 0, the
  output hold misses on ``apb_prdata`` and the port skew. route-02 adds one
  delay cell on the APB clock mux's scan input only, and keeps the ``scan_in``
  port buffers through timing repair.
- The one setup miss in a BIST compare at the slow corner did not recur on
  route-02.
- route-02 then left 5 capture-mode hold misses of up to 12 ps at the fast
  corner and one driver 5 fF over its capacitance limit, which eco-01 fixed.

Not judged: DRC (stopped), power and IR (workload name).
