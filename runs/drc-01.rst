drc-01: DRC of a layout with decoupling cells
=============================================

Decoupling cells placed at the finishing stage had broken the kit's rule M1.b,
so the flow had filled the rows with filler cells alone. Run route-06 places
them before detailed routing instead, and checked the kit's deck on four
windows of 150 um only. This run gives the whole die to the deck.

The sign-off command's DRC check (``--only drc``, the kit's main and extra
rules) ran on a copy of route-06's final layout, the default draw of commit
4660f68, with 65,991 ``sg13g2_decap_8`` and 4,243 ``sg13g2_decap_4`` cells::

  PASS  drc          3 of 3 items passed, 3818 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
          note: density was not checked

Every deck's report holds no marker, the extra rules included, so decoupling
cells placed before detailed routing pass the deck on this die. The check
took 64 minutes, against 14,910 s in signoff-04, whose rows held filler cells
alone and which ran beside another whole sign-off.

The layout is not the closing one: route-07 changed the placement regions and
the rail stacks after it. Density was not checked, as in every sign-off run
of the block.
