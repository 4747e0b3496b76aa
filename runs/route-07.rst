route-07: the closing layout
============================

This run brings together the changes made after signoff-04 and judges the
layout that they give. The RTL has the two-stage BIST compare, the new shift
clock groups and the SRAM controls held by ``test_mode`` (README, section RTL
freeze). The flow has the route-04 change, the decoupling cells of route-06
and the ECO that times as sign-off does (timing-01). Three causes of lost
setup or overflow were found on the way and fixed in the floorplan scripts.
Every layout here ran at 4 threads, and placement draws 2 and 3
(``GLOBAL_PLACEMENT_ARGS=-random_seed N``) were run only to measure the noise.
The default draw is the layout that ships, and a clean build of commit
f577a88 gave it again bit for bit (the same ``5_route.odb``).

Capture registers far from their macros
---------------------------------------

With the RTL and flow changes alone, setup in func at the slow corner was
+0.227 ns after the ECO, on a read buffer's capture register::

  u_rbuf_cpu.u_sram_hi.u_macro/B_DOUT[5]   5.580  7.389 ^
  rebuffer21243/X (sg13g2_buf_1)           0.634  8.023 ^   0.122 pF, 0.770 ns slew
  u_rbuf_cpu.b_capture_hi[5]/D             0.038  8.061 ^   setup time 0.518
                                                    0.227   slack (MET)

The register stood at (233, 1285) um in the west band, 900 um from its pin.
The region vote in ``flow/regions.tcl``, meant for unnamed gates, also took
the named registers of units without a region. A capture register has one net
to its port's delivery register and none to a region of its own, so 65
registers of each read buffer went to its port. The vote now skips named
registers, as its comment said. The port regions lost 65 cells each, global
route ended with no overflow (from 4 tracks) and setup read +0.298 ns after
the ECO.

The display port's queue count
------------------------------

The change of the SRAM wrappers gave a new draw, in which global route ended
5 tracks over with +0.378 ns of setup. Over two more draws the same flow gave
-0.152 ns and +0.393 ns. Every miss was at ``u_port_disp.req_ready`` or
``queue_count[3]``. The path runs from ``disp_req_valid`` in the west band to
an a22oi at x 2194 um in the east band, back to an or2 at x 357 um, east again
to an a221oi at x 2158 um and back to the register, about 7,400 um of wire in
inverter chains. The gates that count the queue take ``u_arbiter.grant[1]``
one hop away and the port's handshake two hops away, so the vote's first pass
gave them to the east band. A gate that a port votes for now stays with that
port, because a path from the port's pins has what the 2.9 ns input budget
leaves of the cycle, where a path from the arbiter's register has all of it.

Stacks under the field's edge straps
------------------------------------

The port rule kept the count logic at the port, but global route ended 12 and
13 tracks over, at the ADAS channel's west end (x 302.4 um, y 871 to 907 um)
as well as the east band beside the ADAS write row (x 2196 to 2253 um, y 907
to 936 um). Of the 148 nets that cross y 914.4 um between x 2196 and 2260 um
on Metal2 and Metal4, 56 are write select mouth bits and 32 broadcasts to the
three mouths. The TopMetal1 straps along the field's edges (VDD at x 306.08
to 314.08 um, VSS at x 2196.08 to 2204.08 um) stand over the halo, but every
channel's rails pass under them, and each rail took a stack 2.34 um wide
there, 191 stacks in all. The gcell at x 2196 um kept 9 of 17 upright tracks.
``flow/supply_pins.tcl`` now removes the rail stacks under those two straps
within the field's height (955 vias). The channels' rails are fed by the
other straps.

Before and after
----------------

Overflow is in tracks over the adjusted capacity at the end of global
routing. Setup and hold are the flow's timing after the ECO, which reads
sign-off's extraction. Hold is the worst over every mode at the fast corner.

==================================  ===================  ======================  ===================  ==============
flow                                overflow, tracks     setup func slow, ns     worst hold, ns       ECO delay cells
                                    (draws 1 / 2 / 3)    (draws 1 / 2 / 3)       (draws 1 / 2 / 3)    (1 / 2 / 3)
==================================  ===================  ======================  ===================  ==============
RTL and flow changes, vote fixed    5 / 4 / 1            +0.378 / -0.152 /       +0.011 / +0.012 /    113 / 5 / 8
                                                         +0.393                  +0.011
with the port rule                  12 / 12 / 13         +0.414 / +0.357 /       +0.010 / -0.003 /    18 / 98 / 40
                                                         +0.425                  +0.012
with the stacks removed only        2 / 0 / 2            -0.149 / -0.142 /       +0.008 / +0.010 /    20 / 46 / 35
                                                         +0.437                  +0.010
with both (commit f577a88)          2 / 12 / 9           +0.321 / +0.399 /       +0.015 / +0.007 /    14 / 48 / 2
                                                         +0.409                  +0.033
==================================  ===================  ======================  ===================  ==============

Both changes together are the only flow in which every draw met setup and
hold after the ECO. The shipped draw ends 2 tracks over, at x 302.4 um and at
x 2203.2 um, both at y 907.2 um, each edge with free tracks, and detailed
routing is clean. Its layout holds 33,382 cells of 801,518 um2 (51.7% with
the macros), and 65,969 ``sg13g2_decap_8`` and 4,290 ``sg13g2_decap_4`` cells
of 2.42 nF.

Not checked
-----------

The overflow of the other two draws (12 and 9 tracks) was not traced edge by
edge. The IR drop with the stacks removed was read only in the sign-off run
that follows (signoff-06) and the own shift IR check. DRC of this layout was
not run: the kit deck's extra rules take about four hours.
