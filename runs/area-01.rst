area-01: hold cells of the integrated layout
============================================

The first layout with every release 1.1 change in it (datapath gates, reset
trees, shared ties, SRAM clocks from higher up their trees, the clock slew
limit and the 40 ps hold margin) came to 768,293 um2 of cells, 6,900 um2 over
the goal of 761,400. Its ECO also left three output ends (``apb_prdata``) at
-0.004 ns of hold in shift and capture at the fast corner. Each layout below
is ``make layout`` and ``make eco`` at 4 threads. Area is every instance but
the macros, fill and decap cells, as the sign-off counts it.

Cause
-----

The hold cells were the largest class that the flow adds after synthesis:
22,500 um2 of them, 1,084 on flip-flop D pins in the ports, the read buffers
and the write select. The tree builder may spend up to 0.25 ns of skew between
any two registers, and the datapath gates put gated branches beside free ones,
so short paths between them need padding. The hold repair before routing adds
40 ps on top.

The three ``apb_prdata`` ends were 60 to 82 ps short, and the ECO's one
``sg13g2_dlygate4sd1_1`` ahead of each port buffer gave only 75 to 80 ps at
the fast corner.

Trials
------

The ECO now sizes its delay cell to the shortfall (commit ceafc23) in every
trial below. The skew bound and the margin were tried together and apart.

======================  ========  ======  ===========  ==============  ==========  ==========  ========  ==========
layout                  skew      margin  cell area    hold cells      ECO cells   setup func  worst     overflow
                        bound ns  ps      um2          um2                         slow ns     hold ns   tracks
======================  ========  ======  ===========  ==============  ==========  ==========  ========  ==========
integrated, first       0.25      40      768,293      22,522          71          +0.365      +0.011    1
a                       0.25      20      766,820      20,940          74          +0.389      +0.010    1
b                       0.15      40      760,324      21,049          13          +0.610      +0.015    5
c (kept)                0.15      20      758,936      18,924          12          +0.534      +0.010    5
d                       0.10      40      770,685      16,400          12          +0.599      +0.010    4
e                       0.10      20      770,623      16,562          2           +0.765      +0.010    7
======================  ========  ======  ===========  ==============  ==========  ==========  ========  ==========

The hold cells count the repairs before routing (cells named ``hold``), and
the ECO cells are separate. Worst hold is over every mode at the three
corners of the flow's own timing after the ECO. At 0.10 ns the tree and the
repairs around it grew by more than the hold cells shrank.

Layout c is the flow's setting from commit 35d2da1: the sign-off's power check
on it read 21.58 mW at full traffic (clock 6.59 mW, sequential 12.21 mW).
The own clock slew check failed on it at the slow corner, 17 of 13,357 clock
pins over 0.19 ns (worst 0.224 ns above a leaf), as it had on the first
integrated layout. That is taken up in run clkslew-02.

Not run
-------

DRC, LVS, antennas, IR and the own checks other than the clock slew check were
not run on these layouts, and the sign-off's timing only on the release run.
Each setting was built in one placement draw.
