Clock insertion and the repair on the routes (R7 to R12)
========================================================

Runs R5 and R6 brought clk_core to its registers at up to 355.5 and
357.1 ps at SS, against the 350 ps limit, and R6 missed setup by 5.5 ps after
the second repair on the extracted routes. The runs below find where the
insertion delay goes, take it down, and make the repair on the routes hold
its margin once its changes are routed.

R7: where the insertion goes
----------------------------

R7 ran ``make flow`` from an empty build folder at commit 31b1a24 on 8
threads. At the clock tree stage its latest clk_core register was clocked at
320.9 ps on the placement estimate. A latency report of that register
(``report_checks -from`` its clock pin, ``full_clock_expanded``, no OCV
derate) shows two cells of the RTL's own that are RVT::

     1    2.8   29.9   39.7   41.6 ^ core_clock_mux.select_gate/Y (AO22x2_ASAP7_75t_R)
     ...
                41.6    4.9  194.8 ^ lms.accumulator_gate.gate/CLK (ICGx1_ASAP7_75t_R)
     1    2.3   40.1   38.6  233.4 ^ lms.accumulator_gate.gate/GCLK (ICGx1_ASAP7_75t_R)

The domain mux took 39.7 ps and the clock gate 38.6 ps, while the SLVT trunk
and tree buffers each took 20 to 32 ps. With both swapped to their SLVT twins
in the same session (``replace_cell``), the latest register moved from 324.0
to 290.8 ps, and ICGx2 gave nothing more than ICGx1.

On R7's first detailed route (``5_2_route``, extracted) the latest register
was at 339.6 ps. The trunk had lost its non-default rule before global
routing, and the router had put much of it on M4::

    clock_trunk_root   130.4 um: M6 116.2, M4 9.3
    clock_trunk_0_0    153.9 um: M6 93.1, M4 24.2, M5 22.5, M2 12.3
    clock_trunk_1_1     65.8 um: M4 64.8

The first repair on the routes met its 15 ps setup margin on the estimate
(+15.1 ps) and left -10.8 ps once its changes were routed, on a clock gate
enable behind the reset fanout (``fir1.gate.gate_tap2/ENA``). The second
repair then stopped, as in R5::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7534/Y' and net 'net7534' at grid (141645, 27075): found route to 1 pins, expected 5

R7 has no final database. Its ``5_4_repair`` database served the runs of the
own checks on bad inputs (``own_checks.rst``).

Repeated on R7's ``5_4_repair`` database, the second repair stopped on the
same net with a fresh global route of the whole design before it, without
rebuffering (``-skip_buffering``), and with the net and its cells marked
dont_touch, since the failed attempt had already changed the net. Routing the
net again from scratch (its detailed wires taken up, ``global_route -end_incremental``
and a full global route) let the repair go on from +10.4 ps, until OpenROAD
crashed::

    Signal 11 received

Commit 791669a therefore keeps the partial repair when the error comes, and
skips that step's hold repair, with a warning. With the slew margin of 15%
(commit 120630c) the same step on R7's database ran to its end without the
error (setup +30.0 ps on the estimate, hold +8.0 ps, 531 nets routed again),
so the fallback itself has not been exercised. That trial stopped before
detailed routing.

R8: SLVT clock gates and muxes
------------------------------

R8 started from R7's scan-stitched database at commit 9fbdc2f, which swaps
every clock gate and the three domain muxes to SLVT in the trunk step (21
cells), on 6 threads. It was not a run of one commit. The clock layers of
commit 8a74f0c (M5 to M7) reached its repair steps from 5_3 on, its first
repair on the routes ran with the 15 ps margin, and its second with the 30 ps
margin of 994405e and, for that step only, a trial script that repaired
without rebuffering.

The first repair on the routes lost 55 ps once routed (+15.1 ps estimated,
-40.1 ps extracted), in the LMS accumulate, where an ungated launch register
under tap 2 is clocked about 44 ps after the gated accumulator under tap 1.
The second repair, with a 30 ps margin, reached +30.1 ps on the estimate and
+23.9 ps on the final extraction.

