route-04: the write select's merge gates and the straps' via stacks
=====================================================================

Global routing of route-03b ended 10 tracks over the adjusted capacity on
9 gcell edges. Detailed routing was clean. This run finds the cause and
judges a fix at global route, on a build of its own from commit 2577fdc,
with the flow at 4 threads. The baseline was rebuilt there from the
floorplan and from ``4_cts.odb``. Both gave the same ``4_cts.odb`` and the
same 10 tracks.

The fix is not in the flow. Commit eafc85a holds it on top of 27fd21a, and
its whole sign-off (runs/signoff-05.rst) passed every check but the record:
the overflow fell to 3 tracks, but setup in func at the slow corner fell
from +0.294 to +0.082 ns on a BIST compare path, and the static IR drop rose
from 0.56% to 0.72%. The change is kept below as it was tried, for the next
layout run. It does not reach zero on its own (see Not checked).

Cause
-----

The router's report of the last incremental route of ``5_1_grt`` gives no
layer, so the layer is inferred from the capacities. A horizontal edge of 23
tracks is Metal3 and Metal5 after their cuts, and a vertical edge of 17 is
Metal2 and Metal4::

  violation type: Horizontal congestion
      srcs: net:_01337_ ... net:u_write_select.mouth_cpu\[21\] net:u_write_select.mouth_cpu\[23\] ...
      comment: capacity:23 usage:25 congestion:2
      bbox = (2188.8000, 907.2000) - (2196.0000, 914.4000) on Layer -
  violation type: Vertical congestion
      srcs: net:clknet_5_3__f__00911_ net:net1567 net:net9839 net:net9871
      comment: capacity:3 usage:4 congestion:1
      bbox = (1260.0000, 1346.4000) - (1267.2000, 1353.6000) on Layer -

The overflowed edges fall into three groups:

==========================================  ==============  ==========================================
edges (x, y of the gcell, um)               tracks over     what is there
==========================================  ==============  ==========================================
horizontal, 2188.8, 907.2                   2               the ADAS channel's top row at the field's
                                                            east edge, under ``u_wbuf_adas.u_sram_mask``
vertical, x 2203.2 to 2318.4, y 900 to 936  6 (6 edges)     the east band beside the ADAS write row,
                                                            two of them at the strap at x 2271.7
vertical, 1260.0 and 1641.6, 1346.4         2               under the pins of ``u_wbuf_cpu.u_sram_hi``
==========================================  ==============  ==========================================

Of the 23 nets on the worst edge, 16 connect to 72 a22oi gates. Each gate
merges ``mouth_adas[i]`` and ``mouth_cpu[i]`` for the write select's
``selected`` register. The placement regions' vote put all 72 gates in the
``mouth_adas`` group. Each gate has two votes from each mouth, because each
mouth register is on its net twice (its output, and its scan input, which
holds its own output until the chains are stitched). The tie was settled by
the groups' names, because the ranking sorts them by name before it sorts
them by count.
The gates were therefore held in the ADAS channel's east mouth and placed
along its top edge (x 2061 to 2206 um, y 892 to 903 um). The CPU bus came
down the east side of the field and turned into the channel at its top east
corner. The merged bits then went back out, east and north to their nand2
gates in the east band, so 144 wires passed through the corner's gcells.

The vertical edges are part of a wider limit. Beside the ADAS write row
(y 915 to 1052 um), the Metal2 and Metal4 tracks of the east band's western
150 um are in use, 15 to 17 of 17 in each gcell, while the eastern half
uses 2 to 10. The mouth buses, the write select's inputs and the read
fanout's broadcast to the three bands run there. The TopMetal1 strap at
x 2271.7 to 2279.7 um has a via stack 7.67 um wide (19 cuts a level) at every
rail, which closes the Metal2 and Metal4 tracks of its 8 um column. Its two
gcells have 8 and 5 tracks where others have 17.

