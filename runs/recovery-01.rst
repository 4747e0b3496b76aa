recovery-01: where the cells and power of release 1.0 come from
================================================================

This run builds nothing. It reads the layout of release 1.0 at each stage of
its flow and the sign-off's power of every cell at full traffic. For each cell
class it gives the stage and the step that put the cells in, with the reason.
For each unit it gives the power of the registers that are clocked in every
cycle. The area and power work of release 1.1 starts from these tables, and
the release record compares its layout against them.

What was read
-------------

The build folder is that of a ``make signoff`` run of the release sources.
Its synthesis and layout stamps match the files of commit 3645a21, its
sign-off ended SIGNOFF PASS with the release bars, and its figures are those
of release-1.0 (setup +0.319 ns, hold +0.014 ns, ``power_mw`` 33.951,
``cell_area_um2`` 801,518, ``placed_cells`` 33,382). Eight stages were read:

* synthesis, the synthesized netlist;
* floorplan, after the port buffers, the tie repair and the swap to scan twins;
* global placement, with the design repair that runs inside it;
* placement, after the scan stitch, the design repair and detailed placement;
* clock tree, after the tree, its setup repair and its hold repair;
* global route, after its design, setup and hold repairs and diodes;
* detailed route, the routed layout with decaps, diodes and fill;
* ECO, the ECO's final DEF, which is the signed-off netlist.

The flow keeps the floorplan, global placement, clock tree and global route
stages only as the layout tool's database, so ``make cell-classes`` writes
them out as DEF first. A cell's stage is the first stage whose netlist holds
its name, since the flow never gives a name twice in one run. The reason comes
from the name that the inserting step gives and from that stage's log:

=================================================  ==============================================  =========================
cell name                                          step                                            reason
=================================================  ==============================================  =========================
``inputN``, ``outputN``                            port buffers of ``flow/regions.tcl``            port buffer
a tie named after its load                         tie repair at the floorplan                     constant pin
``rebufferN`` in global placement                  design repair inside global placement           slew, capacitance, fanout
``load_slewN``, ``max_capN``, ``fanoutN``          design repair at placement and global route     slew, capacitance, fanout
``rebufferN``, ``load_slewN``, ``fanoutN``         setup repair at the clock tree and global       setup
                                                   route
``scan_*_buffer_N``, ``scan_lockup_*``             ``flow/scan_stitch.tcl``                        scan
``clkbuf_*``, ``scan_clk_apb_delay``               the tree builder, ``flow/post_cts.tcl``         clock tree
``holdN``                                          hold repair at the clock tree and global route  hold
``eco_holdN``                                      ``flow/eco.tcl``                                hold
``ANTENNA_N``                                      diodes at global and detailed route             antenna
=================================================  ==============================================  =========================

At global route the design repair and the setup repair give the same names.
The design repair runs first, and its 177 buffers (from its log) take the
first 177 numbers of that stage, so the script counts them as design repair
and the rest as setup repair. Power is the sign-off's table of every instance
at full traffic and the slow corner, made from the final layout, the slow
extraction and the workload's activity on every pin (all 119,903 pins of
the sign-off's count carried activity). Every table below is output of::

  make cell-classes CLASS_BUILD=<build folder>

which runs ``scripts/cell_classes.py`` on the stages and writes
``build/cell_classes/cell_classes.txt`` in about 30 s, unless the text names a
log, the RTL or a LEF.

Classes at each stage
---------------------

Cell counts:

==============  =========  =========  =========  =========  =========  =========  =========  =========
class           synthesis  floorplan  global     placement  clock      global     detailed   ECO
                                      placement             tree       route      route      (final)