Sign-off on R8 (``signoff run signoff/ilvaite_hrc.toml -D flow=build/flow8``)
passed setup and hold in both modes at every corner. It failed ``slack`` only
because the pending row for R6's setup miss no longer fails, and ``electrical``
on slew::

    fail slew/func/SS: 4 pins over; worst live_read_data[18]$_SDFFE_PP0P_/SE 0.3266 ns (at most 0.32)
    SIGNOFF FAIL ilvaite_hrc (not signed off): 26 passed; failed: slack; open: electrical, record

The four pins are on the scan enable net, whose repair at a 5% slew margin
came out 7% over its estimate once routed. Commit 120630c raises the margin
to 15%. Every own check passed on R8::

    PASS clock_tree skew:35.2ps,insertion:339.5ps
    PASS hold_buffers 1.77%,func:11.9ps,shift:11.9ps
    PASS slvt_share 4.54%

========================  ===================  =====================
Figure, SS unless noted   R6                   R8
========================  ===================  =====================
Setup slack, func         -5.5 ps              +23.9 ps
Hold slack                +8.0 ps, FF          +7.0 ps, FF func
clk_core registers        up to 357.1 ps       288.2 to 317.8 ps
scan_clk registers        28.9 ps skew, 359.3  304.3 to 339.5 ps
clk_cfg / clk_obs skew                         5.0 / 12.7 ps
Macro clock pins          not recorded         up to 334.3 ps (func)
Slew                      met                  4 pins at 326.6 ps
Cells, cell area          49,924               49,539, 6,922 um2
SLVT share                4.32%                4.54%
Static IR drop            not recorded         2.83% (19.8 mV)
Power, workload at TT     not recorded         68.7 mW
========================  ===================  =====================

R9: the trunk on M6
-------------------

The plan routes the clk_core trunk on M6 under a non-default rule. R1 had
taken the rule off before global routing, because its double tracks
overflowed M6 in the gap between the FIFO and the first reference bank. On
R7's tree, global routing alone was tried four ways (no repair, latest
clk_core register without OCV):

==============================  ========  =================
Clock layers, trunk rule        Overflow  Latest register
==============================  ========  =================
M4 to M7, no rule (the flow)    0         345.6 ps
M5 to M7, no rule               0         332.4 ps
M4 to M7, rule kept             4         341.2 ps
M5 to M7, rule kept             0         320.6 ps
==============================  ========  =================

Commit 8a74f0c took the last of these, and R9 ran it from R8's trunk
database on 6 threads. Global routing had no overflow, and clk_core reached
its registers at 255.1 to 302.0 ps there, against 279.5 to 324.4 ps in R8.
The first detailed route converged slowly (16,936 violations after the first
pass, 97 after the eighth iteration, where R8 had none after its seventh), and
R9 was ended during its ninth iteration to free the cores and memory for R10.
Whether the routes would have closed, and what the extracted insertion delay
would be, is not known.

R10
---

R10 is commit 791669a, which puts the clocks back on M4 to M7 without the
trunk rule, as in R8, and keeps the SLVT clock cells, the 30 ps setup margin,
the 15% slew margin and the RSZ-0074 fallback. It reuses R7's databases up to
scan stitching, which were made on 8 threads from scripts and settings that
791669a leaves unchanged for those stages, and runs on 8 threads from the
trunk step. Through global routing it gave exactly R8's figures (49,353
cells, setup -13.5 ps and hold +3.4 ps at global route, clk_core at 279.5 to
324.4 ps), as R8's stages up to there ran the same scripts and settings on 6
threads. It was stopped in its first detailed route at the end of one
session and continued from its global-route database in the next, at commit
40d0869, which changes only documents.

The first detailed route was clean after seven iterations. The first repair
on the extracted routes, with the 30 ps setup margin and the 15% slew
margin, brought setup from -17.6 to +4.4 ps once its changes were routed,
and hold at FF from -3.5 to +8.0 ps. The second repair found nothing to do::

    eco: misses on the extracted routes: setup 0 hold 0 slew 0 capacitance 0
    eco: repair, nothing to repair

