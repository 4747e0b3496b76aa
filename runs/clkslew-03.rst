clkslew-03: clock nets judged along their global routes and as routed
======================================================================

Release 1.5's derivative B failed ``check-clock-slew`` at one pin, in func,
shift and capture at the slow corner (run release-1.5)::

  over: clkbuf_8_3_0__00944_/A (sg13g2_buf_8) 0.194 ns
  CHECK FAIL func slow: worst clock slew 0.194 ns at clkbuf_8_3_0__00944_/A (sg13g2_buf_8), limit 0.190 ns (6_final.sdc), 1 of 12806 pins over

Cause
-----

The net ``clknet_7_4__f__00944_`` runs from an ``sg13g2_buf_16`` at (1436,
1402) in the CPU channel to a leaf buffer in the same channel and to the
``sg13g2_buf_8`` above at (1499, 1073) in the ADAS channel. Between the two
channels stand the ADAS write row and the CPU read row, which close Metal2
and Metal4, the only upright signal layers. The routed net goes east along
Metal5 to x = 1,988 um, beyond the field, down Metal4 and back west: about
1,500 um of wire for 646 um between its pins, 1,079 ohm and 0.197 pF. The
group 0 tree crosses the rows three times on the way from its mux to that
pin, because the tree builder places each level's buffer between its loads
and moves it out of the macro rows to the nearest free row.

The tree stage sized the tree from the placement estimate, which read
0.145 ns at that pin in the global route stage's database. The flow's
timing tool, run on the global route stage's databases of release 1.5, and
the sign-off extraction of the final layouts were compared on every clock net
(1,976 and 1,861 nets off the trunks, 38 and 45 trunk nets with their wide
routing rule):

=========================================  ==================  ==================
extraction less estimate, worst net         derivative B        ``aisne_dmc``
=========================================  ==================  ==================
off the trunks, placement                   +0.049 ns           +0.046 ns
off the trunks, global routes               +0.035 ns           +0.037 ns
off the trunks, larger of the two           +0.035 ns           +0.037 ns
trunks, placement                           +0.052 ns           +0.032 ns
trunks, global routes                       -0.102 to +0.051    -0.104 to +0.022
pins less than 100 um apart, placement      +0.021 ns           +0.023 ns
=========================================  ==================  ==================

The global routes see the detour: they put the failing net at 0.196 ns. On
the trunks they read up to 0.10 ns too high, since they do not price the
wide rule, and up to 0.05 ns too low where the detailed route left the
global one. No estimate before routing judges a trunk within 0.05 ns.

Fix
---

``flow/post_cts.tcl`` adds a pass after the tree's sizing by placement. It
routes the design globally, estimates every clock net from placement and
from the global routes, and holds each net off the trunks whose pins span
100 um or more to 0.153 ns, the limit less 37 ps, by the larger estimate:
the next size of its driver, or, under a largest cell, an ``sg13g2_buf_8``
at the middle of the global route to its worst load, on the first free
place between the route's first and last eighth. A pass after detailed
routing (``flow/post_route.tcl``) extracts the routed metal with the kit's
cut resistances, scales the capacitance by 1.12 as the final extraction
does, and holds every clock net, trunks included, to 0.180 ns in the same
way, with the changed nets routed again before the timing ECO. On release
1.5's derivative B that extraction read within 3 ps of the sign-off's at
every trunk. ``flow/clock_route.tcl`` holds the route walk and the split
that both passes use.

Since every net is judged again by these passes, the sizing by placement
keeps a gap of 37 ps off the trunks, where it kept 55 ps. That gap had
enlarged 88 drivers of derivative B and 62 of ``aisne_dmc`` more, and the
sign-off's power of the two levels' trial layouts fell by 0.13 and 0.12 mW
without them.

The first trial of the new layout of derivative B lost 45 ps of hold at 31
``dfi_wrdata`` ends in the timing ECO (-0.009 ns in func at the fast
corner): the output delays count from the register nearest the tree's mean
arrival, and the ECO's own cells moved that reference to a register that
arrives 45 ps later at the fast corner. The ECO now pads output port ends
to 50 ps, and 10 ps elsewhere.