==============  =========  =========  =========  =========  =========  =========  =========  =========
flip-flops      8,870      8,870      8,870      8,870      8,870      8,870      8,870      8,870
lockup latches  0          0          0          8          8          8          8          8
clock gates     105        105        105        105        105        105        105        105
buffers         939        939        4,225      6,020      7,575      8,475      8,475      8,475
tie cells       26         10,511     10,511     3,860      3,860      3,860      3,860      3,860
inverters       903        903        3,333      3,333      3,110      3,110      3,110      3,110
delay cells     0          0          0          0          854        1,337      1,337      1,351
other logic     7,422      7,422      7,422      7,422      7,422      7,422      7,422      7,422
antenna diodes  0          0          0          0          0          59         181        181
**cells**       18,265     28,750     34,466     29,618     31,804     33,246     33,368     33,382
SRAM macros     15         15         15         15         15         15         15         15
decaps          0          0          0          0          0          0          70,259     70,259
fill            0          0          0          0          0          0          252,270    252,214
==============  =========  =========  =========  =========  =========  =========  =========  =========

Cell area in um2, from the LEF sizes:

==============  =========  =========  =========  =========  =========  =========  =========  =========
class           synthesis  floorplan  global     placement  clock      global     detailed   ECO
                                      placement             tree       route      route      (final)
==============  =========  =========  =========  =========  =========  =========  =========  =========
flip-flops      434,531    563,280    563,516    563,516    563,738    563,743    563,743    563,743
lockup latches  0          0          0          232        232        232        232        232
clock gates     3,239      3,239      3,239      3,239      3,239      3,239      3,239      3,239
buffers         8,451      6,815      32,509     49,813     80,940     88,136     88,136     88,136
tie cells       189        76,285     76,285     28,014     28,014     28,014     28,014     28,014
inverters       4,924      4,924      21,277     21,989     19,728     19,726     19,726     19,726
delay cells     0          0          0          0          12,919     21,187     21,187     21,390
other logic     75,804     75,804     76,029     76,034     76,007     76,052     76,052     76,052
antenna diodes  0          0          0          0          0          321        985        985
**cells**       527,138    730,347    772,855    742,837    784,817    800,651    801,315    801,518
==============  =========  =========  =========  =========  =========  =========  =========  =========

The final column is the signed-off netlist, and the kit's rows have no tap
cells. Its cells without fill, decaps and macros are 33,382 of 801,518.5 um2,
exactly the sign-off's ``placed_cells`` and ``cell_area_um2``. The sign-off
counts the 181 antenna diodes with the cells and leaves out the 252,214 fill
cells, the 70,259 decaps and the 15 macros, which with the cells make the
355,870 instances that its LVS compares.

What put the cells in
---------------------

====================  ======  =========  ==============
stage added           cells   area, um2  % of cell area
====================  ======  =========  ==============
synthesis             17,266  647,815    80.8
floorplan             4,797   36,357     4.5
global placement      4,464   33,051     4.1
placement             1,148   9,800      1.2
clock tree            4,129   61,528     7.7
global route          1,442   12,100     1.5
detailed route        122     664        0.1
ECO                   14      203        0.0
====================  ======  =========  ==============

==============  ================  =========================  =====  =========
class           stage added       reason                     cells  area, um2
==============  ================  =========================  =====  =========
lockup latches  placement         scan                       8      232
buffers         floorplan         port buffer                769    5,592
buffers         global placement  slew, capacitance, fanout  2,448  19,091
buffers         placement         slew                       332    3,458
buffers         placement         fanout                     723    5,356
buffers         placement         capacitance                45     406
buffers         placement         scan                       32     232
buffers         clock tree        clock tree                 1,793  35,591
buffers         clock tree        setup                      616    5,372
buffers         clock tree        hold                       490    3,661
buffers         global route      slew                       22     439
buffers         global route      fanout                     148    1,094
buffers         global route      capacitance                7      120
buffers         global route      setup                      420    3,117
buffers         global route      hold                       630    4,605
tie cells       floorplan         constant pin               3,859  28,007
tie cells       placement         scan                       1      7
inverters       global placement  slew, capacitance, fanout  1,954  13,013
inverters       clock tree        setup                      287    1,932
delay cells     floorplan         port buffer                169    2,758
delay cells     global placement  slew, capacitance, fanout  62     947
delay cells     placement         slew, fanout               7      107
delay cells     clock tree        hold                       941    14,940
delay cells     clock tree        clock tree, setup          2      31
delay cells     global route      hold                       155    2,388
delay cells     global route      setup                      1      16
delay cells     ECO               hold                       14     203
antenna diodes  global route      antenna                    59     321
antenna diodes  detailed route    antenna                    122    664
==============  ================  =========================  =====  =========

