place-01: first placement on the designed floorplan
===================================================

The full design (18,177 cells after synthesis, 8,809 registers, all swapped for
scan flip-flops after the floorplan) was placed on a core of 2,470 by 1,545 um
with a placement density of 0.50 and wirelength-driven global placement. The
functional constraints were used with ``scan_en`` and ``test_mode`` given an
input delay of 0 in a copy kept outside the repository, because the committed
constraints leave them without one once their case analysis is taken off.

The worst paths all ran inside the arbiter, from the grant register to
``pick_addr``::

    -2.307  u_arbiter.grant[2]$_DFF_PN0_/Q -> u_arbiter.pick_addr[10]$_DFFE_PP_/D
       4    0.173    0.905    0.905 v u_arbiter.grant[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       2    0.106    1.535    3.370 v _10346_/Y (sg13g2_nand3b_1)

The loads of 0.1 to 0.26 pF on single gates pointed at wire, not logic depth.
The picture showed the cells spread evenly over the whole core at the low
density, so the arbiter's gates were pulled apart between the ports in the west
and the sequencer in the east. Utilization was 54.0%, above the 52% target.

===========================  ==================
figure                       value
===========================  ==================
WNS / TNS (slow, 5% derate)  -2.307 / -84.05 ns
hold WNS (ideal clocks)      -0.656 ns
utilization                  54.0%
===========================  ==================

Not run: clock tree, routing, equivalence.
