place-04: scan chains stitched after global placement
=====================================================

The 8,810 scan flip-flops are stitched into 16 chains once global placement
has placed them (``flow/scan_stitch.tcl``, before the placement repair). Each
flip-flop belongs to the clock mux behind its clock pin, through clock gates
and buffers. Every tree is ordered along a Hilbert curve over the die, and
each chain takes a consecutive run of it, so a chain stays in one part of its
region.

The groups are not a quarter each, so three chains borrow a run from the
neighbouring group and return to their own, with a lockup latch at each
change of tree. The APB registers form a run of their own in chain 0, also
between two latches, because their tree is not the core's.

=====  =======================  ======================================
group  flip-flops               chains that borrow
=====  =======================  ======================================
0      2,007 + 167 APB          chain 3 takes 30 of group 1
1      2,639                    lends 30 to chain 3 and 405 to chain 8
2      2,327                    chain 8 takes 405 of group 1
3      1,670                    chain 12 takes 530 of group 2
=====  =======================  ======================================

::

  [INFO FLW-0936] 8810 flops in 16 chains of 550 to 551, 8 lockup latches, 239053 um between neighbours

Every chain starts and ends in its own group, so each scan port is timed
against ``scan_clk{n/4}`` as the shift constraints have it, and no chain or
run before a latch ends on a synchronizer's first stage. The placement repair
buffered the port and long chain nets, and the floorplan check now follows
buffers: it reports 16 chains of 550 to 551 flops on ``3_place.def``.

==========================  ==========  ==========
figure                      place-03    place-04
==========================  ==========  ==========
WNS / TNS (slow)            +0.130 / 0  +0.137 / 0
hold WNS (ideal clocks)     -0.663      -0.683
instances                   27,562      27,628
cell area                   720,999     721,943
==========================  ==========  ==========

The scan_en tree that placement built is 27 levels of 1,788 buffers, with a
fanout of 8 at most; it reaches all 8,810 SCE pins and the 105 clock gates.
Not run here: the scan shift simulation, equivalence.