Synthesis gave 17,266 of the final cells. The flow added 16,116 cells of
153,703 um2, 19.2% of the cell area. The flip-flops are counted at their scan
twins' area, and the swap at the floorplan alone raised their area from
434,531 to 563,280 um2 without adding a cell. Step by step, with the figures
of each stage's log:

* Floorplan. The netlist's 939 buffers were removed, and ``flow/regions.tcl``
  put in 517 input and 422 output buffers. The tie repair gave every constant
  pin a tie of its own, 1,824 tielo and 8,687 tiehi.
* Global placement. The design repair inside timing-driven global placement
  added 20.37% to the movable area at its first pass. It left 5,739 buffers
  and inverters named ``rebufferN``, of which 4,464 are in the final layout.
  Its log gives no reason net by net.
* Placement. The design repair inserted 1,763 buffers in 1,558 nets. Its log
  counts 89 slew, 19 fanout and 61 capacitance violations, and besides them
  148 nets ahead of set or reset pins that it buffers against switching
  neighbours and 76 nets into macros that it buffers for sharper edges. The
  same repair removed 6,643 ties whose loads a nearby tie serves. 1,107 of
  its buffers are in the final layout. The scan stitch added 32 chain port
  buffers, 8 lockup latches and their ties, of which one tie is left.
* Clock tree. The tree has 1,738 buffers for ``clk`` and 55 for
  ``apb_pclk``. The setup repair began at -1.952 ns on
  ``u_rbuf_disp.fill_addr[1]``'s RESET_B, a recovery end of the core reset,
  removed 1,943 buffers of the earlier repairs and inserted 904. The hold
  repair found 2,017 ends under its 0.1 ns margin, the worst -0.572 ns at a
  macro's ``A_DIN[31]``, and inserted 1,431 cells.
* Global route. The design repair inserted 177 buffers. The setup repair found
  no violation, yet inserted 421 buffers and sized 147 cells, raising its
  estimate of the worst slack from +0.149 to +0.383 ns. The hold repair, with
  the same 0.1 ns margin, found 1,393 ends, the worst -0.128 ns at a macro's
  ``A_DIN[1]``, inserted 785 cells and sized 829, which made 327 buffers into
  delay cells (below). 59 diodes were added.
* Detailed route. 122 diodes and the 70,259 decaps of ``flow/decaps.tcl``.
* ECO. 14 delay cells for the ends under 10 ps: 12 on ``apb_prdata[31:20]``,
  one at ``u_regs.u_core.u_status_ack_sync.sync_meta`` and one at a macro's
  ``A_DIN[11]``.

Cells sized into another class after they were added, all by the hold repair
at global route:

==========================  ===========  ===========================  =====
added as                    stage        reason                       cells
==========================  ===========  ===========================  =====
buffers                     floorplan    port buffer                  169
buffers                     clock tree   hold                         88
buffers                     global       slew, capacitance, fanout    62
                            placement
buffers                     placement    slew, fanout                 7
buffers                     clock tree   setup                        1
==========================  ===========  ===========================  =====

