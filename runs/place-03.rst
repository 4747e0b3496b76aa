place-03: current RTL on the place-02 floorplan
===============================================

The same floorplan and settings as place-02, on the RTL of commit db9e8e2. The
write select's steering path had been changed, and setup now meets at
placement at the slow corner with 5% derate and 0.215 ns of uncertainty.

The least slack is on the ``test_mode`` input into the display port's
asynchronous resets (0.130 ns), which rests on the input delay of 0 given to
``test_mode`` in the copy of the constraints used here. Between registers the
least slack is 0.861 ns, from ``u_regs.u_core.cfg_enable`` to the camera and
display ports' ``req_ready``, then 0.93 ns on the display read buffer's macro
outputs into their capture registers.

===========================  ===============================================
figure                       value
===========================  ===============================================
WNS / TNS (slow, 5% derate)  +0.130 / 0 ns
hold WNS (ideal clocks)      -0.663 ns
utilization at placement     49.6%
cells / macros area          720,999 / 1,327,761 um2
instances after placement    27,562 (8,810 scan flip-flops, 105 clock gates)
global placement overflow    0.0998
floorplan check              6 pass, chains not stitched yet
===========================  ===============================================

The placement picture is placement.png. Not run: clock tree, routing, hold
repair. The equivalence check of the synthesized netlist ran out of its budget
without an answer (see the tools notes), so equivalence is not shown.
