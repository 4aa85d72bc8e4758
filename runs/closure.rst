Closure from an empty folder (R13 to R18)
=========================================

R10 passed sign-off with +4.4 ps of setup at SS, with R7's databases through
scan stitching, macro clock pins left out of the clock-tree check, and the
clk_core trunk without its non-default rule. The runs below take each of
these in turn and end with R18, the whole flow from an empty build folder at
one commit.

The LMS accumulate
------------------

``scripts/clock_groups.tcl`` reports every clk_core group under its tap and
the worst setup paths with the clock arrival at each end. On R10's routed
database at SS (latest arrival, with the 5% OCV derate)::

    tap  kind     driver                                         sinks   min ps  mean ps   max ps
    0    ungated  clock_ungated_0_buffer                           786    312.7    319.8    328.0
    0    gated    lms.accumulator_gate.gate_tap0                    35    321.6    323.2    324.6
    1    ungated  clock_ungated_1_buffer                           161    320.7    326.2    331.9
    1    gated    lms.accumulator_gate.gate_tap1                   305    305.1    312.7    319.8
    2    ungated  clock_ungated_2_buffer                           621    307.6    312.9    317.7
    2    gated    lms.accumulator_gate.gate                        457    304.6    311.0    319.8
    3    ungated  clock_ungated_3_buffer                           181    302.0    305.2    308.4
    3    gated    lms.accumulator_gate.gate_tap3                    19    316.5    317.3    318.1

The group means lie between 305.2 and 326.2 ps, and at each tap the
ungated and gated means lie 1.9 to 13.5 ps apart. The 44 ps between an ungated launch and a gated accumulator that R8
showed after its first repair is gone on R10's final routes. The worst path
is launched at 320.3 ps under tap 0 and captured at 314.6 ps under tap 2, so
only 5.7 ps of nominal skew works against it. What costs the path most is
the derate: the capture clock is taken early at 268.4 ps, and the
reconvergence credit is 17.0 ps, since the two clock paths part after the
first trunk buffer.

The path starts at ``lms.live_stage_data[1]``, the staged value of an AXI
write to a live tap. The accumulator loads it through its adder, as zero plus
the loaded value, which keeps the load mux off the carry path, so the staging
register drives every component's adder and sits in the west, near the
register file. Its bit reaches the accumulators through two buffers (25.2
and 72.8 ps) and then the carry chain, 911 ps from clock to D.