Every one became a delay cell. The 169 port buffers that became
``sg13g2_dlygate4sd3_1`` and ``dlygate4sd2_1`` are input buffers whose
registers take the port directly (158 feed a flip-flop's D).

Tie cells
---------

=================================  =====  =====  =====  =============  ==========  ===========
drives                             cell   ties   pins   pins a tie     median      farthest
                                                        (mean)         distance    load
=================================  =====  =====  =====  =============  ==========  ===========
flip-flop RESET_B (no reset)       tiehi  1,145  7,721  1 to 8 (6.74)  17.8 um     197.7 um
RESET_B of flip-flops and latches  tiehi  8      56     2 to 8 (7.00)  16.3 um     49.8 um
flip-flop RESET_B and D            tiehi  3      21     5 to 8 (7.00)  20.4 um     55.1 um
flip-flop D                        tielo  4      5      1 to 2         11.3 um     14.0 um
flip-flop D                        tiehi  1      1      1              10.7 um     10.7 um
output ports                       tielo  6      6      1              12.6 um     16.7 um
output ports                       tiehi  2      2      1              25.0 um     27.2 um
macro pins                         both   2,691  2,691  1              9.9 to      26.8 um
                                                                       11.9 um
=================================  =====  =====  =====  =============  ==========  ===========

Distances are Manhattan, from the tie's centre to the load cell's centre or
the macro pin, not routed length. The macro ties by pin:

==========  =====  =================  ================
macro pin   value  pins (= ties)      pins a macro
==========  =====  =================  ================
A_BM        1      432                every bit
A_BIST_BM   1      432                every bit
B_DIN       0      432                every bit
B_BIST_DIN  0      432                every bit
B_BIST_BM   0      432                every bit
B_BM        0      432                every bit
A_DIN       0      24                 8 (mask macros'
                                      upper byte)
A_DLY       1      15                 1
B_DLY       1      15                 1
A_REN       0      15                 1
B_WEN       0      15                 1
B_BIST_WEN  0      15                 1
==========  =====  =================  ================

The tie repair left every macro pin with its own tie, while a RESET_B tie
serves up to 8 pins, the library's fanout limit (``flow/config.mk``, clock
tree settings), up to 198 um away. In both macros' LEF, each bit slice holds
its six tied pins within 14.6 um: ``A_BM`` and ``A_BIST_BM`` at 1, 1.4 um
apart, and ``B_DIN``, ``B_BIST_DIN``, ``B_BIST_BM`` and ``B_BM`` at 0, within
8.6 um, with slices every 17.68 um along the pin edge. The 432 slices hold
2,592 of the 2,691 macro ties (18,812 um2 at 7.26 um2 a tie), and one
tiehi and one tielo a slice would serve them with 864.

Reset nets
----------

=====================  =============  =========  =======  ============  ============  =======================
source                 driver         registers  buffers  mean in       most in       farthest register
                                                          series        series        (distance, in series)
=====================  =============  =========  =======  ============  ============  =======================
core reset             mux2_2         914        465      20.6          41            u_port_disp.rlast
                       ``_10847_``                                                    (2,753 um, 26)
APB reset              mux2_2         165        41       3.8           6             u_regs.u_apb.g_client[3]
                       ``_12244_``                                                    .burst_value[2]
                                                                                      (467 um, 6)
port ``apb_presetn``   (port)         2          10       9.0           10            u_apb_rst_sync.sync_out
                                                                                      (982 um, 10)
port ``rst_n``         (port)         2          1        1.0           1             u_core_rst_sync.sync_out
                                                                                      (306 um, 1)
=====================  =============  =========  =======  ============  ============  =======================

The driver is the cell that selects between the synchronizer and the raw port
in test mode (the Aisne-DMC specification, section Resets). The remaining 7,787
flip-flops have no reset and take RESET_B from ties. The 465 buffers of the
core reset, by the step that put them in:

==================================================  =====  =====  =====  =====  ======  =====
stage and reason                                    buf_1  buf_2  buf_4  buf_8  buf_16  all
==================================================  =====  =====  =====  =====  ======  =====
global placement, slew, capacitance, fanout         96     24     0      12     0       132
placement, slew                                     98     27     1      27     0       153
placement, fanout                                   34     7      0      3      0       44
placement, capacitance                              6      3      0      2      0       11
clock tree, setup                                   10     19     4      37     0       70
global route, slew                                  1      2      4      10     2       19
global route, fanout                                2      9      0      0      0       11
global route, setup                                 1      17     1      1      0       20
global route, hold                                  5      0      0      0      0       5
==================================================  =====  =====  =====  =====  ======  =====

