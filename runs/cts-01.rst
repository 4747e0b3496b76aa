cts-01: clock tree depth and the buffer distance
================================================

The first tree, built with the stock settings (``CTS_CLUSTER_SIZE`` 8,
``CTS_BUF_DISTANCE`` 100), met timing but was 26 to 45 levels deep, with
4,209 buffers for 8,710 sinks. The tree builder spent skew on timing, and the
registers lay 1.2 ns apart. It warned that it took a buffer distance of
151.2 um, because a shorter one would only deepen the tree, and reported a
latency of 2,408 to 3,631 ps, a skew of 1,223 ps and a largest slew at a
register of 85.5 ps.

Bounding the skew to 0.25 ns (cts-02, the tree options given on the command line) balanced the groups but left the depth
at 26 to 42 levels and the latency at 3.5 to 3.8 ns. A path from the port to
one register showed the cause: a buffer every 151 um on a trunk that wandered
from the north edge to the south and back, and the clock muxes moved from
beside the clock port into the field and copied six times. The tree builder's
floor for the buffer distance is 40 rows, and on this die it stacks levels.

The tree is now built without a buffer distance, with ``-no_gate_clones`` and
with the muxes locked where placement put them, beside the clock ports
(``flow/pre_cts.tcl``). Without the lock the muxes moved again and the skew
passed the bound (2.4 to 2.7 ns, 314 ps).

=======================  ===========  ===========  ===========
figure                   cts-01       cts-02       cts-03
=======================  ===========  ===========  ===========
clock cells              4,266        3,852        2,414
levels                   26 to 45     26 to 42     13 to 17
latency (tree's own)     2.41-3.63    3.51-3.78    1.83-2.11
setup WNS after repair   +0.460       +0.567       +0.569
hold buffers             2,268        3,308        1,972
instances                33,975       34,700       31,842
=======================  ===========  ===========  ===========

Setup and hold are repaired after the tree against the re-read constraints,
at both corners, with a hold margin of 0.1 ns. The register arrivals of
cts-03 at the slow corner, placement parasitics, functional mode:

=========  ========  ===========  ====
tree       flops     arrival ns   mean
=========  ========  ===========  ====
g0         2,007     2.07-2.22    2.15
g1         2,639     2.08-2.22    2.15
g2         2,327     2.07-2.22    2.16
g3         1,670     2.09-2.21    2.16
apb        167       1.35-1.38    1.36
macros     30        1.92-2.04    1.98
=========  ========  ===========  ====

Not checked: the trees in shift and capture, where each group is fed from its
own scan clock through the mux's other input.
