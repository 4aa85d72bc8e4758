The 1.1 GHz grade
=================

Release 2.0 is one layout of release 1.1's function, closed against the
1.1 GHz constraints and signed off in both grades. These runs decide what
the layout needs before it is routed. Every figure is at SS (0.63 V,
100 C) with 5% OCV and the specification's uncertainty, on 8 threads.

Release 1.0's placement at 1.1 GHz
----------------------------------

The first look was release 1.0's placed database from R25 (``3_place.odb``,
md5 776b3af5), read with the functional constraints of the 1.1 GHz grade
(``make timing_classes`` with ``GRADE`` 1100 on a copy of its folder). Its
netlist was synthesized and repaired for 1.0 ns, so this is a screen of the
structure and not a trial. Only ``clk_core`` fails. ``clk_cfg`` and
``clk_obs`` keep positive slack at 1.818 ns.

==================  ==========  ========  ===========
Domain              Endpoints   WNS (ps)  TNS (ps)
==================  ==========  ========  ===========
``clk_core``        754         -94.5     -45,780.6
==================  ==========  ========  ===========

The failing endpoints spread from -100 to 0 ps, with 408 of them between
-90 and -60 ps. Their classes, by start and end register group, are the
ones that the plan expected and a few more::

    -94.5  10  basis.rotator5.imag_sum_reg -> basis.basis2_q
    -92.2  10  align.delta2 -> align.origin
    -91.9  12  lms.reference_q -> lms_tap.minus_a
    -90.7 215  lms.live_stage_data -> lms.accumulator
    -90.0   2  fir1.real_sum_reg -> fir1.fir_i
    -88.7  71  lms_tap.plus_a -> lms.accumulator
    -87.2  31  align.delta2 -> align.lag
    -73.2   2  basis.nco5.phase_carry -> basis.nco5.phase_high
    -68.3   2  obs_fifo.drop_count_sync.data_out -> drop_count
    -58.0  11  output_stage.delayed_q -> dac_q

Trial T1: the function at 1.1 GHz to the clock tree
---------------------------------------------------

T1 is ``make place cts`` with ``GRADE`` 1100 on the head's RTL, with
``CLIPS`` in it and no other RTL change, in a build folder of its own. All
four 1.1 GHz periods, the scan flops, the clock gates, OCV and uncertainty
were in. Synthesis took its ABC target from the 0.909 ns period. It took
21 minutes to placement and 22 more through the tree.

=====================================  ====================  ====================
Figure                                 Release 1.0 (R25)     T1, 1.1 GHz
=====================================  ====================  ====================
Cells synthesized                      45,373                45,673
Placed cells                           46,365                47,826
Placed cell area (um2)                 6,546.0               6,686.4
Placed utilization (cells, macros)     52.72%                53.56%
SLVT share, placed                     1.00%                 1.87%
Setup at SS, placed, flow constraints  -3.5 ps               -2.3 ps
Failing endpoints, placed              not counted           9
Cells after the tree                   49,098                50,534
Cell area after the tree (um2)         6,887.4               7,029.9
Utilization after the tree             54.75%                55.60%
Hold buffers after the tree            1,264 (1.34%)         1,193 (1.24%)
Setup at SS after the tree             +0.6 ps               -0.1 ps
Hold at FF after the tree              +7.3 ps               +6.5 ps
clk_core insertion at SS, registers    261.0 to 296.9 ps     268.1 to 293.2 ps
clk_core skew at SS, registers         35.8 ps               25.1 ps
=====================================  ====================  ====================

The placement repair at 0.909 ns closed what the screen showed. Nine
endpoints were left between -2.3 and 0 ps: two LMS update terms from
``lms.reference_q``, the aligner's ``lag``, two outputs of FIR 0's last
adder, two accumulators, the output register ``dac_i[9]`` and the rotator
of basis 1. The placed cell area grew by 140.4 um2 against release 1.0's
placement. ``CLIPS`` took about 50 um2 of that in release 1.1's routed
layout (6,970.7 against 6,921.0 um2), so the speed cost about 90 um2,
inside the 410 um2 that the review allowed. The utilization
check's band is 52 to 56%.