No step built either reset as a tree. The design repairs split the net by
fanout and slew, and the setup repair at the clock tree, which began at the
core reset's recovery, added strings of its own. The deepest register,
``u_wbuf_cam.b_read``, is the end of the recovery path that the README names
in its section Open items and known weaknesses, and it sits 41 cells from the
driver along 3,196 um of cell-to-cell distance: 15 from the clock tree's setup
repair, 15 from the placement's design repair, 5 from global placement and 6
from global route. The README gives about 45 for this string, and it is 41 in
this layout. The APB reset is shallower, with at most 6 in series, but
``apb_presetn`` passes 10 buffers to its two synchronizer flip-flops, 6 of
them from the clock tree's setup repair.

Hold cells
----------

Hold cells are the cells that a hold repair inserted and the cells that it
sized into delay cells, by what they feed through any further buffers:

============  =================  =====  =========
stage         feeds              cells  area, um2
============  =================  =====  =========
clock tree    macro inputs       682    8,363
clock tree    flip-flop D        544    8,462
clock tree    output ports       192    1,666
clock tree    other              13     110
global route  flip-flop D        716    7,339
global route  macro inputs       247    2,863
global route  other              62     632
ECO           output ports       12     174
ECO           flip-flop D        1      15
ECO           macro inputs       1      15
============  =================  =====  =========

At global route 785 of the 1,025 were inserted and 240 sized from other
cells. The macro inputs by pin:

============  ==========  ============  ===  =====
macro pin     clock tree  global route  ECO  all
============  ==========  ============  ===  =====
A_DIN         475         171           1    647
B_ADDR        72          28            0    100
A_ADDR        45          22            0    67
A_BIST_ADDR   48          2             0    50
B_BIST_ADDR   19          22            0    41
A_BIST_DIN    12          0             0    12
A_BIST_WEN    11          0             0    11
A_BIST_REN    0           1             0    1
B_REN         0           1             0    1
============  ==========  ============  ===  =====

2,456 of the 2,470 hold cells come from the two repairs that pad to the 0.1 ns
margin of ``HOLD_SLACK_MARGIN``, before any extraction. The ECO, which times
the extracted layout as the sign-off does and pads to 10 ps, needed 14 more.
930 of the hold cells feed macro inputs, 647 of them the write data pins
``A_DIN``, where a later clock at the macros would stand in for delay cells.

Buffers and strings of buf_1
----------------------------

======================================  ============  ==========
stage and reason                        sg13g2_buf_1  in strings
======================================  ============  ==========
global placement, design repair         1,987         1,071
floorplan, port buffer                  766           185
placement, fanout                       687           530
global route, hold                      624           396
clock tree, setup                       501           388
clock tree, hold                        447           297
global route, setup                     393           355
placement, slew                         190           87
global route, fanout                    137           118
clock tree, clock tree                  53            4
placement, scan                         32            0
placement, capacitance                  20            12
global route, slew                      3             2
**all**                                 5,840         3,445
======================================  ============  ==========

A string is a run of ``sg13g2_buf_1`` in which each drives the next. 1,205
strings of two or more hold 3,445 of the 5,840 ``buf_1``, and every repair
step has some in them:

=================  =====  ===  ===  ===  ======  ========
buf_1 in series    2      3    4    5    6 to 9  10 to 15
=================  =====  ===  ===  ===  ======  ========
strings            850    217  79   34   15      10
=================  =====  ===  ===  ===  ======  ========

The longest, of 15, 14 and 12, carry ``u_write_select.steer[4][3]``, ``[0]``
and ``[1]``, each of which selects 72 bits of the write data, over 542 to
697 um. Of the ten strings of 10 or more, eight feed logic gates and take
most of their cells from global placement's design repair, and two (13 and 11
long) are branches of the core reset. The nets at the strings' heads are
driven by inverters (1,596 of the buffers in strings), flip-flops (834), delay
cells (499), buffers (394), other logic (90) and input ports (32).

