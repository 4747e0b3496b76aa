spares-01: spare cells in the release 1.1 flow
==============================================

This run puts the spare cells of the specification (section Floorplan, spare
cells) into the release 1.1 flow and measures what they cost. Each plan was
built in a build folder of its own from a clean synthesis at 4 threads:
``make ci-place``, ``make global-route``, ``make layout`` and ``make eco``.
Plans were judged at placement and global route, and then on the layout
after the ECO. The kept layout also got ``make hand-off-views`` (timing and
IR reports of both loads), ``make check-scan-enable`` and
``signoff run signoff/aisne_dmc.toml --only
structure,crossings,placement,routing,antenna`` into a folder of its own.

Plans
-----

Plan 1 (commit 9611aad) placed 30 clusters of the general mix, two AND2s in
each, 860 cells and 10,995.3 um2 with ties and diodes. It met every figure of
release 1.1 or better (table below). On its placement, though, the clusters
within the ECO distance (450 um) of the 16 bits of
``u_regs.u_apb.refresh_interval`` held as few as 12 AND2s for one bit and 2
NOR3s near the bits' centre, against the 16 AND2s and about three NOR3s of a
clamp on that field::

  AND2 within 450 of each bit: min 12 max 22

Plan 2 (commit 764f3cb) gives the five clusters of the north band, where the
register bank lies, ten AND2s, three NOR3s, four NAND2s, two inverters and two
buffers, 895 cells and 11,267.4 um2. Each bit then has 18 to 22 AND2s in
reach. Its layout, however, ended at +0.322 ns of setup in func at the slow
corner, below the release's +0.50 ns::

  Startpoint: adas_rdata_ready (input port clocked by clk)
  Endpoint: u_port_adas.g_read.avail[8]$_DFF_PN0_
     0.005    0.070    0.657    5.535 v input10512/X (sg13g2_dlygate4sd3_1)
                                  0.322   slack (MET)

Cause and fix
-------------

The port buffer of ``adas_rdata_ready`` was an ``sg13g2_buf_1`` after the
clock tree and a 0.66 ns delay cell after global route. The global route's
hold repair had padded the port's short paths (to ``rdata_valid``, 0.12 ns of
hold slack on the tree's estimate) at the buffer that they share with the
17 levels to ``g_read.avail[8]``, since that left the long path's setup above
its margin of 0. The path lies in the west band beside cluster ``west3`` but
holds no spare, and plan 1's draw had left the same buffer alone. The spares
changed the draw, not the path.

The repairs now keep 0.5 ns of setup, the release's floor in func at the slow
corner (``SETUP_SLACK_MARGIN`` in flow/config.mk, commit e7b6703), so that hold
padding never takes a path below it. With the margin the tree stage's setup
repair took the ports' paths from +0.341 to +0.588 ns, the buffer stayed an
``sg13g2_buf_1``, and the layout ends at +0.609 ns. Placement is unchanged,
since the margin acts from the tree on.

