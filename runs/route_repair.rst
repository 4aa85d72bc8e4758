Repair on the extracted routes (R2, R3)
=======================================

R2 ran ``make flow`` from a clean build folder at commit 6d2bcb1, on 8
threads, and reached the detailed route in 53 minutes. Its final stage then
stopped, because by then the committed ``final.tcl`` read the database of the
new repair steps, which R2 did not have. R2's routed database served as the
trial of those steps. R3 is the run of commit 1fe56fb. Its stages through scan
stitching are R2's, whose scripts and settings are the same in that commit,
and it ran from the clock tree stage to GDS in 1 hour 30 minutes on 8 threads.

What R1 had shown
-----------------

R1 missed setup by 83.6 ps and hold by 50.8 ps on its extracted routes. Its
repair at global route had met both (setup +0.03 ps, hold +8.0 ps), and the
routed result read them quite differently. Part of that was the clock-net
estimate: R1's trunk and tap nets were named like the buffers that drive them,
so the extraction's node names (``clock_trunk_1_1:25``) read as instance pins
and those nets went without parasitics in timing (sign-off's parasitics check
listed 21 of them). Commit 1ff71b5 had already renamed the buffers, and R2's
extraction annotates every net.

With the clock nets on M4 to M7, R2 routed much closer to its global-route
estimate than R1:

========================  ==========  ==========  ===========  ===========  ============
R2, stage                 Setup WNS   Setup TNS   Hold FF      Hold SS      clk_core skew
========================  ==========  ==========  ===========  ===========  ============
Clock tree, repaired      -0.1 ps     -0.1 ps     +4.0 ps      +17.9 ps     36.3 ps
Global route, repaired    -10.7 ps    -106 ps     +3.2 ps      +15.5 ps     53.4 ps
Detailed route, extracted -22.1 ps    -411 ps     +2.0 ps      +15.6 ps     58.4 ps
========================  ==========  ==========  ===========  ===========  ============

The estimate and the extraction still disagree most on the clock trees, whose
local groups spread by 40 ps more on the routes than at placement. The repair
therefore moved to the routed database, in steps that each extract in a
session of their own and route their changes again (``flow/README.md``).

The repair steps
----------------

The balancing step measures the mean latency of each local tree of clk_core
on the extracted routes and adds or removes delay buffers at its root. In R2
the latest group was one whose tree-stage delay buffer had proved too much, so
the step now aims at the latest group without such buffers and takes them out
of later groups. A dry run on R2's routes gave 47.2 ps of skew and a worst
insertion of 346.6 ps, from 58.4 and 351.1 ps.

The setup and hold step then repairs on the extracted routes. In R2 it first
ran the detailed route in the session that repaired, where the router used
17 GB at 4 threads and stopped in its fifth iteration::

    [ERROR DRT-1231] Pin lms.bases\[2\].taps_of_basis\[0\].lms_tap.select\[3\]\[2\]$_SDFF_PP0_/D does not have access point

Routed in a session of its own, it stopped on the same pin, so R2 has no
repaired database. The cause (a new or resized cell beside that flop) was not
analysed further. R3's repair step routed without it.

R3
--

==========================  ==========  ==========  ===========  ===========  ============  ============
R3, stage                   Setup WNS   Setup TNS   Hold FF      Hold SS      clk_core skew  Hold buffers
==========================  ==========  ==========  ===========  ===========  ============  ============
Clock tree, repaired        -0.1 ps     -0.1 ps     +4.0 ps      +17.9 ps     36.3 ps       1.33%
Global route, repaired      -13.5 ps    -301 ps     -8.1 ps      +16.1 ps     66.6 ps       1.79%
Detailed route, extracted   -26.6 ps    -767 ps     -11.9 ps     +14.2 ps     75.6 ps       1.79%
Balanced, extracted         -34.2 ps    -2,051 ps   -3.3 ps      -2.0 ps      53.9 ps       1.79%
Repaired, final extraction  -14.2 ps    -233 ps     +7.7 ps      +8.2 ps      54.1 ps       2.01%
==========================  ==========  ==========  ===========  ===========  ============  ============

These are the flow's own figures at SS and FF, with the flow's SDC (scan_en
free, both modes at once) and the derates. The repair step had reached +0.1 ps
of setup on the extracted routes before its changes were routed, and lost
14.3 ps once they were. The worst paths are the LMS accumulate, from the
precomputed update terms of one tap into its accumulators::

    Startpoint: lms.bases[0].taps_of_basis[0].lms_tap.minus_a[0]$_SDFF_PP0_
    Endpoint: lms.accumulator[277]$_SDFF_PP0_
                                 -14.2   slack (VIOLATED)

R3 ended with 49,905 cells, 55.1% utilization, 4.0% SLVT, no router marker,
no overflow and no antenna violation. Its final database, netlist and GDS had
the full sign-off run (``signoff_r3.rst``).

R4
--

Commit 66ec439 makes the repair aim 15 ps above zero and run twice. R4 ran it
from R3's balanced database, whose stage scripts are unchanged in that commit:

==========================  ==========  ==========  ===========  ===========  ============
R4, stage                   Setup WNS   Setup TNS   Hold FF      Hold SS      Hold buffers
==========================  ==========  ==========  ===========  ===========  ============
Balanced, extracted (R3's)  -34.2 ps    -2,051 ps   -3.3 ps      -2.0 ps      1.79%
First repair, extracted     -3.0 ps     -9.1 ps     +7.8 ps      +8.2 ps      2.01%
Second repair, final        +0.6 ps     0 ps        +8.1 ps      +8.4 ps      2.01%
==========================  ==========  ==========  ===========  ===========  ============

The first repair routed 832 nets again and the second 56. R4 ended with 49,908
cells, 55.1% utilization, 4.2% SLVT, no router marker and no overflow, and
took 50 minutes from the balanced database to GDS on 8 threads.