Power by class
--------------

========================  =======  ========  =========  =======  ======
class                     cells    internal  switching  leakage  total,
                                                                 mW
========================  =======  ========  =========  =======  ======
flip-flops                8,870    18.856    0.799      0.028    19.684
lockup latches            8        0.013     0.000      0.000    0.013
clock gates               105      0.160     0.001      0.000    0.161
buffers                   8,475    4.972     6.794      0.010    11.777
tie cells                 3,860    0.000     0.000      0.000    0.000
inverters                 3,110    0.018     0.223      0.002    0.243
delay cells               1,351    0.171     0.038      0.002    0.210
other logic               7,422    0.117     0.186      0.003    0.306
antenna diodes            181      0.000     0.000      0.000    0.000
SRAM macros               15       1.520     0.011      0.013    1.544
decaps                    70,259   0.000     0.000      0.013    0.013
fill                      252,214  0.000     0.000      0.000    0.000
**total**                 355,870  25.828    8.052      0.072    33.951
========================  =======  ========  =========  =======  ======

The total is the sign-off's ``power_mw``, and the sign-off's groups follow
from the same rows: flip-flops and latches make its sequential 19.70 mW, the
macros its 1.54 mW, and the clock network below its 11.07 mW. Of the
buffers' 11.777 mW, the 1,793 tree buffers take 10.891 mW. The design
repair's cells of global placement draw 0.816 mW (buffers 0.633, inverters
0.175, delay cells 0.008), the 2,230 inserted hold cells 0.257 mW, the port
buffers 0.087 mW and the setup repair's cells 0.063 mW.

Clock network
-------------