The last group is a pin-access hot spot. The tie cells of the tied macro
pins (one cell a pin), a clock buffer and a hold buffer sit under the write
row's pins, and the edges into the pin row have 3 to 6 tracks. These edges
move from run to run along the macro rows' pin edges, most often under the
CPU write row.

Fix
---

``flow/regions.tcl``. A cell that the vote gives to a mouth region, but
that also has a vote from another region, joins the east band, because such a cell joins a band to the write
select or the read fanout. Votes from units without a region do not count
for this rule. The 72 merge gates then go to the east band, and no cell of
any other mouth moves.

``flow/pdn.tcl``. The stacks between the rails and the TopMetal1 straps
have six cuts a level (``-max_columns 6``) and are 2.34 um wide. Every
crossing keeps its stack (4,422 on each level, as before). The router's
Metal2 and Metal4 resources grow by 7.8% (Metal2 713,601 to 769,302 tracks,
Metal4 711,863 to 767,564, before the cuts). The layer adjustments are
unchanged.

Runs
----

Each run restarts from the floorplan, since both changes act there. WNS is
the setup slack of the flow's report at global route.

======================================================  ========  ===========================================  =========
change                                                  overflow  where                                        WNS, ns
======================================================  ========  ===========================================  =========
route-03b                                               10        ADAS mouth corner, strap at 2271.7, CPU      +0.320
                                                                  write row pins
a tie in the vote leaves the cell free (not kept)       16        ADAS mouth corner and beside the write row   +0.399
                                                                  up to y 1030, because the gates went to the
                                                                  CPU read row's free slot and the channel
mouth cells with another region's vote to the east      5         beside the strap at 2271.7, ADAS read row    +0.108
band                                                              pins
via stacks of six cuts alone (not kept)                 8         ADAS mouth corner (3), beside the write      +0.342
                                                                  row, CPU write row pins
both, rule also counting units without a region (not    1         x 2217.6, y 907.2                            +0.420
kept)
both (the diff)                                         3         x 2203.2 and 2217.6, y 907.2, beside the     +0.457
                                                                  ADAS write row's southeast corner, and
                                                                  x 309.6, y 1346.4, the CPU write row's pins
======================================================  ========  ===========================================  =========

Every edge that is still over has free tracks and is one track over. The
rule that also counted units without a region moved two more cells, the
input gates of two ``fill_data_cpu`` registers, which belong at the mouth.
That it gave 1 track rather than 3 is noise.

The placement seed (``GLOBAL_PLACEMENT_ARGS=-random_seed N``) was varied to
estimate that noise. It is not part of the fix:

=======================================  =======  ======  ======  ======
tracks over, by seed                     default  2       3       4
=======================================  =======  ======  ======  ======
route-03b                                10       4       10      7
mouth rule alone                         5        5       4       6
via stacks alone                         8        5       4       2
both, rule with units without a region   1        1       0       2
both (the diff)                          3        3       1       5
=======================================  =======  ======  ======  ======

The horizontal edges at the ADAS mouth's corner (x 2188.8 um) are over in
every baseline draw and in three of four with the narrower stacks alone.
With the mouth rule they are over in two of twelve draws, by one track. The
strap's two columns at x 2271.7 um are over in seven of eight draws without
the narrower stacks and in none of twelve with them.

After global route
------------------

The diff's layout was taken through detailed routing, the flow's final
report and the project's ECO and per-mode timing script, in the same build:

==============================================  ===========  ===========
figure                                          route-03b    the diff
==============================================  ===========  ===========
detailed-route violations                       0            0
detailed-route wire length, um                  4,192,561    4,124,765
vias                                            271,994      268,880
final report, setup / hold, ns (before ECO)     +0.370 /     +0.380 /
                                                +0.007       -0.037
ECO hold delay cells                            9            42
after ECO, func slow setup, ns                  +0.359       +0.376
after ECO, worst hold of all modes, ns          +0.057       +0.047
after ECO, slew, capacitance, fanout failures   0            0
==============================================  ===========  ===========

