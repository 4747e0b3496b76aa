release-1.6: make signoff of both levels from a clean checkout
==============================================================

``make signoff`` ran from a clean clone of commit 81fecda, with an empty
build folder, at 4 threads for each level, the two levels side by side,
from 14:58. Both levels were laid out by the flow of run clkslew-03 and
their final layouts matched the checksums recorded in
eco/aisne_dmc_layout.sha256 and eco/aisne_dmc_b_layout.sha256. Derivative B
ended at 15:54 with its sign-off and all its own checks passed.

The level ``aisne_dmc``'s sign-off run stopped at 15:28 without a verdict,
after its crossings check: the kernel's out-of-memory killer ended its
Python process (4.2 GB), while two separate sign-off runs of the kit's extra
DRC rules on layouts of the same checksums took about 14 GB beside the two
levels' runs. Its own checks then ran and passed, and ``make signoff`` failed
on the missing verdict. Those two DRC runs were stopped for derivative B and
left running for ``aisne_dmc``, and ``make signed-layout``, the step of
``make signoff`` that runs the sign-off and the own checks on the level's
final layout, ran again in the same clone on the same layout from 16:01 to
16:24.

Sign-off
--------

Both levels ran with the release bars, since signoff/pending held no
sign-off item::

  SIGNOFF PASS aisne_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS aisne_dmc_b: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the main figures with runs/signoff.csv, renewed
with ``--record`` on layouts of the same checksums before the cut, and
passed (53 of 53 at each level). The drc check ran the kit's deck without
its extra rules and without density, as its notes say::

  PASS  drc          3 of 3 items passed, 720 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked

Own checks
----------

Each level passed all eight (``ci: 8 passed, 0 failed``). The clock slew
check read, at the slow corner in func, shift and capture::

  CHECK PASS func slow: worst clock slew 0.173 ns at clkbuf_leaf_0__01045_/A (sg13g2_inv_4), limit 0.190 ns (6_final.sdc), 0 of 12622 pins over
  CHECK PASS func slow: worst clock slew 0.177 ns at clkbuf_2_0_0__01044_/A (sg13g2_inv_8), limit 0.190 ns (6_final.sdc), 0 of 12826 pins over

the first for ``aisne_dmc`` and the second for derivative B, whose release
1.5 layout read 0.194 ns.

Figures
-------

================================  ========================  ========================
figure                            ``aisne_dmc``             ``aisne_dmc_b``
================================  ========================  ========================
setup, func at slow               +0.756 ns                 +0.706 ns
hold, worst                       +0.016 ns (func fast)     +0.016 ns (func fast)
shift, setup and hold             +1.350, +0.038 ns         +1.388, +0.047 ns
cell area                         741,837 um2               741,162 um2
power at full traffic             21.61 mW                  22.15 mW
clock power                       6.77 mW                   7.21 mW
IR drop, full traffic             0.66% (7.13 mV)           0.72% (7.83 mV)
IR drop, shift (own check)        1.02% at 37.08 mW         0.92% at 37.06 mW
shift power by group              24.4, 20.7, 14.6,         24.5, 20.5, 14.8,
                                  22.0%                     21.9%
clock slew, slow (own check)      0.173 ns                  0.177 ns
clock skew, port register skew    0.533, 0.169 ns           0.644, 0.345 ns
wire length                       3,928,785 um              3,986,825 um
placed cells                      30,129                    29,913
utilization (sign-off)            50.25%                    51.31%
hand-off IR report's power        21.52 mW                  22.05 mW
================================  ========================  ========================

Release 1.5's figures were +0.734 and +0.691 ns of setup, 21.66 and
22.13 mW, a clock skew of 0.423 and 0.391 ns and a worst clock pin of 0.177
and 0.194 ns (run release-1.5). The power goal of 22.20 mW holds at
derivative B by 0.05 mW.

Not run here: the kit's extra DRC rules and density; ``make reset-report``
and ``make macro-clock``, which ran on layouts of the same checksums in
builds of their own (README). The separate run of the extra rules on the
level ``aisne_dmc``'s layout of the same checksum ended at 16:36 and passed,
862 rules in 97 minutes, density not checked (run drc-05). The one on
derivative B's was stopped, so the extra rules were not run on derivative
B's layout of release 1.6.