On R11's first extracted route (before any repair on the routes), the paths
into the accumulators missed by 19.5 ps, those out of them had 108.9 ps and
every other endpoint at least 17.8 ps. Run R17 therefore gave the groups
under the accumulator gates a planned skew of 24 ps above the balancing goal
(commit 7b85908, from R11's trunk database, 4 threads). R15, the same with
40 ps, was stopped in its tree stage and gave no figures. R17 went on with
one-level macro feeds (commit 7319354). Through global routing:

============================================  ===============  ===============
Figure at SS                                  R11              R17, +24 ps
============================================  ===============  ===============
Hold buffers after the tree                   1,291            1,442
clk_core registers, global route before repair  258.4 to 306.2  250.2 to 304.2
Setup before repair, global route             -59.3 ps         -66.9 ps
Setup after repair, global route              -32.7 ps         -121.3 ps
Setup TNS after repair, global route          -1,080.6 ps      -22,491.2 ps
============================================  ===============  ===============

Both worst paths at global route start at an LMS broadcast register and
read over 200 ps on the stage after its first buffer, which the global
route's estimate of a long wire gives. None of R17's extra hold buffers
drives an accumulator's D pin, and why setup fell by so much more than the
skew gave was not found. The planned skew was dropped (``planned_skew`` is
empty from commit 3dee6e0), and the accumulate is left as R10 has it.

Macro clock pins
----------------

The own clock-tree check now judges each domain over its registers and its
macro clock pins together, in both modes at SS. On R10's routed database it
fails, as the README had reported without judging it::

    clock_tree: scan_clk SS      registers  5463     304.4     337.8      33.5
    clock_tree: scan_clk SS      macros       13     327.9     354.5      26.6
    clock_tree: scan_clk SS      all        5476     304.4     354.5      50.2
    FAIL clock_tree skew:50.2ps,insertion:354.5ps scan_clk insertion 354.5 ps in shift at SS (refline.banks[2].memory.macro/rclk)

That pin is reached through a ``BUFx8`` that drives 25.2 fF of wire in
42.2 ps. Run R14 fed the macro buffers two levels above the nearest leaf
instead of one (R11's trunk database, 4 threads). Its first version hung the
four reference bank write clocks on the writer gate's own output net, whose
registers then reached 325.3 ps against a goal of 282.9 ps at the tree stage,
so the climb stops below a tree's root. Even so the buffers loaded the nets
near the top of the local trees, and at global route before repair clk_core
reached its registers at 274.1 to 338.1 ps, against 258.4 to 306.2 ps in
R11. Commit 7319354 went back to one level, and d733531 drives each macro
clock pin with a ``BUFx16f`` instead.

The trunk rule
--------------

R13 took R11's database after the balancing step (clocks on M5 to M7, the
trunk's rule kept, double width on M6 only) and ran its detailed route again
with the DRT-1231 fallback of 9e338e1, on 6 threads. The route stopped in its
third iteration, as in R11, and the fallback took up the scan enable net's
wires and started again::

    [ERROR DRT-1231] Pin regs.band\[0\]$_SDFFE_PP0P_/SE does not have access point
    detail_route: WARNING regs.band\[0\]$_SDFFE_PP0P_/SE has no access point, so net270 is routed again

The second route found an access point for every pin (``#stdCellPinNoAp =
0``), passed the point where the first had stopped, and ran all 64 iterations
in 43 minutes. It ended with the 281 violations that R11's and R13's first
attempts had already shown after the first iteration. R10, on M4 to M7, had
5 after the first iteration and none after the second::

    Viol/Layer          M1     M2     M4
    Metal Spacing      173    107      0
    Short                0      0      1

They lie at the clock pins of the balancing step's delay buffers and the
roots of the local trees, between clock nets and the M1 and M2 rails (81
clock nets, such as ``clock_delay_34_net8802`` and
``tapstore.macros\[0\].memory.clk_tap1``, and 20 signal nets beside them).
A clock net kept to M5 and above must climb from each of these pins through
four vias, which is the likely cause, though it was not confirmed. R13 was
stopped in its next repair step. The fallback therefore recovered from the
error on a real database, but the layer choice leaves the route unclean, and
commit d733531 puts the clocks back on M4 to M7 without the rule. This is the
third layout with the rule that failed, after double width on M4 to M7
(overflow on M6, R1) and on M5 to M7 (97 violations after nine iterations,
R9), so the specification's Clocking section now states where the trunk
runs.

From commit 3dee6e0 on, a pin that stops the route a second time makes the
fallback take up every signal wire and route again along the guides. That
second stage has not run on a real database.

Attempts at the closure run
---------------------------

R16 ran ``make signoff`` from an empty build folder at commit 7b85908 (planned
skew and two-level macro feeds) and was stopped after the tree's repair, when
R14's global route showed the macro feed's cost. Restarted at 7319354, it was
stopped during global routing when R17 showed the planned skew's.

R18
---

R18 is ``make signoff`` from an empty build folder at commit d733531 on 8
threads, with clocks on M4 to M7 as in R10, no planned skew, and a
``BUFx16f`` at each macro clock pin. It took 11,612 s (3 h 14 min). Nothing
was reused. Its figures through global routing follow R10's closely:

=======================================  ===================  ===================
Figure, SS unless noted                  R10                  R18
=======================================  ===================  ===================
clk_core registers, global route         279.5 to 324.4 ps    280.2 to 315.8 ps
Setup, global route                      -13.5 ps             -14.3 ps
Setup, first extracted route             -17.6 ps             -23.5 ps
Setup after the first repair             +4.4 ps              -10.5 ps
Setup, final                             +4.4 ps              +18.8 ps
Hold, final                              +7.0 ps, FF func     +6.0 ps, FF func
Worst slew                               271.0 ps             276.7 ps
Cells, cell area                         49,548, 6,923 um2    49,498, 6,921 um2
Hold buffers, SLVT share                 1.76%, 4.52%         1.71%, 4.44%
Static IR drop, power at TT              2.83%, 68.7 mW       2.83%, 68.8 mW
=======================================  ===================  ===================

Every detailed route was clean (the first after five optimization
iterations, the one after balancing after three). The first repair on the routes left -10.5 ps, so the
second ran, and its setup repair stopped with RSZ-0074 on a net of the LMS
update terms::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'lms.bases\[1\].taps_of_basis\[0\].lms_tap.select\[1\]\[2\]$_SDFF_PP0_/QN' and net '_01421_' at grid (151905, 41895): found route to 1 pins, expected 3
    eco: WARNING setup repair stopped on _01421_ (RSZ-0074), so its changes so far are kept and hold is not repaired

This is the fallback's first run on a real database. The changes made before
the error were kept and 51 nets were routed again, and the final extraction
met setup at +18.8 ps and hold at +6.0 ps, although that step repaired no
hold. A threshold swap stage written as a second fallback (48 swaps to SLVT
took R18's first repair from -10.5 to +6.6 ps in a trial) was not needed and
did not land.

The 20 worst setup paths at SS are still the LMS accumulate, at +18.8 to
+27.2 ps, against +4.4 to +18.2 ps on R10 (``scripts/clock_groups.tcl``)::

    slack ps   launch  capture  path
        18.8    316.5    307.5  lms.live_stage_data[1]$_DFFE_PP_/QN -> lms.accumulator[53]$_SDFF_PP0_/D
        20.4    317.4    326.8  align.origin[3]$_SDFF_PP0_/QN -> refline.banks[3].memory.macro/raddr_in[6]
        20.7    303.9    305.0  lms.bases[0].taps_of_basis[0].lms_tap.minus_a[7]$_DFF_P_/QN -> lms.accumulator[502]$_SDFF_PP0_/D

At each tap the ungated and gated group means lie 1.8 to 14.5 ps apart
(R10: 1.9 to 13.5 ps). The own clock-tree check, which now counts the macro
clock pins, passed::

    clock_tree: clk_core SS      all        5046     284.4     321.3      37.0
    clock_tree: scan_clk SS      all        5476     300.5     343.1      42.6
    PASS clock_tree skew:42.6ps,insertion:343.1ps

The macro pins' latest insertion in shift mode fell from 354.5 to 343.1 ps.
``make signoff``'s own sign-off run failed only ``rebuilt``, because the
committed views were still R10's::

    FAIL  rebuilt      3 of 9 items passed, 1 s
    SIGNOFF FAIL ilvaite_hrc (not signed off): 29 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels

Commit 55d4ca2 committed R18's views and changed nothing that the flow reads.
``signoff run signoff/ilvaite_hrc.toml -D flow=<R18's build folder> -j 8
--record`` at that commit then passed, and wrote ``runs/signoff.csv``::

    PASS  rebuilt      9 of 9 items passed
    PASS  faults       3 of 3 items passed, 173 s
    SIGNOFF PASS ilvaite_hrc: 30 passed; not applicable: frozen, antenna, levels, record

``make checks`` in R18's run passed all seven checks (``checks: 0 of 7
failed``).

Not done: the LMS accumulate still needs the repair on the routes, and R18
was built at d733531, one commit before its views were committed, so it is
not the release run.
