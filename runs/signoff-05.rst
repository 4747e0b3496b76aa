signoff-05: the route-04 change through a whole sign-off
========================================================

``make signoff`` was run in one piece on a clean clone of commit eafc85a,
which is commit 27fd21a with the change of runs/route-04.rst: cells that a
channel mouth and another region both claim go to the east band, and the
via stacks from the rails to the TopMetal1 straps have six cuts a level. It
ran beside signoff-04, from 12:26 to 16:28, with DRC taking 13,817 s. The
change did not go into the flow, because this run failed the record.

Global routing ended 3 tracks over the adjusted capacity, one on each of
three upright edges: two in the east band beside the ADAS write row's
southeast corner (x 2203.2 and 2217.6 um, y 907.2 um) and one at the CPU
write row's pins (x 309.6 um, y 1346.4 um). Detailed routing was clean.

Verdict
-------

Every check but the record passed, DRC and LVS included, and so did every
own check. The record failed on two figures that moved from those of the
signed-off layout::

  PASS  drc          3 of 3 items passed, 13817 s
  FAIL  record       44 of 46 items passed, 0 s
          fail excepted_endpoints: 10474, recorded as 10480 (within 0.02)
          fail setup_slack_ns: 0.0823, recorded as 0.29448 (within 0.143)
  SIGNOFF FAIL aisne_dmc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The setup margin is the real loss. The worst path in func at the slow corner
is now a BIST compare in the ADAS read buffer::

  setup/func/slow_1p08V_125C: 0.0823 ns (at least 0), u_rbuf_adas.bist_expect_pipe[2]$_DFF_P_/Q to u_rbuf_adas.bist_fail[1]$_DFF_PN0_/D

The project's ECO timing had read +0.376 ns on the probe's build of the same
change, so the sign-off's extraction and OCV take about 0.3 ns more from
this path than the flow sees. The endpoints under exceptions fell by six.
Neither figure was renewed in runs/signoff.csv, which keeps those of the
signed-off layout.

Figures
-------

========================================  ===============  ===============
figure                                    signoff-04       signoff-05
========================================  ===============  ===============
global-route overflow, tracks             10               3
setup, func slow, ns                      +0.294           +0.082
hold, worst of every mode and corner, ns  +0.014           +0.023
static IR drop, workload                  6.06 mV, 0.56%   7.78 mV, 0.72%
static IR drop, shift (own check)         7.05 mV, 0.65%   8.65 mV, 0.80%
power, workload run                       33.20 mW         33.18 mW
clock latency / skew, ns                  2.10 / 0.28      2.19 / 0.30
scan_en latest pin (own check), ns        4.643            5.257
cell area, um2                            790,879          792,641
placed cells                              32,588           33,178
wire length, um                           4,192,613        4,125,058
vias                                      272,016          269,021
DRC                                       clean            clean
========================================  ===============  ===============

The narrower stacks raised the static drop by about a quarter at both loads,
still well inside the specification's 1.6%. The new via arrays are clean in
the kit deck.

Next
----

The change stays out of the flow until the BIST compare path has margin
again. A layout with it must also renew the record (``--record``) before its
whole run, since the record is compared with the signed-off layout's
figures. runs/route-05.rst gives the next step for the overflow that remains.