Sign-off ran at commit 5cd920d with ``--record`` and failed only on its two
pending rows, slew and record, since nothing failed under them any more::

    fail pending/*: nothing fails under the pending row ilvaite_hrc:electrical: remove the row
    note: 17 figures were written to runs/signoff.csv, not compared

Commit 6fac29c cleared both rows and committed ``runs/signoff.csv``. The
full run at that commit passed::

    PASS  electrical   13 of 13 items passed, 249 s
    PASS  slack        45 of 45 items passed, 251 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ilvaite_hrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make checks FLOW_DIR=build/flow10`` at 6fac29c passed all seven checks::

    PASS clock_tree skew:33.5ps,insertion:337.8ps
    PASS hold_buffers 1.76%,func:11.9ps,shift:11.9ps
    PASS slvt_share 4.52%
    checks: 0 of 7 failed

=========================  =====================  =====================
Figure, SS unless noted    R8                     R10
=========================  =====================  =====================
Setup slack, func          +23.9 ps               +4.4 ps
Hold slack                 +7.0 ps, FF func       +7.0 ps, FF func
Worst slew                 326.6 ps (4 pins over) 271.0 ps
clk_core registers         288.2 to 317.8 ps      287.6 to 316.1 ps
scan_clk registers         304.3 to 339.5 ps      304.4 to 337.8 ps
Cells, cell area           49,539, 6,922 um2      49,548, 6,923 um2
Static IR drop             2.83%                  2.83%
Verdict                    FAIL                   PASS
=========================  =====================  =====================

The setup slack is thin. Its worst path is the LMS accumulate
(``lms.live_stage_data[1]`` to ``lms.accumulator[356]``), the same path
that R8's first repair lost 55 ps on once routed.


R11: the trunk on M6, double width on M6 only
---------------------------------------------

R11 tried the trunk of the plan again: clocks on M5 to M7 and the trunk's
non-default rule kept through routing, as in R9, but with double width on M6
only (``create_ndr -width {M6 *2} -spacing {M5:M7 *2}``), since R9's first
detailed route had kept 108 rectangle-only violations on M5, where the rule
had doubled the width of the trunk's vertical jogs::

    Viol/Layer          M4     M5
    Rect Only            0    108

The change is three settings and the removal of the loop in
``global_route.tcl`` that takes the rules off. It was run on a branch of
commit 40d0869 and has not landed. R11 took R10's databases through the
trunk step and ran from the tree step on 6 threads.

Global routing had no overflow. The first detailed route was clean after
seven iterations, with 8 rectangle-only violations on M6 in its first pass
that the router cleared. The trees reached the registers about 17 ps
earlier than R10's at both stages:

========================================  ===================  ===================
Figure, SS                                R10, M4 to M7        R11, M5 to M7, rule
========================================  ===================  ===================
clk_core registers, global route          279.5 to 324.4 ps    259.7 to 307.7 ps
Setup after repair, global route          -13.5 ps             -32.7 ps
Hold at FF, global route                  +3.4 ps              +3.0 ps
First detailed route                      clean, 7 iterations  clean, 7 iterations
clk_core registers, extracted             not recorded         262.5 to 314.2 ps
Setup, extracted first route              -17.6 ps             -19.5 ps
========================================  ===================  ===================

The detailed route after the balancing step then stopped in its third
iteration, 47 minutes in, on a scan enable pin of a net that the step had
not changed::

    [ERROR DRT-1231] Pin regs.band\[0\]$_SDFFE_PP0P_/SE does not have access point

A fallback in ``detail_route.tcl`` takes up the wires of that pin's net and
runs the route again, up to five times. Its first version looked the pin up
without the escapes that the database keeps in its names, and stopped
(``invalid command name "NULL"``). With ``findITerm`` on the name as the
router prints it, the lookup works (checked in a separate session on the
database before the route). The second attempt, on 8 threads, stopped at the
same pin in the same iteration, and the fallback then took up the net's
wires and started the route again::

    detail_route: WARNING regs.band\[0\]$_SDFFE_PP0P_/SE has no access point, so net270 is routed again

That route was still running when this record was written and was ended
with the session. R11 therefore has no repair on the routes, no final
database and no sign-off, and whether the fallback recovers is not known.
The fallback is in the flow from commit 9e338e1 on; the trunk settings are
not.

R12: from an empty folder
-------------------------

R12 ran ``make flow views`` on 8 threads from an empty build folder, at
R11's settings with the first version of the fallback. Its synthesized
netlist was identical to R10's (``cmp``), and its tree and global-route
reports were identical to R11's, although R11 had run its tree and global
route on 6 threads. R12 was stopped in its first detailed route to leave
the machine to R11.
