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

Trial T2: the routed layout at 1.1 GHz
--------------------------------------

T2 is ``make flow`` with ``GRADE`` 1100 and ``NUM_CORES=8`` in the build
folder, from the sources of commit 477f6ac (the FIFO macro grid and the
repairs that load the router's guides included), started at 09:43. It
reached placement after 21 minutes, the tree after 46, global route after
65 and the extracted detailed route after 128.

=======================================  ===========  ===========  ===========
Figure at SS                             Placed       Tree         Global route
=======================================  ===========  ===========  ===========
Cells                                    47,886       50,558       50,826
Cell area (um2)                          6,691.9      7,032.4      7,054.1
Utilization (cells, macros)              53.59%       55.62%       55.75%
SLVT share                               2.09%        5.06%        5.62%
Setup WNS, flow constraints (ps)         -1.6         -0.4         -58.3
Setup TNS (ps)                           -5.2         -0.4         -2,096.8
Hold WNS at FF (ps)                                   +5.2         -14.0
clk_core insertion, registers (ps)                    268.0-293.2  292.7-319.6
=======================================  ===========  ===========  ===========

At global route the setup repair met its own estimate (+0.04 ps), and the
hold repair, the legalization and the incremental route that follow it took
setup back to -58.3 ps. Release 1.0 ended its global route at -14.3 ps. On
the extracted detailed route the miss was -38.0 ps with a TNS of only
-209.5 ps, and ``make timing_classes STAGE=5_2_route`` (which reads the
stage's SPEF) sorted it::

    clk_core   33 endpoints   WNS -38.0   TNS -209.5
    clk_cfg  +151.5   clk_obs  +230.5
    -38.0   5  align.delta2 -> align.lag
    -11.1   3  lms.live_stage_index -> live_read_data
     -7.0   9  lms_tap.minus_b -> lms.accumulator
     -4.7  10  lms_tap.plus_a -> lms.accumulator

So one class is left, the aligner's lag update. Its path from
``align.delta2[5]`` to ``align.lag[29]`` has 20 levels and 873 ps of data,
with two 17 fF wires, and its launch and capture registers hang on
different taps of the clk_core trunk (taps 1 and 2), which share the trunk
only down to its first buffer. The launch edge arrives at 334.3 ps, through
a 19.8 ps delay buffer that the balancing put under tap 1, and the capture
edge at 292.6 ps, so the clocks cost 41.7 ps before the 17.3 ps of
reconvergence credit. With both registers on one tap the path would still
miss by about 14 ps on its data alone. This is the case of the review's
finding 2.3, and the fix belongs to the clock plan (the aligner's registers
on one tap) and then to the compare-and-select logic of the lag update.

The repairs on the extracted routes closed it. The first repair met its
own estimate at +30.1 ps with 261 cells resized (216 of them to a faster
threshold), 3 cloned and 85 hold buffers, and its routed, extracted result
was -12.0 ps (TNS -79.8 ps). The second repair then ran, because of that
miss and three slew misses, and went to its end for the first time in any
build: setup +30.05 ps on its estimate, 130 cells resized, 21 buffers and 2
hold buffers, and no RSZ-0074. Loading the router's guides did not remove
every RSZ-0075 warning (a rebuffering that the repair skips): the first
repair printed it for 62 drivers (release 1.0's for 26), the second for
none. The final database met both grades.

=======================================  ===========  ===========  ===========
Figure at SS                             Route        Repair 1     Final
=======================================  ===========  ===========  ===========
Setup WNS, flow constraints (ps)         -38.0        -12.0        +15.3
Setup TNS (ps)                           -209.5       -79.8        0
Hold WNS at FF (ps)                      -27.9        +6.8         +7.5
Cell area (um2)                          7,054.1      7,066.6      7,069.6
Utilization (cells, macros)              55.75%       55.82%       55.84%
SLVT share                               5.62%        6.04%        6.24%
Hold buffers, share of cell area         1.46%        1.54%        1.55%
clk_core insertion, registers (ps)       296.1-322.1  294.2-319.6  294.2-319.7
=======================================  ===========  ===========  ===========

The final stage counted 50,970 cells, 0 detailed route DRC markers and 0
antenna violations. ``make flow`` took 219 minutes to the GDS (09:43 to
13:22), the same as release 1.0's base in R25. The stage times were 21
minutes to placement, 25 for the tree, 19 for global route, 62 for the
detailed route, 18 for the balancing step, 37 and 31 for the two repairs
with their routes, and 5 for the final stage and the GDS.

Sign-off's own timing (``signoff run --only slack,clocks``, with its own
extraction) on the final database gave both grades::

    ilvaite_hrc_1100  PASS  slack   45 of 45 items   PASS  clocks  16 of 16 items
                      period_ns=0.909 setup_slack_ns=0.015305 hold_slack_ns=0.007474
    ilvaite_hrc       PASS  slack   45 of 45 items   PASS  clocks  16 of 16 items
                      period_ns=1 setup_slack_ns=0.1063 hold_slack_ns=0.007474

T2 against sign-off and the project's checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` then wrote T2's views (``views_check.py`` passed, and
``make views_arcs`` found no optimistic arc in either mode at SS or FF),
``make handoff`` copied them into ``handoff/``, and ``signoff run --record``
of both configurations wrote the figures of both grades into
``runs/signoff.csv``. Both runs began before the copy and before
``signoff/pending`` was brought up to date, so their ``rebuilt`` and
``record`` items failed on the old files; ``signoff run --only rebuilt``
then passed 15 of 15 items in each grade. The verdicts::

    SIGNOFF FAIL ilvaite_hrc_1100: 27 passed; failed: ir, electrical, record; open: rebuilt
      ir: drop/VSS 1.9743 % (at most 3), 13.8 mV at refline.banks[0].memory.macro; the
          failure is the pending row that nothing failed under
    SIGNOFF FAIL ilvaite_hrc: 28 passed; failed: electrical, record; open: rebuilt
      ir: drop/VSS 1.7971 % (at most 3), 12.6 mV at refline.banks[0].memory.macro
    electrical, both: slew 3 pins over; worst load_slew496/A 0.3302 ns at SS, 0.3441 ns at FF
                      (at most 0.32), lms.accumulator[504]$_SDFF_PP0_/SE 0.3296 ns at SS

The FIFO macro's grid held: the worst node moved to reference bank 0 at
1.97%, as the estimate gave. ``make checks`` passed six of seven::

    PASS slvt_share 6.24%
    PASS hold_buffers 1.55%,func:12.5ps,shift:12.5ps
    PASS utilization 54.11%
    FAIL clock_tree skew:50.1ps,insertion:366.2ps scan_clk insertion 366.2 ps in shift at SS
         (refline.banks[0].memory.macro/wclk)
    PASS scan_shift 12/12
    PASS x_after_reset 0/54
    PASS adaptation_latency 5

Two items stay open. The slew misses sit on the scan enable tree, which
the second repair found three slew misses on and repaired with its 15%
margin on the estimate; the routes took them back over. The insertion miss
is in the tree itself. ``clk_core`` reaches 326.3 ps at its registers and
344.7 ps at the reference banks' clock pins, against 313.2 and 321.3 ps in
release 1.0, and ``scan_clk`` reaches 347.8 and 366.2 ps. The flow's own
report shows the cause: the balancing step took the ``clk_core`` skew from
37.5 ps (release 1.0) to 25.5 ps by clocking the earliest groups 17 ps
later, the bank's clock pin hangs 18.4 ps after the latest register behind
its own ``BUFx16f`` on 25 fF of wire, and ``scan_clk`` enters through its
port buffer about 20 ps after ``clk_core``. T1's estimate at the tree
(333.8 ps) did not show this, because the balancing and the repairs come
after it. The fixes go into the clock plan: the macro clock buffers nearer
their pins, the balancing held to the insertion limit, and a stronger
``scan_clk`` port buffer.

Timing models with the derates
------------------------------

Release 1.x's models came from ``write_timing_model`` alone, which leaves
the derates out and gives each output one arc, from its latest path. The
views now start from that nominal model and time every one of its arcs on
the routed block, with the sign-off derates and no uncertainty, from an
ideal edge at each port (``flow/views.tcl``). ``flow/views_derate.py``
writes a late model (latest output arrival, setup) and an early model
(earliest output arrival, hold) from those figures, and each grade gets its
own port SDCs.

The views of release 1.1's routed layout (E4) were written this way as a
test, with ``make views views_arcs`` on a folder that links E4's database,
netlist, SPEF and GDS. Every view check passed, the nominal model equalled
the committed release 1.1 model within 0.001 ps, and the comparison at
10 fF gave no arc on the optimistic side (all within 0.05 ps of the
block). The nominal model against the new ones, in functional mode:

=================  ======  =====================  =======  ======  ======
Port               Corner  Arc (ps)               Nominal  Late    Early
=================  ======  =====================  =======  ======  ======
``dac_valid``      SS      clock to output        517.1    543.0   461.0
``dac_valid``      FF      clock to output        312.8    328.4   285.2
``axi_rdata[0]``   SS      clock to output        477.7    501.5   433.0
``axi_rdata[0]``   FF      clock to output        266.2    279.5   244.5
``tx_i[0]``        SS      setup                  -130.0   -109.7
``tx_i[0]``        SS      hold                   178.0            198.8
``axi_wdata[0]``   FF      setup                  -109.1   -98.0
``axi_wdata[0]``   FF      hold                   131.3            142.7
=================  ======  =====================  =======  ======  ======

So the nominal model read an output's earliest arrival 21 to 46 ps late, and
the setup and hold of an input 11 to 21 ps small, against the block with
its derates. A top that read hold from release 1.1's models was that much
optimistic; the early model is not.

Both checks were seen to fail on bad input. ``views_arcs.tcl`` stopped on a
copy whose early FF model was the nominal one, with five arcs optimistic
(input hold 10.9 to 13.1 ps small, earliest outputs 21.2 to 26.6 ps late).
``views_check.py`` failed a copy of the views with one late model removed
and the 1.1 GHz functional SDC given a 1,000 ps clk_core period, on exactly
those two items.
