release-1.4: release 1.3 unchanged and derivative B in one make signoff
=========================================================================

``make signoff`` was run in one piece on a clean clone of commit 9d621ed,
with build/ empty, on 4 flow threads, and took 2 h 14 min 5 s, 64 min of it
in the kit's extra DRC rules on derivative B. It built the base and checked it
against run base-01's checksum (``base as signed off``), made release 1.2's
clamp and checked it against release 1.2's checksum (``revision as
released``), made release 1.3's pick stop with every other wire held and
checked it against release 1.3's checksum, recorded in this release
(``revision as released``), held the grid to the base's, wrote the views and
signed release 1.3 off. It then built derivative B from the patched copy of
the RTL, checked its layout against eco/aisne_dmc_b_layout.sha256 (``base as
signed off``), wrote its views and signed it off.

::

   SIGNOFF PASS aisne_dmc: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF OPEN aisne_dmc_b (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
   OPEN  goals        4 of 6 items passed, 0 s
           fail cell_area_um2: 7.8051e+05 (at most 7.728e+05) [open: 780,506 um2 of cells ...]
           fail power_mw: 22.447 (at most 22.2) [open: 22.45 mW at full traffic ...]

The clone stood outside the folder that holds the lock, so the lock check
was not applicable in it. It passes in the working checkout (``LOCK PASS``,
2 locked files) and in CI. Release 1.3's own checks all passed on its
layout, and so did derivative B's: scan shift through all 16 chains, the
four-state reset checks on the netlist and the RTL, shift IR, TopMetal2,
the scan enable tree, clock slew in every mode and corner, the TopMetal2
case and the floorplan check, 8 of 8 at each level. make signoff ends with
a failure (exit 2), since
derivative B's verdict is not SIGNOFF PASS. ``make signoff-b`` alone on
another clean clone of the same commit gave the same verdict and the same
figures in 88 min 36 s, the kit's extra DRC rules taking 64 min of them.

Release 1.3 against its release run (runs/release-1.3.rst): the same layout
checksum, setup +0.702 ns, hold +0.011 ns, power 21.66 mW, cell area
771,389 um2, full-traffic IR 0.60%, shift IR 1.02% (11.03 mV) and clock slew
0.181 ns, all as before.

Derivative B against release 1.3, target by target:

========================================  =============================  ==========================
target                                    derivative B                   release 1.3
========================================  =============================  ==========================
die area, 4,036,000 to 4,200,000 um2      4,117,322 um2                  4,211,340 um2 (own goal)
core aspect 1.25:1 within 2%              1.250:1                        1.600:1
utilization 52% within one point          52.2%                          50.9%
keep-out 259 x 259 um                     empty                          empty
pins, taps, TopMetal2                     as specified, 0 shapes         the same
DFI busy at least 75%                     79.4%                          79.4%
idle read latency at most 6               5 cycles                       5 cycles
setup, func at slow, at least +0.50 ns    +0.625 ns                      +0.702 ns
hold, every mode, slow and fast           +0.010 ns                      +0.011 ns
shift setup and hold                      +1.392 ns, +0.010 ns           +1.458 ns, +0.013 ns
IR at full traffic, at most 1.6%          0.77% (8.26 mV)                0.60% (6.43 mV)
IR in shift, at most 1.6%                 0.98% (10.56 mV)               1.02% (11.03 mV)
shift power at most 40.13 mW              38.43 mW                       38.06 mW
shift groups at most 25.9%, 10% apart     23.8/19.4/15.2/24.0%, 8.9%     24.1/19.5/15.1/24.1%, 8.9%
cell area at most 772,800 um2 (goal)      780,506 um2, missed            771,389 um2
power at most 22.20 mW (goal)             22.45 mW, missed               21.66 mW
hand-off IR power within 5%               22.34 mW, 0.5% below           21.57 mW, 0.4% below
reset trees at most 8 levels              7 and 3                        7 and 3
recovery, func at slow, +0.375 ns         +3.604 ns                      +4.025 ns
clock-path slew at most 0.19 ns           0.178 ns                       0.181 ns
DRC with extra rules, LVS, antennas       clean                          clean (drc-04)
global route overflow                     0                              1
detailed route                            clean                          clean
spare cells within 11,400 um2             11,360 um2, every register     11,360 um2
                                          in reach
wire length                               4,077,620 um (-0.2%)           4,086,610 um
clock skew                                0.508 ns (+52%)                0.334 ns
port register skew                        0.204 ns (-11%)                0.229 ns
macro clock insertion, func at slow       1.637 to 2.346 ns              1.405 to 1.814 ns
registers' mean clock arrival             2.357 ns (+28%)                1.836 ns
instances                                 30,882                         30,458
========================================  =============================  ==========================

The clock tree is the cause of each difference over 10%: on this floorplan
the tree builder keeps to buffers, the die is 191 um taller and branches
reach the enable channel 1.4 mm south of the CPU band (runs route-b01 and
area-b01). The smaller port register skew was not broken down.

Derivative B is not signed off. Its sign-off ran without the release bars,
since signoff/pending holds its two goals, and so ran the kit's extra DRC
rules too, which passed. CI on a clean clone of commit 9d621ed with an
empty HOME passed in 270 s: the model tests, the function checks, both
placements with their floorplan and equivalence checks, and both early
checks.

Not checked: crosstalk, dynamic IR and current density, as for release 1.3
(Aisne-DMC integration notes, section Not analysed). The floorplan check as
changed after commit 9d621ed, which takes the outline from the layout, was
run on both final layouts afterwards and passed, at 50.9% and 52.2%.
