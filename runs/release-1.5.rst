release-1.5: make signoff of both levels from a clean checkout
==============================================================

``make signoff`` ran from a clean clone of commit a196875, with an empty
build folder, at 4 threads for each level, the two levels side by side. It
took 57 min 31 s. The first attempt, from commit 66de776, stopped derivative
B at its layout check, because eco/aisne_dmc_b_layout.sha256 still held
release 1.4's checksum::

  BASE CHANGED: the cells, places and wiring of build/flow_b/results/ihp-sg13g2/aisne_dmc/eco/6_final.def
  give 544918e7..., and the base that was signed off gave b3a553f7... (eco/aisne_dmc_b_layout.sha256)

Commit a196875 records both levels' checksums from the layouts of the same
flow (b3eb8c25 and 544918e7), which the second run reproduced, and lists the
placements' utilization in signoff/pending (see below), and the run started
again from a fresh clone.

Sign-off
--------

Both levels ran with the release bars, since signoff/pending held no sign-off
item::

  SIGNOFF PASS aisne_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS aisne_dmc_b: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check compared the locked limits of both levels and passed. The
drc check ran the kit's deck without its extra rules and without density,
as its notes say, since the sign-off leaves them out of a release run above
10,000 cells, and the macros are black boxes there::

  PASS  drc          3 of 3 items passed, 1474 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked

The kit's extra rules were not run on either level's layout of release 1.5.

Own checks
----------

The level ``aisne_dmc`` passed all eight (``ci: 8 passed, 0 failed``).
Derivative B passed seven and failed ``check-clock-slew`` at one pin at the
slow corner in every mode::

  CHECK FAIL func slow: worst clock slew 0.194 ns at clkbuf_8_3_0__00944_/A (sg13g2_buf_8), limit 0.190 ns
  (6_final.sdc), 1 of 12806 pins over

The pin is the input of a tree buffer 330 um south of its driver, an
``sg13g2_buf_16``, which has no larger size, on a net with two other loads.
The typical and fast corners read 0.153 and 0.126 ns. One attempt followed
on the same layout: an ECO step that puts an ``sg13g2_buf_8`` halfway along
the wire from such a driver to each clock pin over 0.18 ns. It split two
pins, and the new buffer's own input read 0.313 ns at the slow corner, so
the step was not kept and derivative B's layout is the run's. The miss
stands in signoff/pending as ``check-clock-slew-b``, and derivative B is not
signed off.

Figures
-------

================================  ====================  ====================
figure                            ``aisne_dmc``         ``aisne_dmc_b``
================================  ====================  ====================
setup, func at slow               +0.734 ns             +0.691 ns
hold, worst                       +0.022 ns (func fast)  +0.010 ns (capture fast)
shift, setup and hold             +1.072, +0.032 ns     +1.331, +0.014 ns
cell area                         739,582 um2           739,415 um2
power at full traffic             21.66 mW              22.13 mW
clock power                       6.82 mW               7.22 mW
IR drop, full traffic             0.65% (7.07 mV)       0.72% (7.81 mV)
IR drop, shift (own check)        1.01% at 37.00 mW     0.92% at 37.12 mW
shift power by group              24.4, 20.7, 14.7,     24.4, 20.5, 14.8,
                                  22.1%                 21.9%
clock slew, slow (own check)      0.177 ns              0.194 ns (one pin)
clock skew, port register skew    0.423, 0.154 ns       0.391, 0.233 ns
wire length                       3,881,049 um          4,000,308 um
placed cells                      29,817                29,724
utilization (sign-off)            50.19%                51.26%
hand-off IR report's power        21.57 mW              22.03 mW
================================  ====================  ====================

Release 1.3's figures, for comparison, were +0.702 ns, +0.011 ns, 771,389
um2, 21.66 mW (clock 6.64 mW) and a shift IR drop of 1.02% (run
release-1.3); derivative B's in release 1.4 were +0.625 ns, 780,506 um2 and
22.45 mW (run release-1.4).

The CI placement's utilization is 49.0% for the level ``aisne_dmc`` and
50.4% for derivative B, under the floorplan targets of 52% +- 2.5 and
52% +- 1.0, while the final layouts read 50.1% and 51.2% by the floorplan
check and pass. Both misses stand in signoff/pending, and the CI floorplan
check reports them as open.

Not run here: ``make reset-report`` and ``make macro-clock``, which ran on
the layouts of the same checksums in a build of their own (README); the
kit's extra DRC rules. The bench check of the READ hold (Aisne-DMC design
review, item 60) landed after the cut, in commit 182890d, and CI's function
checks cover it there.