The sign-off's netlist reader then stopped on the first layout of the fix
(``structure`` and ``crossings``), since each tie net had its tie's name::

  ERROR: Cannot add cell `\spare_adas0_tielo_0' because a signal with the same name was already created

The nets are now ``spare_<cluster>_tielo_<n>_net`` (commit dae2cb0). The
layout is the same cell for cell and place for place, with the same timing
in all nine reports.

Before and after
----------------

Release 1.1's figures are those of its build, its hand-off IR reports and its
release run. Setup and hold are the flow's own timing after ``make eco``
(``eco_MODE_CORNER.txt``), hold the worst over the three modes at the three
corners. Cell area is every instance but the macros, fill and decap cells.
IR is from the views' reports at the slow corner, full traffic with the
workload's activity and shift at 50% toggle.

==========================================  ==============  ==============  ==============  ===================
figure                                      release 1.1     plan 1          plan 2          plan 2, margin
                                                                                            (kept)
==========================================  ==============  ==============  ==============  ===================
spare cells (area, um2)                     0               860 (10,995)    895 (11,267)    895 (11,267)
cell area, um2                              759,727         765,443         769,830         768,974
instances (without fill and decap)          29,682          30,408          30,374          30,371
utilization                                 50.7%           50.7%           50.8%           50.8%
placement WNS, ideal clocks, ns             -0.089          -0.346          -0.453          -0.453
setup after the tree's repair, ns           +0.401          +0.559          +0.341          +0.588
global route overflow, tracks               5               8               9               3
tightest global route area                  106%            102%            102%            110%
detailed route violations                   0               0               0               0
hold buffers, tree and global route         1,827           1,756           1,665           1,632
ECO delay cells for hold                    9               8               40              44
setup, func, slow, ns                       +0.621          +0.707          +0.322          +0.609
hold, worst, ns                             +0.012          +0.015          +0.012          +0.010
IR, full traffic (power)                    0.573% (21.67)  not run         not run         0.605% (21.55 mW)
IR, shift (power)                           1.017% (38.63)  not run         not run         1.036% (38.60 mW)
farthest register from a cluster, um        \-              330.7           328.2           328.2
AND2s within 450 um of a refresh bit        \-              12 to 22        18 to 22        18 to 22
==========================================  ==============  ==============  ==============  ===================

The hold buffers of plans 1 and 2 are the tree's and the global route's
counts from their logs (491 + 1,265 and 663 + 1,002). The overflow edges of
every plan lie at the ADAS channel's west end (x 302.4 um, y 907.2 um) and
east of the ADAS write row's southeast corner (x 2196 to 2246 um, y 907 to
929 um), as in release 1.1, and none by a cluster. The tightest area of
plans 2 and 3 is the column gap between the CPU write row's 256x32 macros
(x 1036.8 to 1065.6 um, y 1411.2 to 1440.0 um), 106% in release 1.1 too.
The channel clusters ``cpu1``, ``adas1`` and ``cam1`` stand at that gap's x,
and ``north1`` 23 um west of it.

The kept layout's worst hold ends are at the fast corner: +0.010 ns in
capture, +0.012 ns in shift and +0.021 ns in func. The views' own timing
reads +0.605 ns of setup in func at slow.

Spares and their checks
-----------------------

The floorplan check on the kept layout::

  PASS             spare cells        895 cells in 30 clusters, 11267.4 um2 with ties and diodes (30 a21oi, 100 and2, 35 buf, 60 diode, 35 inv, 30 mux2, 95 nand2, 30 nand3, 90 nor2, 40 nor3, 30 o21ai, 30 or2, 60 sdfrbpq, 30 slgcp, 200 tielo), 0 in use
  PASS             spare distance     328.2 um from u_wbuf_adas.a_capture_hi\[10\]$_DFF_P_ to cluster adas1, the farthest register from its nearest cluster (limit 350 um)
  PASS             spare ties         200 tie nets of at most 8 pins, each cell within 40 um of its tie (cell centres)
  PASS             spares off chains  no spare cell on a scan chain
  PASS             spare clocks       90 spare flip-flops and clock gates, none on a clock net

The farthest spare is 17.5 um from its tie. The 895 spares stand FIRM with
the same cell and place in the placement, after the tree, in the routed
layout and after the ECO, and their 200 tie nets hold the same pins in the
placement and after the ECO. The 11,267.4 um2 are 1.48% of release 1.1's cell
area. The spares raised the cell area by 9,247 um2, since the repairs of this
draw added 2,020 um2 less than release 1.1's.

The check was seen to fail on bad inputs: the placement's DEF with cluster
``adas2`` taken out (472.3 um from ``u_wbuf_adas.a_capture_hi[23]``, exit 1),
the same DEF with ``SPARE_REGISTER_DISTANCE`` at 300 um (328.2 um, exit 1),
one input of ``spare_north2_and2_0`` moved onto a register's net (``1 in use
in the base``, exit 1) and a spare flip-flop's clock moved onto the output of
group 2's clock mux (``in use`` and ``on a clock net``, exit 1). With
``--allow-used-spares`` the last two pass.

``make ci-place`` passes with the spares: the equivalence check of the placed
netlist ends EQUIVALENT, and lets off the 60 spare flip-flops as cells that
only load a net. ``make early`` passes the sign-off's constraint checks, so
the sign-off does not count the spare flip-flops' tied clocks as unclocked
registers, while the placement check's ``check_setup`` does and accepts them
by name. ``check-scan-enable`` failed on the kept layout (9,015 of 9,105 SCE
pins reached) until it left out the spares, whose SCE is tied (commit
eaadd35), and then passed in its three sessions. The reset tree stage
stopped on plan 1's first placement, since the core synchronizer's next
flip-flop on its chain drives an inverter, and now skips that SCD load
(commit 674236f).

Sign-off
--------

On the layout of commit dae2cb0, ``--only
structure,crossings,placement,routing,antenna``::

  PASS  structure    7 of 7 items passed, 11 s
  PASS  placement    3 of 3 items passed, 19 s
  PASS  crossings    9 of 9 items passed, 30 s
  PASS  antenna      1 of 1 items passed, 33 s
  PASS  routing      6 of 6 items passed, 401 s
  SIGNOFF PARTIAL aisne_dmc (not signed off): 5 passed; not run: ...

The spares raise nothing there. The structure check's notes name only the
items that signoff/aisne_dmc.toml lists (8 latches, 8 constant outputs and
12 unread inputs), none of them a spare, and it passes the spares' open
outputs, tied inputs and tied flip-flops without a finding.

Not run
-------

The sign-off's timing, power, IR, DRC, LVS and equivalence checks, the whole
sign-off and the own checks other than ``check-scan-enable`` and
``final-floorplan`` were not run. IR was not run on plans 1 and 2. Each plan
was built in one placement draw. The views and the IR were written on both
layouts of the kept plan, before and after the tie nets were renamed, with the
same figures.
