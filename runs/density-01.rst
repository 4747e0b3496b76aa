density-01: the kit's density rules on the unfilled layouts
===========================================================

The release run leaves the kit's density rules out, and neither layout
carries fill. ``make density-report`` and ``make density-report-b`` run the
sign-off command's drc check alone with ``decks.density`` set, in a
configuration that includes the level's own, on the final layouts of the
recorded checksums (ac4142f4 for the level ``aisne_dmc``, f68e5237 for
derivative B, built by ``make views`` and ``make views-b``). The extra rules
were left out, since they ran clean on the same layouts in runs drc-05 and
drc-06. The drc check took 26 and 24 minutes on 4 cores.

Both runs fail, as expected of a block without fill::

  fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
  fail rule/M2Fil.h: 22 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
  fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
  SIGNOFF FAIL aisne_dmc_density (not signed off): 0 passed; failed: drc

The densities are counted over the whole outline, the macros' own layout
included.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 18 24

   * - layer
     - kit's global range
     - ``aisne_dmc``
     - derivative B
     - 800 um windows under 25%
   * - Activ
     - 35 to 55%
     - 34.05%
     - 33.72%
     - none (AFil.g2 passes)
   * - GatPoly
     - at least 15%
     - 22.41%
     - 21.87%
     -
   * - Metal1
     - 35 to 60%
     - 31.63%
     - 31.17%
     - none
   * - Metal2
     - 35 to 60%
     - 15.23%
     - 16.13%
     - 22 and 20
   * - Metal3
     - 35 to 60%
     - 20.55%
     - 20.22%
     - 12 and 10
   * - Metal4
     - 35 to 60%
     - 17.46%
     - 18.47%
     - 21 and 15
   * - Metal5
     - 35 to 60%
     - 10.81%
     - 10.93%
     - 24 and 20
   * - TopMetal1
     - 25 to 70%
     - 10.30%
     - 10.09%
     -
   * - TopMetal2
     - 25 to 70%
     - 0%
     - 0%
     -

No layer is over its maximum. Activ, Metal1 to Metal5 and TopMetal1 are
under their minimum at both levels, and need fill before tape-out. TopMetal2
is the chip's, so the rule TM2.c cannot pass on the block alone. The
density rules are therefore left to the chip's fill, and the integration
notes give the chip these figures (section Fill and density).

Not checked: the layouts with fill, and the timing and IR drop with fill in
the extraction.
