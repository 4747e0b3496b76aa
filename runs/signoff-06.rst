signoff-06: every sign-off check but DRC on the closing layout
==============================================================

The sign-off command ran on the layout of run route-07, built by
``make layout`` and ``make eco`` in the checkout of commit f577a88, with
every check but DRC (``--only`` with all other checks) and ``--record``. The
record in runs/signoff.csv holds its figures. DRC was left out because the
kit deck's extra rules take about four hours on this die. This run is not a
sign-off, and ``make signoff`` of the closing commit has not been run.

Verdict
-------

Every check that ran passed::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  gatesim      24 of 24 items passed, 252 s
  PASS  mutants      2 of 2 items passed, 254 s
  PASS  ir           2 of 2 items passed, 405 s
  PASS  routing      6 of 6 items passed, 433 s
  PASS  lvs          11 of 11 items passed, 452 s
  PASS  slack        57 of 57 items passed, 708 s
  PASS  clocks       36 of 36 items passed, 850 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       44 figures were written to runs/signoff.csv, not compared
  SIGNOFF PARTIAL aisne_dmc (not signed off): 28 passed; not applicable: frozen, rebuilt, levels, faults, record; not run: drc

The limiting paths::

  setup/func/slow_1p08V_125C: 0.31934 ns (at least 0), adas_rdata_ready to u_port_adas.g_read.avail[8]$_DFF_PN0_/D
  hold/shift/fast_1p32V_m40C: 0.01396 ns (at least 0), u_regs.u_apb.g_client[3].rate_value[2]$_DFF_PN0_/Q to u_regs.u_core.stage_set[29]$_DFF_P_/D
  drop/VDD: 0.83852 % (at most 1.6), 9.06 mV at u_port_cpu.g_write.take_beat[3]$_DFF_P_ (295.252, 1473.71)

Setup is now limited by a client input, an ADAS read-data ready to its
port's delivery counter, and no longer by a BIST compare or an SRAM read.
The flow's timing of the same layout after the ECO read +0.321 ns, 2 ps from
sign-off's.

The project's own checks ran on the same layout, with the chain definition
written by ``make hand-off-views``:

================================  ====================================================================
check                             result
================================  ====================================================================
``scan-shift``                    pass, 16 chains
``reset-x``, ``reset-x-rtl``      pass
``check-ir-shift``                pass, 11.06 mV (1.024%) at 40.13 mW; groups 0 to 3 take 24.0%,
                                  18.9%, 14.5% and 25.9% of the shift power, 16.6% in no group
``check-scan-enable``             pass, latest ``scan_en`` pin at 5.076 ns of 10.5 ns, no macro control
                                  pin reached; the rise 4 ns after capture needs more than 0.787 ns
                                  at the fast corner, worst SCE hold slack +3.399 ns
``check-topmetal2``               pass, no TopMetal2 shape
``final-floorplan``               pass
================================  ====================================================================

Figures
-------

========================================  ===============  ===============
figure                                    signoff-04       signoff-06
========================================  ===============  ===============
global-route overflow, tracks             10               2
setup, func slow, ns                      +0.294           +0.319
hold, worst of every mode and corner, ns  +0.014           +0.014
static IR drop, workload                  6.06 mV, 0.56%   9.06 mV, 0.84%
static IR drop, shift (own check)         7.05 mV, 0.65%   11.06 mV, 1.02%
power, workload run                       33.20 mW         33.95 mW
clock latency / skew, ns                  2.10 / 0.28      2.15 / 0.31
scan_en latest pin (own check), ns        4.643            5.076
cell area, um2                            790,879          801,518
placed cells                              32,588           33,382
wire length, um                           4,192,613        3,964,171
vias                                      272,016          271,103
DRC                                       clean            not run
========================================  ===============  ===============

The static drop rose by half. The rail stacks of six cuts a level (route-04)
took the workload's drop from 0.56% to 0.72% in signoff-05, and the rails of
every channel end now meet no strap at the field's edges. The shift figure
also counts ``test_mode``, ``scan_en`` and the tie cells at their real levels,
where the earlier check gave them half activity. Both stay well under the
specification's 1.6%.

Not run
-------

DRC. The decoupling cells are new in this layout, and the kit's deck has not
read them over the whole die. The hand-off views, the sign-off and the own
checks have not run together in one ``make signoff``.
