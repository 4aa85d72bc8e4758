First route (R1)
================

R1 was the first pass of the whole flow, from scan stitching through the
clock trees and routing to GDS, made while the flow's later stages were being
written. It is not a run of one commit. Its netlist was synthesized from the
RTL as it stood before commit f033b15 (the LMS and aligner timing changes),
and the clock nets were routed on M2 to M7, while the committed settings now
keep them on M4 to M7. Its figures show where the design stands and what the
next pass must fix, and none of them is quoted as a result.

===============================  ==========  ==========  ==========  ============  ============
Stage                            Cells       Setup WNS   Setup TNS   Hold WNS FF   Hold buffers
===============================  ==========  ==========  ==========  ============  ============
Placed, ideal clocks             47,642      -11.5 ps    -69 ps
Clock tree, before repair        49,139      -153 ps     -12,832 ps  -169 ps       0
Clock tree, repaired             50,626      -1.2 ps     -1.2 ps     +2.5 ps       1,438 (1.5%)
Global route, repaired           51,859      -68.9 ps    -2,624 ps   -27.0 ps      2,624 (2.7%)
Final, extracted                 51,859      -83.6 ps    -5,452 ps   -50.8 ps      2,624 (2.7%)
===============================  ==========  ==========  ==========  ============  ============

Global routing had no overflow, and detailed routing ended with no DRC
marker after five iterations (about 30 minutes on 8 threads). The antenna
check found nothing, and ASAP7 has no antenna rules to repair against. The
SLVT share was 6.4%. Utilization rose from 53.2% placed to 55.9% with the
trees and the repair buffers.

The clk_core trunk runs from the west pin to mid-strip, the quarter points
and four taps at the eighth points, with a local tree under each tap and
each clock gate copied once per tap. The project's clock-tree check on the
extracted final database gave, at SS:

==========  ==========  ===================  ========
Domain      Registers   Insertion (ps)       Skew (ps)
==========  ==========  ===================  ========
clk_core    5,008       223.0 to 302.2       79.3
clk_cfg     298         304.6 to 311.5       6.9
clk_obs     132         296.9 to 328.6       31.8
scan_clk    5,438       260.4 to 344.9       84.4
==========  ==========  ===================  ========

``FAIL clock_tree skew:84.4ps,insertion:344.9ps scan_clk skew 84.4 ps at SS``.
The functional domains are within 80 ps and 350 ps, clk_core only just. In
shift mode the three trees are measured as one domain, and their spread is
84.4 ps.

The hold check gave ``FAIL hold_buffers 2.70%,func:-48.4ps,shift:-46.5ps``:
the hold buffers are well under 8% of the cell area, but TT hold is negative
in both modes. The worst hold paths at FF run from ``scan_in`` to the first
flop of each chain and into shift inputs behind the NCO clock gate, and no
repair was made after detailed routing. The worst setup paths end in the LMS
accumulators, whose RTL has since changed.

The scan shift simulation could not run: Icarus rejected ``6_final.v``
because a clock buffer and the net it drives had the same name
(``clock_macro_0``). The trunk and clock-tree scripts now name every buffer
apart from its net.

What follows from R1:

* Rerun the whole flow from one commit, with the clock nets on M4 to M7,
  which at global route in a scratch copy cut clk_core skew from 100 to 61 ps
  and the hold buffers from 2,624 to 1,890.
* Give the scan inputs a hold budget that the tree can meet, and repair hold
  after detailed routing as a scripted ECO stage.
* Balance the three trees against one another for shift mode.

.. image:: ../doc/images/ilvaite_hrc_route_r1.png
   :width: 100%
