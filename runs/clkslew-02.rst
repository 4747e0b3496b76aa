clkslew-02: clock tree sized to the clock-path slew limit
=========================================================

On the layout of 35d2da1 (the settings of run area-01) ``check-clock-slew``
failed at the slow corner in func, shift and capture, with 17 of 13,357 pins
over 0.19 ns. All of them were on nets above the registers::

  over: clkbuf_leaf_18__00944_/A (sg13g2_buf_2) 0.224 ns
  over: clkbuf_6_3_0__00944_/X (sg13g2_buf_1) 0.224 ns
  over: macro_clock20438/A (sg13g2_buf_2) 0.224 ns
  over: clkbuf_leaf_7__01053_/A (sg13g2_inv_4) 0.207 ns
  over: clkbuf_3_0__f__01053_/Y (sg13g2_inv_4) 0.197 ns

The first three hang on two ``sg13g2_buf_1`` of group tree ``_00944_`` at
level 6, one of which also drives a macro's clock leaf moved up the tree. The
others are the two ``sg13g2_inv_4`` branches of gated tree ``_01053_``. The
tree builder aims at the registers and leaves these nets unsized, and the
repairs do not see a ``-clock_path`` limit.

Cause and fix
-------------

The tree stage's database of that layout was timed at the slow corner with the
placement's wire estimate, and every clock pin compared with the final
extraction. Off the trunks, on nets with a driver that has a larger size, the
extraction read up to 55 ps more than the estimate (``clknet_6_3_0__00944_``
0.170 against 0.224 ns, ``clknet_3_0__f__01052_`` 0.131 against 0.186 ns).
On the trunks, which have a routing rule of their own, and under
``sg13g2_buf_16`` and ``sg13g2_inv_16`` it read at most 21 ps more, and the
clock muxes at most 1 ps more.

``flow/post_cts.tcl`` now sizes the tree after the SRAM clocks are moved and
before the stage's repair, so that hold is repaired on the final tree. A net
whose worst pin reads over 0.135 ns (0.169 ns on a trunk or under a largest
cell) gets the next size of its driver, with the estimate renewed after each
pass. A net of several loads under a largest cell would be split, its far
half of loads on an ``sg13g2_buf_8`` halfway from the driver to their centre.
In this run none was, and one trunk net with a single load was reported::

  [WARNING FLW-0996] clock net of clkbuf_2_0_0__00945_ (sg13g2_inv_16) reads 0.171 ns at the slow corner, with no larger driver
  [INFO FLW-0997] clock nets over 0.135 ns (trunks and largest drivers 0.169 ns) at the slow corner: 95 drivers resized, 0 nets split

That net's load read 0.133 ns after extraction. The 95 drivers (45 leaves and
2 macro clock leaves among them) went 51 from ``sg13g2_buf_2`` to ``_4``, 19
``sg13g2_inv_2`` to ``_4``, 13 ``sg13g2_inv_4`` to ``_8``, 4
``sg13g2_buf_8`` to ``_16``, 3 ``sg13g2_inv_8`` to ``_16``, 3
``sg13g2_buf_1`` to ``_2`` and 2 ``sg13g2_inv_1`` to ``_2``, for 586 um2. No
clock mux was resized.

Results
-------

``make layout`` and ``make eco`` at 4 threads, then ``make check-clock-slew``.
The worst slew in ns at any clock pin, and at an end pin in parentheses, is
the same in func, shift and capture.

===============================  ===============  ===============
figure                           35d2da1          clkslew-02
===============================  ===============  ===============
clock slew, slow                 0.224 (0.149)    0.178 (0.136)
clock slew, typical              0.139 (0.096)    0.123 (0.087)
clock slew, fast                 0.099 (0.063)    0.109 (0.059)
pins over 0.19 ns, slow          17               0
check-clock-slew                 fail (3 of 9)    pass (9 of 9)
setup, func, slow                +0.534 ns        +0.621 ns
hold, worst of all modes         +0.011 ns        +0.012 ns
hold cells at the tree stage     776              756
ECO delay cells                  12               9
delay cells, final               1,018            954
cell area                        758,936 um2      759,727 um2
===============================  ===============  ===============

The cell area is the sum of the LEF areas of every instance of the ECO's
``6_final.def`` but the macros, fill and decap cells. The worst pin at slow is
now ``clkbuf_leaf_0__01052_/A`` (``sg13g2_inv_4``), whose net the estimate put
at 0.131 ns, 12 ps inside the limit.

Not checked
-----------

Sign-off was not run on this layout, so its power, clock skew and the
remaining checks are not measured. No ECO step was added for clock slew,
since the tree stage alone passed the check. The split of a net was run only
on the tree stage's database of 35d2da1 with the threshold under the largest
cells lowered to 0.13 ns, not in the flow. There it split 12 nets in four
passes, and the trunk net of ``clkbuf_3_0_0__00945_`` went from 0.166 to
0.136 ns in the estimate. A buffer at the far loads' centre, tried first,
lowered that net by 10 ps and left ``clkbuf_6_5_0__00919_``'s at 0.165 ns
over four passes, so the buffer goes halfway there.