Both layouts have the same two supply spacings on TopMetal1 that the router
does not count. Before the ECO, hold missed by up to 37 ps at inputs of
``u_rbuf_cpu.u_sram_hi`` at the slow corner, and by 6 ps at the
``apb_pwdata`` ends of ``refresh_interval[15]`` and ``init_wait[15]``. The
ECO's delay cells covered every one.

Not checked
-----------

Sign-off was not run on the changed layout. No figure here stands for it.
The narrower stacks change the grid's resistance. A rough run of the
router's own grid analysis, with cut resistances from the technology LEF, a
flat input activity and its default sources, read the worst drop 3 mV
higher (112 to 115 mV on VDD). Those absolute figures do not match
sign-off's model, so the static IR drop against the specification's 2% limit
(1.6% on route-03b) and the cuts' current density must be measured by
sign-off on the next layout. KLayout's DRC of the new via arrays, LVS, the
floorplan check script and the scan chain checks were not run. The ECO's
delay cells rose from 9 to 42, and its margins were not revisited. The
pin-access hot spots under the write rows remain, one track at a time. A
tie cell shared by the neighbouring tied pins of a macro could relieve them,
but it was not tried. The east band's western 150 um beside the ADAS write
row still uses 15 to 17 of 17 upright tracks a gcell, and half of the nets
there span more than 400 um, so a global route that stays at zero over
placement draws needs more room in that strip than these two changes give.

Change as tried
---------------

Against commit 2577fdc::

  diff --git a/flow/pdn.tcl b/flow/pdn.tcl
  index f384603..51e73a7 100644
  --- a/flow/pdn.tcl
  +++ b/flow/pdn.tcl
  @@ -17,7 +17,10 @@ set field_left [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
     expr { [[$inst getMaster] getType] eq "BLOCK" ? [[$inst getBBox] xMin] : [continue] } }]]
   set strap_offset [expr { fmod([ord::dbu_to_microns [expr { $field_left - [[$block getCoreArea] xMin] }]], 75.6) }]
   add_pdn_stripe -grid core -layer TopMetal1 -width 8.0 -pitch 151.2 -offset $strap_offset -extend_to_boundary
  -add_pdn_connect -grid core -layers {Metal1 TopMetal1}
  +# stacks of six cuts a level, not the nineteen that fill the strap's width. a stack that wide at every
  +# rail closes the Metal2 and Metal4 tracks of the strap's 8 um column, which beside the ADAS write row
  +# carry the buses between the channel mouths and the east band
  +add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 6

   # macros: Metal5 across their upright Metal4 supply pins
   define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} \
  diff --git a/flow/regions.tcl b/flow/regions.tcl
  index 5a605ed..842464e 100644
  --- a/flow/regions.tcl
  +++ b/flow/regions.tcl
  @@ -131,7 +131,10 @@ foreach inst [$block getInsts] {
   }

   # unnamed cells follow the groups of the cells that they share nets with, over nets of a few pins.
  -# cells of units without a region vote for none
  +# cells of units without a region vote for none. a cell whose votes name a mouth and another region
  +# links the band to the write select or the read fanout, so it goes to the east band with them. the
  +# groups' order settled such ties before, and put the gates that merge the ADAS and CPU mouths into the
  +# ADAS channel, whose corner both buses then had to round
   set widest_net 16
   for { set pass 1 } { $pass <= 30 } { incr pass } {
     set moves {}
  @@ -157,8 +160,13 @@ for { set pass 1 } { $pass <= 30 } { incr pass } {
       }
       if { [dict size $votes] } {
         set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $votes]]
  -      if { [lindex $ranked 0] ne "" } {
  -        lappend moves $inst [lindex $ranked 0]
  +      set winner [lindex $ranked 0]
  +      set regions [lsearch -all -inline -not -exact [dict keys $votes] ""]
  +      if { [string match mouth_* $winner] && [llength $regions] > 1 } {
  +        set winner east_band
  +      }
  +      if { $winner ne "" } {
  +        lappend moves $inst $winner
         }
       }
     }
