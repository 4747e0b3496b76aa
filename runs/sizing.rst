sizing: QUEUE_DEPTH at the first synthesis
==========================================

The design was synthesized at the slow corner with the project's synthesis
script at three queue depths, on the RTL of commit 63d09ca, with every
register kept. Only the depth differs between the runs.

===========  =================  =========  ==================
QUEUE_DEPTH  cells with macros  registers  area with macros
===========  =================  =========  ==================
4            17,342             8,383      1,825,950 um2
8            18,179             8,809      1,851,962 um2
12           19,129             9,232      1,878,143 um2
===========  =================  =========  ==================

Each step of four entries adds about 900 cells, 425 of them registers, across
the five request queues. No depth comes near 32,000 cells at synthesis, because
placement, the clock tree and hold repair add the rest. Placement run place-03
at depth 8 has 27,562 instances, and the clock tree and the hold cells in front
of the macro inputs (about two delay cells per used macro input pin, some 4,500
cells, from the specification's budget) bring the estimate for the final layout
to about 32,000 to 33,000. At depth 12 the same estimate is about 34,000 to
35,000, and at depth 4 about 31,000 to 32,000.

Depth 8 is kept. It is the planned depth and lies nearest to 32,000 instances
by this estimate, within the estimate's spread of depth 4. The estimate rests on
the budgeted hold cells, not on a routed layout, and is replaced by the routed
count once a run reaches routing.
