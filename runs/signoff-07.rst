signoff-07: the closing commit with the kit's extra DRC rules
=============================================================

``make signoff RELEASE_FLAG=`` ran from a clean checkout of commit 3645a21,
beside the release run and from the same commit, from 20:28 to 22:12 (104 min 35 s of wall time). The
empty ``RELEASE_FLAG`` leaves out the release bars, so the DRC check also
runs the kit's extra rules, which a release of this size leaves out. The
layout, the views and every figure but the DRC's time equal those of run
release-1.0.

Verdict
-------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  gatesim      24 of 24 items passed, 506 s
  PASS  ir           2 of 2 items passed, 750 s
  PASS  lvs          11 of 11 items passed, 825 s
  PASS  slack        57 of 57 items passed, 1178 s
  PASS  clocks       36 of 36 items passed, 1346 s
  PASS  drc          3 of 3 items passed, 4216 s
          note: density was not checked
  PASS  record       46 of 46 items passed, 0 s
  SIGNOFF PASS aisne_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed, with the same figures as in release-1.0
(``ci: 7 passed, 0 failed``): scan shift through the 16 chains, both
four-state checks, the shift IR drop (11.06 mV, 1.024% at 40.13 mW), the
scan-enable window and rise, TopMetal2 and the floorplan check.

The DRC's reports hold no marker in any deck, the extra rules included, on
the layout with its 70,234 decoupling cells. Density was not checked.
