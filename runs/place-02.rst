place-02: larger outline, denser timing-driven placement
========================================================

Two changes followed place-01. The core grew to 2,570 by 1,606 um (still
1.6:1), sized so that the cell area at placement plus about 12% for the clock
tree and hold repair gives 52% on the final layout. The macro channels went from
145 to 150 um, which leaves about 200 um of vertical slack under the southern
band, so its channel opens well above the 259 um keep-out. Global placement was
made timing-driven and its density raised from 0.50 to 0.65, so that each unit's
gates stay together instead of being spread over the free area.

The arbiter paths closed. The one path left was inside the write select::

    -0.182  u_write_select.steer[4][3]$_DFF_PN0_/Q -> u_write_select.selected[10]$_DFF_P_/D

===========================  ===============  ===============
figure                       place-01         place-02
===========================  ===============  ===============
WNS / TNS (slow, 5% derate)  -2.307 / -84.05  -0.182 / -0.182
hold WNS (ideal clocks)      -0.656           -0.667
utilization at placement     54.0%            49.7%
global placement overflow    not kept         0.099
===========================  ===============  ===============

Both changes were made in one run, so their shares of the gain are not known
apart. Not run: clock tree, routing.