The clock network is every cell that carries ``clk`` or ``apb_pclk`` in
functional mode, from the clock muxes through the tree and the clock gates to
the register pins, 1,903 cells (the same list as the sign-off's clock group).
A driver's switching power is the power that charges its net, wire and pins:

===============================  ======  ========  =========  ======
role and cell                    cells   internal  switching  total,
                                                              mW
===============================  ======  ========  =========  ======
clock muxes, mux2_1              5       0.008     0.009      0.017
root, buf_16 and buf_8           8       0.073     0.081      0.155
branch, buf_16                   54      0.827     1.135      1.963
branch, buf_8                    108     0.882     1.126      2.008
branch, buf_4                    20      0.077     0.153      0.230
branch, buf_2 and buf_1          22      0.036     0.056      0.092
leaf, buf_4                      502     2.022     2.588      4.611
leaf, buf_8                      69      0.536     0.512      1.048
leaf, buf_16                     16      0.206     0.185      0.391
leaf, buf_2                      49      0.106     0.155      0.261
leaf, buf_1                      11      0.014     0.014      0.028
below the gates, all sizes       934     0.050     0.053      0.106
clock gates, slgcp_1             105     0.160     0.001      0.161
**clock network**                1,903                        11.069
===============================  ======  ========  =========  ======

A leaf drives register clock pins, a root is driven by a clock mux or a clock
gate, and a branch is any other tree buffer. The tree above the gates takes
10.79 mW of the 11.07, 6.34 mW of it in its 647 leaves. The 934 buffers
below the 105 clock gates draw 0.11 mW, because the gated clocks seldom run.
The leaves above the gates have 3 to 11 tree buffers above them, and the 430
with 10 draw 4.03 mW.

The register clock pins, as the share of their nets' switching power that
charges the pin (half the Liberty pin capacitance times the square of
1.08 V times the pin's transitions a second in the workload), beside the
registers' own internal power:

==========================  ==========  ===========  =============
registers                   clock pins  pin charge,  internal, mW
                                        mW
==========================  ==========  ===========  =============
flip-flops, every cycle     4,100       1.827        18.091
flip-flops, behind a gate   4,770       0.019        0.765
SRAM macros                 30          0.019        1.520
clock gates                 105         0.075        0.160
lockup latches              8           0.001        0.013
==========================  ==========  ===========  =============

The pin charge is part of the leaves' switching above. The sign-off's table
does not split a flip-flop's internal power between its clock and its data,
but 890 ``sg13g2_sdfrbpq_1`` clocked in every cycle keep their output
through the whole workload and draw 4.83 uW each (4.73 to 7.45), so nearly
all of a register's power is its clock.

Registers of each unit
----------------------

A flip-flop is behind a gate when its clock pin, traced back through buffers,
reaches an ``sg13g2_slgcp_1``. All the others reach a clock mux. 4,770 are
behind a gate, and 4,100 are clocked in every cycle: 4,054 see every edge of
``clk`` in the workload and 46 are on ``apb_pclk``. None behind a gate sees
every edge.

===============  ==========  ======  ========  ===========  ===========  =======
unit             flip-flops  gated   gated,    every cycle  every        uW each
                                     mW                     cycle, mW
===============  ==========  ======  ========  ===========  ===========  =======
u_write_select   448         0       0.000     448          2.287        5.10
u_port_saf       1,071       622     0.088     449          1.970        4.39
u_read_fanout    348         0       0.000     348          1.758        5.05
u_wbuf_cam       288         0       0.000     288          1.405        4.88
u_wbuf_adas      288         0       0.000     288          1.290        4.48
u_wbuf_cpu       288         0       0.000     288          1.255        4.36
u_rbuf_disp      242         0       0.000     242          1.102        4.55
u_arbiter        219         0       0.000     219          1.061        4.84
u_rbuf_adas      242         0       0.000     242          1.042        4.31
u_rbuf_cpu       242         0       0.000     242          1.033        4.27
u_port_adas      691         492     0.047     199          0.853        4.28
u_port_cpu       691         492     0.032     199          0.835        4.19
u_sequencer      145         0       0.000     145          0.809        5.58
u_port_cam       320         160     0.006     160          0.736        4.60
u_flop_buffer    2,327       2,176   0.449     151          0.706        4.67
u_port_disp      557         484     0.153     73           0.323        4.43
u_bist           55          0       0.000     55           0.264        4.79
u_regs           404         344     0.015     60           0.154        2.56
u_core_rst_sync  2           0       0.000     2            0.010        4.80
u_apb_rst_sync   2           0       0.000     2            0.004        1.75
**total**        8,870       4,770   0.790     4,100        18.894
===============  ==========  ======  ========  ===========  ===========  =======

The banks clocked in every cycle with the most power, and the signal in the
RTL that tells when their data is needed. Where a bank exists in several
units, the row sums them:

==========================================  =====  ======  ================================================
bank                                        flip-  mW      data needed when (RTL)
                                            flops
==========================================  =====  ======  ================================================
u_write_select.mouth_*                      288    1.372   that client's bit of ``steer[3]``, which becomes
                                                           the ``steer[4]`` that selects the mouth next
                                                           cycle (slot select)
u_port_*.g_write.take_data (4 ports)        288    1.264   the write data handshake, ``take`` and not
                                                           ``dropping``, which also sets ``take_valid``
                                                           (valid)
u_wbuf_*.a_capture_* (3 write buffers)      240    1.164   BIST only: port A never reads in function
                                                           (``a_ren`` is 0), so ``bist_active``
u_wbuf_*.b_capture_*                        240    1.075   ``b_read`` one cycle later (read enable), or
                                                           ``bist_active``; no register carries it yet
u_read_fanout.fill_data_*                   256    1.037   ``fill_next`` of that client, already the load
                                                           enable in the RTL (slot select)
u_wbuf_*.a_data                             216    0.935   ``intake_valid`` (write enable)
u_rbuf_*.a_capture_* (3 read buffers)       192    0.927   BIST only, ``bist_active``
u_rbuf_*.b_capture_*                        192    0.783   ``b_reading`` (read enable), or
                                                           ``bist_active``
u_rbuf_*.a_data                             192    0.770   ``fill`` (write enable)
u_port_saf.g_write.g_cross.data_pipe        144    0.645   ``take_valid`` for stage 0, ``valid_pipe[0]``
                                                           for stage 1 (valid)
u_read_fanout.beat_data                     64     0.600   ``dfi_rddata_valid`` (valid)
u_port_saf.g_read.g_cross.data_pipe         128    0.517   ``deliver_valid`` for stage 0,
                                                           ``return_pipe[0]`` for stage 1 (valid)
u_arbiter.credit                            80     0.475   none: each credit steps every cycle until it
                                                           reaches its cap
u_write_select.selected                     72     0.425   any bit of ``steer[4]`` (slot select)
u_arbiter.mirror_addr, mirror_write         105    0.437   that client's ``head_valid`` (valid)
u_port_*.head_addr (5 ports)                100    0.413   not read for this record
u_flop_buffer.wbuf_data                     72     0.373   the safety client's ``fetch``, two cycles
                                                           later; no register carries it yet
u_write_select.dfi_wrdata, dfi_wrdata_mask  72     0.416   ``selected`` was loaded (the next stage of the
                                                           same select)
u_flop_buffer.deliver_data                  64     0.254   ``deliver_read`` (read enable)
==========================================  =====  ======  ================================================

These rows hold 3,005 flip-flops and 13.88 mW of the 18.89 mW clocked in every
cycle, and the 2,825 with a qualifier 12.99 mW, 4.60 uW each. Two rows change
what the ports show. ``selected`` and the ``dfi_wrdata`` registers now return
to zero when no client is steered, and with a gate they would hold the last
write data outside a write phase. The Aisne-DMC interface, section DFI data,
gives ``dfi_wrdata`` as write data in the phases that ``dfi_wrdata_en`` marks
and states no value outside them. The sequencer's 145 registers are counters,
command outputs and a step pipeline, and none of its banks exceeds 0.09 mW.

The two power figures
---------------------

Integration is given two figures for full traffic on this layout. The
sign-off reports ``power_mw`` 33.951 (internal 25.83, switching 8.05, leakage
0.07 mW). The hand-off's full-traffic IR report (``make views-ir``, in the
views' reports) reads 40.56 mW (internal 32.45, switching 8.04, leakage
0.072 mW), with activity from the workload on 115,915 pins and 4,981 pins
without. They differ by 6.61 mW, all of it internal power. The cause is not
part of this record.

What the tables mean for release 1.1
------------------------------------

* Ties: 2,691 of the 3,860 ties serve one macro pin each, though each bit
  slice's six pins lie within 14.6 um.
* Reset: neither reset net is a tree, and the core reset's deepest register
  is 41 buffers down, 15 of them from the clock tree's setup repair, which
  began at a recovery end of that net.
* Hold: 2,456 of the 2,470 hold cells were put in at a 0.1 ns margin before
  extraction, and the ECO at 10 ps needed 14. 930 feed macro inputs.
* Repair buffers: global placement's design repair leaves 4,464 cells of
  33,051 um2, with 1,071 of the 3,445 ``buf_1`` in strings, and the setup
  repair at global route inserted 421 buffers with no failing end.
* Clock tree: the 647 leaves above the gates take 6.34 mW and the branches
  4.29 mW. The gated subtrees cost 0.11 mW.
* Clock gating: the banks of the last table with a qualifier hold 2,825
  flip-flops and 12.99 mW, 4.60 uW each while clocked in every cycle.

Not checked
-----------

The design repair inside global placement logs no reason per net, so its
cells carry the three limits together, and the placement repair's buffers for
crosstalk on reset nets and for edges into macros cannot be told from its
slew buffers by name. The split at global route rests on the design repair
taking the first 177 names. The floorplan column is read after the scan swap,
so it shows the tie repair and the swap together. A
flip-flop's internal power was not split between clock and data beyond the
quiet registers above. Distances are between cell centres, not routed. The
qualifiers were read from the RTL and not simulated, and neither the effect
of gated ``dfi_wrdata`` on the testbench nor the ports' ``head_addr`` was
examined. The hand-off IR report's difference from the sign-off was not
traced.
