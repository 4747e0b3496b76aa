gating-01: datapath registers behind clock gates
================================================

Cause
-----

Sign-off's power at full traffic was 33.95 mW on release 1.0, with 19.70 mW
in the sequential class and 11.07 mW in the clock class. Its per-instance
table (the power check's ``instances.tsv``, slow corner, activity of the
workload run on the final netlist) showed about 4,400 flip-flops clocked in
every cycle at 3.6 to 5 uW each, against under 0.5 uW for the 4,400 behind
gates. Most of them are datapath registers of the write select, the read
fanout and the six macro buffers that hold a beat in 4 to 38% of the cycles,
by the activity of their valid bits in the same run::

  u_write_select.steer[4][1]   duty 0.173   (camera mouth, the busiest band)
  u_read_fanout.beat_valid     duty 0.382
  u_rbuf_cpu.b_read            duty 0.038
  u_wbuf_cam.bist_ren_pin      duty 0       (A_DOUT changes only in BIST)

Change
------

The RTL loads these banks only when their value is used, behind 29 new
``dmc_clock_gate`` instances (specification, section Datapath gating, with
each enable and the reason the value is unused while it is 0). The write
select gates its four band mouths, its select register and its
``dfi_wrdata`` registers, the read fanout its input register and its four
band mouths, and each buffer its port A input registers and its two sets of
DOUT capture registers. Eleven flip-flops were added for the enables. The
mouth gates are placed in their mouth regions with their registers
(flow/regions.tcl). Every gate is in the group of its unit, 12 in group 0 and
17 in group 3.

The flow was run from synthesis to the ECO with ``make ci-place``,
``make layout`` and ``make eco`` at 4 threads, on the commits of this run.

Results
-------

Power at full traffic, ``signoff run ... --only power`` on the ECO layout
(``power_mw`` 23.217, PASS, 100% of 117,413 pins annotated). The workload ran
on the final netlist to BENCH PASS with the same 23,307 cycles as release
1.0. Flip-flops and gates of each unit, from the two per-instance tables:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - part
     - release 1.0, mW
     - gating-01, mW
   * - ``u_write_select``
     - 2.287
     - 0.948
   * - ``u_read_fanout``
     - 1.758
     - 0.666
   * - ``u_wbuf_cpu``, ``u_wbuf_adas``, ``u_wbuf_cam``
     - 1.255, 1.290, 1.405
     - 0.317, 0.363, 0.563
   * - ``u_rbuf_cpu``, ``u_rbuf_adas``, ``u_rbuf_disp``
     - 1.033, 1.042, 1.102
     - 0.279, 0.299, 0.438
   * - all flip-flops and gates
     - 19.85
     - 12.53
   * - clock tree buffers
     - 10.89
     - 7.83
   * - class clock
     - 11.07
     - 8.07
   * - class sequential
     - 19.70
     - 12.32
   * - class combinational
     - 1.64
     - 1.28
   * - class macro
     - 1.54
     - 1.55
   * - ``power_mw``
     - 33.95
     - 23.22

The saving of 10.73 mW is larger than the 8.5 mW expected from the
flip-flops alone, because the leaf buffers below each gate stop with it.

Layout and timing of the ECO layout, from the flow's reports (the flow times
as sign-off does):

.. list-table::
   :header-rows: 1
   :widths: 44 20 20

   * - figure
     - release 1.0
     - gating-01
   * - setup, func, slow corner
     - +0.321 ns
     - +0.483 ns
   * - hold, worst of every mode and corner
     - +0.015 ns (shift, capture, fast)
     - +0.011 ns (capture, slow)
   * - recovery, func, slow corner
     - +0.37 ns
     - +0.86 ns
   * - hold delay cells of the ECO
     - 14
     - 4
   * - global route overflow
     - 2 tracks
     - 1 track
   * - detailed route and ECO route violations
     - 0
     - 0
   * - standard-cell area, instances
     - 801,518 um2, 33,382
     - 793,444 um2, 32,453
   * - clock buffers, clock gates, flip-flops
     - 1,793, 105, 8,878
     - 1,982, 134, 8,889

The sign-off's slack and electrical checks on the same layout
(``--only slack,electrical``, 15 min 42 s) pass 57 and 28 items, with setup
in func at the slow corner +0.482 ns (release 1.0: +0.319 ns) and hold at
worst +0.009 ns (release 1.0: +0.014 ns)::

  setup/func/slow_1p08V_125C    0.48213 ns, disp_rdata_ready to u_port_disp.g_read.avail[8]$_DFF_PN0_/D
  hold/capture/slow_1p08V_125C  0.009314 ns, u_flop_buffer.wbuf_data[2]$_DFF_P_/Q to u_write_select.mouth_saf[2]$_DFF_P_/D

The worst hold end is a safety mouth register behind its new gate, fed from
group 2 in capture, where the four scan clocks are aligned. The ECO pads every
end to 10 ps in its own timing, which read +0.011 ns there, so the 5 ps lost
against release 1.0 is the ECO's margin, not a miss. The shift load (own check
``check-ir-shift``) fell to 39.26 mW from 40.13 mW, with groups 0 to 3 at
24.2%, 19.3%, 14.9% and 24.5%, and its static drop is 1.075% against the
1.6% limit. The floorplan check counts 2,165, 2,137, 2,327 and 2,252 scan
flip-flops (36, 36, 32 and 30 gates), 8.9% apart. ``scan-shift``,
``reset-x``, ``reset-x-rtl``, ``final-floorplan`` and ``check-scan-enable``
(9,015 pins reached, rise needs 0.920 ns at the fast corner and 2.106 ns at
the slow one) pass on this layout. The sign-off's gatesim passes 24 of 24
runs on the synthesized and the final netlist.

Function: ``make function`` passes lock (not applicable here), design, bench
(20 of 20), coverage (99.8% of lines, 99.0% of branches) and mutants (30 of
30 and 20 of 20 caught). ``make ci-place`` passes, with the placed netlist
equivalent to the RTL. With ``--seed 2`` six mutants survive and both bars
pass. Five are those of release 1.0. The sixth, number 105, holds the BIST
read enable at its RUN value in every state, and the README gives the
argument that covers it. ``make proofs`` shows each gated unit equal at
every output to its ungated form, for all inputs and across resets (write
select 3 s, read fanout 379 s, write buffer 77 s, read buffer 158 s, 11 min
for the whole target), and each negative case fails.

Not checked
-----------

The sign-off's other layout checks (DRC, LVS, antennas, IR of full traffic,
parasitics, corners and the rest) were not run on this layout, and the
hand-off views were not rebuilt. ``check-topmetal2`` passes (no TopMetal2
shape). The power, slack, electrical and gatesim figures are those checks
alone, on the ECO layout of this run, not a whole sign-off run. The hold
margin of the ECO (10 ps) was left as it is.