After the tree, ``make timing_classes STAGE=4_cts`` left one failing
endpoint, the accumulate from ``lms.live_stage_data[4]`` at -0.1 ps. Every
domain was judged at its own period::

    clk_cfg   +130.9  align.reset -> axi_rdata[9]
    clk_core    -0.1  lms.live_stage_data[4] -> lms.accumulator[70]
    clk_obs   +204.1  scan_in[6] -> obs_fifo.storage.write_address[0]/SI

So no class needed an RTL fix to reach the route, and none was made. The
area budget and the insertion plan are still judged on the routed layout,
because release 1.0 lost 23.5 ps on the accumulate between the tree and
the first extracted route.

The first reading of T1's tree with ``make timing_classes`` showed 81
failing endpoints down to -24.9 ps. The script had estimated the clock
wires with the platform's default resistance, 51 ohm/um, where the flow
takes M5's. With the flow's clock wire setting it read the flow's own
figure. A first version also read the port budgets against the ideal edge
after the tree, which failed ``scan_out`` and ``dac_*`` by up to 332 ps,
and now sets ``clock_tree_built`` from the stage.

Insertion at T1's tree
~~~~~~~~~~~~~~~~~~~~~~

The flow's stage report gives the registers' insertion only. ``make
check_clock_tree`` judges only extracted parasitics, so it gained
``SPEF=placement``, which measures a trial's tree on the flow's wire
estimate with the macro clock pins counted and never passes.
The same estimate on release 1.0's tree (R25's ``4_cts.odb``) gives the
step from this estimate to the routed figure that R25's ``make checks``
measured:

==================================  =============  =============  ==============
Latest sink at SS (ps)              R25 estimate   R25 routed     T1 estimate
==================================  =============  =============  ==============
clk_core, macro clock pins          314.5          321.3          312.0
clk_cfg                             281.8          295.8          279.1
clk_obs                             276.7          293.8          277.2
scan_clk, macro clock pins          336.3          343.1          333.8
scan_clk skew                       49.1           42.6           47.7
==================================  =============  =============  ==============

The latest sink of both trees is reference bank 0's write clock. T1's tree
is 2.5 ps earlier than release 1.0's at the worst sink, so the routed
layout can be expected near 341 ps in shift: inside the 350 ps limit but
above the plan's 330 ps, with no new register on the tree to blame. The
plan's 330 ps would need the shift path's own cost cut, which is left to
the routed layout's measurement.

Static IR drop at 1.1 GHz
-------------------------

``signoff run signoff/ilvaite_hrc_1100.toml --only power,ir`` on release
1.1's routed database (E4, the same as R25's), with the workload at
0.909 ns and the macros at 3.3, 2.2 and 1.1 mW, failed as the plan
expected::

    FAIL  ir   0 of 2 items passed
      fail drop/VDD: 3.0846 % (at most 3), 21.6 mV at obs_fifo.storage.macro
      fail drop/VSS: 3.1064 % (at most 3), 21.7 mV at obs_fifo.storage.macro
    figures: power_mw=75.699

The drop map has one hot spot. The FIFO macro's pins read 21.7 mV, the
cells around it at most 4.1 mV, and the next worst node is reference
bank 0 at 13.8 mV, which takes three times the FIFO's power. The FIFO is
6.08 um wide, so only one 0.12 um M5 strap of each net crossed its eleven
M4 supply bars, with one via each, and three or four vias up to M6. Its
path to the straps was about five times the other macros' resistance for
each milliwatt.

The grid now gives the FIFO a macro grid of its own, with M5 straps at a
pitch of 1.08 um for each net joined to every M4 bar and to the M6 straps
above. On T1's floorplan this gives each net five or six M5 straps, 55 to
66 vias onto the M4 bars and 15 to 24 up to M6. With the macros' power
alone, OpenROAD's analysis of the two grids (a session of the layout
resistances that sign-off uses) read:

=============================  ==========  ==========
Worst node, macros alone, VSS  Old grid    New grid
=============================  ==========  ==========
``obs_fifo.storage.macro``     18.27 mV    6.80 mV
``refline.banks[0]``           5.70 mV     5.70 mV
=============================  ==========  ==========

Added to the cells' own drop near each macro on E4, that puts the FIFO at
about 11 mV and reference bank 0 at about 14 mV (2.0%) on a layout like
release 1.1's. Sign-off's ``ir`` check on the routed layout decides it.
