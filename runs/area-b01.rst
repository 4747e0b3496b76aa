area-b01: derivative B's cell area and power goals, three attempts
===================================================================

The sign-off of derivative B's layout 6 (run route-b01) passed every check
but its goals and the record, which then had no row for the level:

::

   FAIL  goals        4 of 6 items passed, 0 s
           fail cell_area_um2: 7.8262e+05 (at most 7.728e+05)
           fail power_mw: 22.9 (at most 22.2)
   SIGNOFF FAIL aisne_dmc_b (not signed off): 28 passed; failed: goals, record

The goals are release 1.3's, 772,800 um2 of cells and 22.20 mW at full
traffic, and release 1.3 meets them by 1,411 um2 and 0.54 mW. By cell
class, against release 1.3's final layout (cells of no fill or decap):

=================  ==================  ==================  ==================
class              release 1.3         derivative B, A     derivative B, B
=================  ==================  ==================  ==================
clock tree         2,057  24,694 um2   1,857  33,169 um2   1,832  32,251 um2
hold cells         1,067   7,800 um2   1,394  10,239 um2   1,336   9,774 um2
ties               1,610  11,685 um2   1,765  12,810 um2   1,765  12,810 um2
port buffers       822     6,024 um2   908     6,611 um2   904     6,601 um2
repair buffers     5,862  46,109 um2   5,795  42,100 um2   5,835  42,421 um2
logic              7,271  76,573 um2   7,320  77,259 um2   7,319  77,199 um2
=================  ==================  ==================  ==================

The sign-off splits the power the same way: the clock takes 7.71 mW in
attempt A against 6.64 mW in release 1.3, and the sequential and
combinational power are within 0.02 mW of release 1.3's. The excess is the
clock tree's. The tree builder keeps to buffers on this floorplan, with 722
``sg13g2_buf_8`` in attempt B, where on release 1.3's floorplan it built its
tree of ``sg13g2_inv_4`` (1,011 of them) with the same options
(tools/README.rst, section Clock tree), and the taller die and the enable
channel's branches lengthen it.

Three attempts were made, each with its cause:

- A. Clock nets that cross a macro row kept 0.10 ns under the clock-path
  limit in the tree stage's slew pass, and the intake and capture gates
  copied into the enable channel (layout 6 of run route-b01). The pass
  resized 149 clock drivers and split 27 nets.
- B. The same without the wider margin, since the gate copies remove the
  gated branches that crossed the rows. The pass resized 133 drivers and
  split 2 nets, and the worst clock pin still reads 0.178 ns at the slow
  corner.
- C. As B, with the tree builder's cell list naming inverters as well as
  buffers, of which release 1.3's tree was built. It built an inverter tree of
  2,114 cells and 28,036 um2, but the layout took 2,172 um2 more hold cells,
  and six clock pins read up to 0.240 ns at the slow corner and 0.186 ns at
  the typical one, over the limits of 0.19 ns and of the sign-off's clocks
  check (0.150 ns at typical).

=========================  ===========  ===========  ===========  ===========
figure                     A            B            C            goal
=========================  ===========  ===========  ===========  ===========
cell area, own count       781,894 um2  779,782 um2  780,615 um2
power at full traffic      22.90 mW     22.45 mW     22.29 mW     22.20 mW
clock power                7.71 mW      7.26 mW      7.14 mW
setup, func at slow        +0.728 ns    +0.628 ns    +0.551 ns    +0.50 ns
hold, worst                +0.012 ns    +0.010 ns    +0.011 ns    0
clock slew at slow         0.166 ns     0.178 ns     0.240 ns     0.19 ns
global route overflow      1            0            0            0
=========================  ===========  ===========  ===========  ===========

The own count leaves out the antenna diodes and the spare cells' ties that
the sign-off counts. Attempt B is kept: it has the lowest area and, of the
two that meet every other target, the lower power. Both goals stay open in
signoff/pending with B's figures and this cause, derivative B's run ends
without the release bars, and the README says that derivative B is not
signed off. A tree of inverters that also meets the slew limit, or a floor
plan whose enable channel needs no tree branch of its own, are the ways
left, and neither was tried.