Attempts not kept
-----------------

All on both levels from release 1.5's placements, at 4 threads. B is
derivative B and A the level ``aisne_dmc``.

- The global route pass on every clock net, trunks included, at 0.145 ns:
  25 and 18 nets split, worst pin 0.172 and 0.171 ns. Sign-off timing read
  clock skew 0.767 and 0.516 ns, port skew 0.467 and 0.265 ns and setup
  +0.487 and +0.564 ns (B, A): the trunks that the global routes overrate
  took buffers in series, and B fell under the +0.50 ns kept since release
  1.2.
- The wide rule on every level of the tree (the tree builder's
  ``-apply_ndr full``) with the old tree stage: 18 pins over, up to 0.200 ns,
  at the leaves behind B's clock gates.
- The tree builder's repair of standing trees after the global route pass:
  the pass after routing did not settle in five passes on B, and the latest
  register arrival rose to 2.763 ns (2.446 ns in release 1.5).
- The pass after routing alone, at 0.175 ns: 0.168 and 0.177 ns, and B's
  did not settle in five passes.
- The passes at 0.145 and 0.175 ns with the 55 ps gap, splits onto an
  ``sg13g2_buf_16`` behind a driver of size 16 with the trunks' wide rule on
  the new net (commit 73e0aaa): worst pin 0.167 and 0.170 ns, setup +0.722
  and +0.673 ns, hold +0.010 and +0.012 ns, clock skew 0.597 and 0.463 ns,
  but B drew 22.409 mW against its goal of 22.20 mW. Its clock power rose
  0.24 mW, 0.21 mW of it in thirteen ``sg13g2_buf_16`` at 16 uW each.
- The trunks' wide rule on a long net in place of a buffer: B's
  ``clknet_7_4__f__00944_`` then routed round the field's edge and read
  0.326 ns, and 0.450 ns after a split whose new net kept the rule.

Results
-------

``make layout``, ``make eco`` and ``make check-clock-slew`` at 4 threads on
commit d37ccd8, both levels; the power is the sign-off's power check on the
same layouts. The worst pin is the same in func, shift and capture.

=======================================  ================  ================  ================  ================
figure                                   B, release 1.5    B, clkslew-03     A, release 1.5    A, clkslew-03
=======================================  ================  ================  ================  ================
clock slew, slow                         0.194 ns          0.177 ns          0.177 ns          0.173 ns
pins over 0.19 ns, slow                  1                 0                 0                 0
drivers enlarged by placement            110               22                93                31
global route pass                        (none)            10 sized, 5 split (none)            8 sized, 2 split
pass after routing                       (none)            1 sized, 5 split  (none)            1 split
ECO delay cells for hold                 71                127               2                 10
setup, func, slow (flow timing)          +0.691 ns         +0.709 ns         +0.734 ns         +0.757 ns
hold, worst mode and corner              +0.010 ns         +0.016 ns         +0.022 ns         +0.017 ns
power at full traffic (sign-off)         22.131 mW         22.152 mW         21.664 mW         21.611 mW
clock power (sign-off)                   7.221 mW          7.209 mW          6.825 mW          6.772 mW
latest register clock arrival, slow      2.446 ns          2.700 ns          2.393 ns          2.544 ns
=======================================  ================  ================  ================  ================

The arrivals are those of ``make macro-clock`` on each final layout. The
final layouts' checksums are in eco/aisne_dmc_layout.sha256 and
eco/aisne_dmc_b_layout.sha256. The trial builds of commit 73e0aaa were made
twice, from copies of the placements and by make, with equal checksums.

Not checked
-----------

The sign-off's other figures of these layouts are in run release-1.6. The
global route pass sees the routes of one global routing, and the later
stages route again. The rise of B's latest register arrival by 0.25 ns was
not broken down by branch.
