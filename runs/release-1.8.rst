release-1.8: the mended ordering scoreboard and the survivors' proofs, signed off
================================================================================

Release 1.8 is cut from commit d7c3469. Its RTL, constraints, flow and
layouts are release 1.7's. The testbench's ordering run has the mended
scoreboard of run bench-ordering-01, which passes at seeds 1 to 40 and
judges the safety client's priority, and ``make proofs`` proves every
mutant survivor of the default and seed 2 draws equal to the RTL (run
mutants-03). ``make density-report`` is new and outside ``make signoff``
(run density-01).

Run
---

One ``make signoff`` from a clean clone of d7c3469 with an empty build
folder, on 15 cores and 47 GB, with nothing else running:

==============================  ==========================================
start and end                   00:01 to 01:31, 90 min
both layouts and views          00:01 to 00:26, side by side
aisne_dmc sign-off              00:28 to 00:48, own checks to 00:57
derivative B sign-off           00:59 to 01:21, own checks to 01:31
peak memory in use              18.1 GB on the machine (10 s samples)
exit status                     0
==============================  ==========================================

The final layouts matched the recorded checksums::

  ac4142f4c208c688928f9acff9186e9e1a2c07bfd725e8c14b772449791829c1  366311 cells, 30643 nets
  f68e5237c7110314bfb712f063370d283fd693426ddc51b230d97897451dc1c3  358321 cells, 30450 nets

Sign-off
--------

Both levels ran with the release bars, since signoff/pending holds no
sign-off item::

  PASS  bench        20 of 20 items passed, 871 s
  PASS  mutants      2 of 2 items passed, 1214 s
  PASS  record       53 of 53 items passed, 0 s
  SIGNOFF PASS aisne_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS aisne_dmc_b: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed 53 of 53 figures at each level against
runs/signoff.csv, the bench's figures among them, so the mended scoreboard
changed none of them. Each level passed its eight own checks (``ci: 8
passed, 0 failed``), the clock slew check at 0.173 and 0.177 ns at the slow
corner, and the shift IR check at 1.016% for the level ``aisne_dmc``.

Not run here: the kit's extra DRC rules and its density rules, which the
release run leaves out (runs drc-05, drc-06 and density-01 ran them on
layouts of the same checksums), ``make proofs``, ``make reset-report`` and
``make macro-clock``.
