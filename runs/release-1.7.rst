release-1.7: make signoff of both levels, one sign-off run at a time
====================================================================

Release 1.6's ``make signoff`` did not complete as one run. Its two levels'
``signoff run`` processes started within a minute of each other, and each
starts timing per mode and corner, the DRC deck with its tiled run and the
LVS extraction at once. On a machine of 8 cores and 24,101 MB with no swap,
the two together used all of the memory eight minutes in and then stalled,
and in a second try the kernel's out-of-memory killer ended derivative B's
sign-off process. In release 1.6's own release run the level
``aisne_dmc``'s sign-off was killed the same way (run release-1.6). One
level's sign-off alone stayed at about 12 GB or less whenever it was
sampled, so the layouts were sound and the way the two levels were run was
not.

Release 1.7 changes only the Makefile. ``make signoff`` still builds both
levels' layouts, timing ECOs, layout checks and hand-off views side by side,
at 4 threads each, and waits for both. It then runs ``make signed-layout``
for the level ``aisne_dmc`` and after it for derivative B, each with
``signoff run -j 8``, so that one sign-off runs at a time at a pinned core
count. A level whose views failed gets no sign-off, and the run fails if
either level fails. The RTL, constraints, flow and layouts are release
1.6's.

Runs
----

Two runs of ``make signoff`` were made from clean clones of commit 8ba8086,
each with an empty build folder:

============================  =======================  ===================================
                              run 1                    run 2
============================  =======================  ===================================
cores, memory                 all 15, 47 GB            8 cores (``taskset -c 0-7``), memory
                                                       group limited to 24,101 MB
beside it                     bench compilations of    bench simulations of another
                              another checkout         checkout and the DRC run drc-06,
                                                       both outside the limit
time                          19:09 to 20:10, 60 min   20:11 to 21:17, 66 min
aisne_dmc sign-off            19:25 to 19:42           20:28 to 20:46
derivative B sign-off         19:47 to 20:04           20:52 to 21:11
peak memory                   19.7 GB used on the      16.9 GB resident in the group
                              machine, everything      (sampled every 15 s); 23.4 GB with
                              included (30 s samples)  page cache; the limit never reached
============================  =======================  ===================================

Run 2 holds ``make signoff`` to a machine of 8 cores and 24,101 MB. The
memory group counts every process of the run and its page cache, and its
usage never reached the limit (failure count 0). The 24,101 MB limit leaves nothing for an operating system, which
a real machine of that size also needs. The figure of 16.9 GB resident
leaves about 7 GB for it.

In both runs the final layouts matched the recorded checksums::

  ac4142f4c208c688928f9acff9186e9e1a2c07bfd725e8c14b772449791829c1  366311 cells, 30643 nets
  f68e5237c7110314bfb712f063370d283fd693426ddc51b230d97897451dc1c3  358321 cells, 30450 nets

Sign-off
--------

Both levels ran with the release bars in both runs, since signoff/pending
held no sign-off item, and ``make signoff`` exited 0::

  SIGNOFF PASS aisne_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS aisne_dmc_b: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed 53 of 53 figures at each level against
runs/signoff.csv, so every figure equals release 1.6's (runs/release-1.6.rst,
section Figures). Each level passed its eight own checks
(``ci: 8 passed, 0 failed``), the clock slew check at 0.173 and 0.177 ns.

The drc check of a release leaves the kit's extra rules and density out
above 10,000 cells. The extra rules ran clean on both levels' layouts of
these checksums in runs of their own: the level ``aisne_dmc``'s in run
drc-05, 862 rules in 97 minutes, and derivative B's in run drc-06, started
at 20:10 from run 1's build with ``--only drc`` and without the release
bars::

  PASS  drc          3 of 3 items passed, 3049 s
          note: density was not checked

Its deck item reads "ran 862 KLayout rules". Density was checked at neither
level.

Not run here: ``make reset-report`` and ``make macro-clock``, whose figures
in the README come from layouts of the same checksums.
