base-01: sign-off of the base with spare cells
==============================================

``make signoff`` ran from a clean checkout of commit 2993dbd under the
project's own folder, with ``build`` linked to an empty folder, from 08:29
to 09:12 (43 min 34 s of wall time, 4 threads for the flow). At that commit
``signoff/aisne_dmc.toml`` is the base's configuration, so the run built the
release 1.1 RTL with spare plan 3 (runs/spares-02.rst), its timing ECO and
hand-off views, ran the sign-off command with ``--release``, since
signoff/pending lists nothing, and then every own check. The commit holds the
sign-off record renewed on the same layout (run signoff-09, commit 29d5881,
whose layout inputs are those of 2993dbd).

A first run from a clean checkout of 29d5881 (base-01a) was stopped in its
own checks: the views of the same layout had shown ``check-clock-slew`` to
fail in every mode and corner, since it required every register clock pin on
the clock network and the 60 spare flip-flops have theirs tied low. Commit
2993dbd makes the check count the free spares apart, and on that layout it
then passed with 0 of 13,351 pins over the limit. The sign-off checks that
the first run had ended all passed.

Verdict
-------

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  equiv        6 of 6 items passed, 88 s
  PASS  bench        20 of 20 items passed, 170 s
  PASS  rtl          6 of 6 items passed, 232 s
  PASS  power        4 of 4 items passed, 349 s
  PASS  gatesim      24 of 24 items passed, 366 s
  PASS  mutants      2 of 2 items passed, 513 s
  PASS  ir           2 of 2 items passed, 544 s
  PASS  lvs          11 of 11 items passed, 635 s
  PASS  drc          3 of 3 items passed, 713 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  slack        57 of 57 items passed, 892 s
  PASS  clocks       36 of 36 items passed, 1044 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       46 of 46 items passed, 0 s
  SIGNOFF PASS aisne_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks passed, eight steps of eight (``ci: 8 passed, 0 failed``):

================================  ====================================================================
check                             result
================================  ====================================================================
``scan-shift``                    CHECK PASS, 16 chains
``reset-x``, ``reset-x-rtl``      CHECK PASS
``check-ir-shift``                CHECK PASS shift 38.05 mW, IR drop 11.03 mV, 1.021% of 1.08 V,
                                  limit 1.6% (full traffic 21.66 mW); groups 0 to 3 24.1%, 19.5%,
                                  15.1% and 24.1% of the shift power
``check-topmetal2``               CHECK PASS 0 TM2.bR violations, 0 TopMetal2 shapes
``check-scan-enable``             CHECK PASS scan_en latest 4.459 ns of 10.5 ns, 9,015 of 9,015 pins
``check-clock-slew``              CHECK PASS in each mode at each corner: worst 0.181 ns at slow,
                                  0.138 ns at typical and 0.121 ns at fast, limit 0.190 ns
``final-floorplan``               20 items pass: spare cells 948 in 31 clusters (11,360.0 um2), the
                                  farthest register 341.5 um from its cluster (limit 350 um), the
                                  expected change in reach of every register, 34 AND2s at the
                                  register bank, every spare tied and off the chains and clock nets
``ir-picture``                    build/checks/ir.png drawn
================================  ====================================================================

The case of ``check-topmetal2-case`` failed as it must. After the run the
checkout was clean.

The base's checksum (``scripts/layout_checksum.py``, which ``make signoff``
writes into build/checks) was
``7d9a3de0619da69bed829046d04a82ff33479679a15e303205014b259651e582`` over
359,759 cells and 30,981 nets, the sum that eco/base_layout.sha256 holds,
so the base that release 1.2 is made on is this one.

Figures
-------

============================================  ======================  ==================
figure                                        goal or limit           base-01
============================================  ======================  ==================
standard-cell area                            at most 772,800 um2     771,389 um2
power at full traffic, slow corner            at most 22.20 mW        21.66 mW
setup in func, slow                           at least +0.50 ns       +0.705 ns
hold, every mode, slow and fast               met                     +0.009 ns
static IR drop, full traffic                  at most 1.6%            0.59% (6.42 mV)
static IR drop, shift                         at most 1.6%            1.02% at 38.05 mW
largest shift group's share                   at most 25.9%           24.1%
clock skew, port register skew                                        0.338 ns, 0.233 ns
utilization                                   52%                     51.0%
cells                                         about 32,000            30,458 (948 spares)
============================================  ======================  ==================

The base's own target
---------------------

At commit cf5da1b, where ``make signoff`` signs the release, ``make
signoff-base`` signs the base alone with its own configuration
(``signoff/aisne_dmc_base.toml``, name ``aisne_dmc_base``, compared with its
own record, run signoff-11). From a clean checkout it rebuilt the same base,
wrote its views into build/views_base and ended SIGNOFF PASS
(``aisne_dmc_base: 30 passed; not applicable: frozen, rebuilt, levels,
faults``) with every own check passing on the base and the base RTL (``ci:
8 passed, 0 failed``), in 40 min 50 s, and left the checkout clean (run
base-02).

Not run
-------

The kit's extra DRC rules, which the release bars leave out above 10,000
cells, were not run on the base. They ran on the release made on it (run
drc-03, runs/release-1.2.rst), whose base layers are the same. Density was
not checked.
