clkslew-01: clock-path slew on the final layout
===============================================

The flow sets ``set_max_transition 0.19 -clock_path`` before the clock tree,
and the limit stays in the final constraints (``6_final.sdc`` and the
hand-off's ``aisne_dmc.sdc``). The own check ``check-clock-slew`` measures it
on the final layout. In each mode (func, shift, capture) at each corner (slow,
typical, fast) it reads the ECO's DEF, the corner's extraction from
``parasitics/`` and the corner's libraries as the ECO's timing loads them,
propagates the clocks of ``constraints/MODE.sdc``, and reads the worse edge's
slew at every pin that a clock reaches: the clock ports, the clock muxes,
buffers, clock gates and delay cells, and the register, latch and macro clock
pins. It fails when a pin is over the limit, when the final constraints hold
no ``-clock_path`` limit or one it cannot read, or when a register clock pin is
not on the network. The nine sessions take about 80 s, three at a time, each
under 0.9 GB.

The timing tool's own slew report does not replace it. On the layout of run
clocktree-01, with the same limit set by ``set_max_transition 0.19
-clock_path [all_clocks]``, it counted no violation at the slow corner, while
the pin below read 0.198 ns. With the limit on the whole design it counted
39,565.

Results
-------

Worst slew in ns at any pin of the clock network, and at an end pin (register,
latch or macro clock pin) in parentheses. Func, shift and capture read the same
worst pins, since all three use the trees below the clock muxes.

=====================================  ==============  ==============  ==============  ========
layout                                 slow            typical         fast            verdict
=====================================  ==============  ==============  ==============  ========
release 1.0, limit given as 0.19       0.173 (0.120)   0.128 (0.075)   0.101 (0.049)   pass
gating-01, limit given as 0.19         0.179 (0.119)   0.133 (0.075)   0.107 (0.049)   pass
clocktree-01 (3f8ac54)                 0.198 (0.143)   0.158 (0.093)   0.132 (0.061)   fail
build of 90177d4                       0.219 (0.147)   0.179 (0.095)   0.150 (0.062)   fail
=====================================  ==============  ==============  ==============  ========

Release 1.0 and gating-01 were built without the limit, so their final
constraints hold none and the check fails on them as it stands. They were
measured with ``CLOCK_SLEW_LIMIT=0.19``. The clock network holds 12,642 pins
in func and 12,645 in shift and capture on clocktree-01 (8,908 register, latch
and macro clock pins, 1,851 cells of the trees), and 13,001 and 13,005 on the
build of 90177d4. Every register clock pin is on the network in every mode. At
the typical corner the end pins of clocktree-01 read 93 ps, the figure of
that run.

Both layouts with the limit fail at the slow corner in all three modes, on
nets above the leaves, and pass at typical and fast::

  clocktree-01  over: clkbuf_4_0_0__00909_/A (sg13g2_buf_16) 0.198 ns
  90177d4       over: clkbuf_leaf_92__00945_/A (sg13g2_buf_4) 0.219 ns
  90177d4       over: clkbuf_0__00924_/A (sg13g2_buf_8) 0.193 ns
  90177d4       over: u_clk_mux_g2.u_cell/X (sg13g2_mux2_1) 0.193 ns

On clocktree-01 the pin is the far load of ``clknet_3_0_0__00909_`` in group
3's tree, an ``sg13g2_buf_16`` at (1917, 743) um driving 0.228 pF of wire to
a second ``sg13g2_buf_16`` 885 um away and two ``sg13g2_buf_2``. On the build
of 90177d4 the leaf buffer ``clkbuf_leaf_92__00945_`` sits at (1396, 716) um,
about 320 um north of the six other leaves of its ``sg13g2_buf_16`` driver,
on 0.201 pF of wire. Group 2's clock mux, an ``sg13g2_mux2_1``, drives the
root ``sg13g2_buf_8`` of its tree at 0.193 ns. The tree builder aims at about
146 ps at the registers, and the end pins meet that, but the nets above the
leaves are not held to the limit. Both layouts are left as they are here: the
fix belongs to the clock tree stage.

Seen to fail
------------

- A copy of clocktree-01's DEF with leaf ``clkbuf_leaf_121__00909_`` changed
  from ``sg13g2_buf_2`` to ``sg13g2_buf_1``: its output and its eight
  flip-flop clock pins read 0.267 ns at slow, 10 pins over in each mode
  against 1, and 0.171 ns at typical.
- ``CLOCK_SLEW_LIMIT=0.05`` on clocktree-01: every session fails, 11,170 pins
  over in func at slow and 2,718 at fast.
- gating-01's layout as built: ``6_final.sdc sets no set_max_transition
  -clock_path`` in each session.
- A copy of clocktree-01's ``6_final.sdc`` with the limit of ``clk`` written
  as ``$clock_limit``: ``unparsed clock-path limit`` in each session.

Not checked
-----------

The check was not run inside a whole ``make signoff``. The build of 90177d4
was matched to that commit by its layout inputs' stamp only. No fix of the
tree was tried.
