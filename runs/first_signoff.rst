First full sign-off runs (R3, R4)
=================================

``signoff run signoff/ilvaite_hrc.toml`` ran in full, every group in both
modes at SS, TT and FF, on the final database, netlist and GDS of R3 and then
of R4 (``-D flow=`` naming each run's build folder). Each took about 11
minutes on 6 to 10 cores. The project's own checks (``make checks``) ran on the
same databases.

R3
--

R3 failed four checks::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst _46266_/B 0.3203 ns (at most 0.32)
    FAIL  slack        44 of 45 items passed
            fail setup/func/SS: -0.014163 ns (at least 0), lms.bases[0].taps_of_basis[0].lms_tap.minus_a[0]$_SDFF_PP0_/QN to lms.accumulator[277]$_SDFF_PP0_/D; 53 of 11513 endpoints miss
    FAIL  rtl          4 of 6 items passed
            fail registers: 1192 of 5325 registers' next states differ from the RTL: fir0.i_negative[0], ...
            fail macros: 1 of 912 macro inputs differ from the RTL: tapstore.macros[2].memory.macro/clk
    ERROR record       runs/signoff.csv has no row for ilvaite_hrc

Hold passed in both modes at every corner, and so did drc, lvs, routing,
ir, power, clocks, crossings, equiv, gatesim, bench, coverage and mutants.
The setup miss is the 14.2 ps that the repair lost once its changes were
routed (``route_repair.rst``). R4 is R3's balanced database repaired twice
with a 15 ps setup margin.

R4
--

R4 passed every check of the design but ``rtl``, and ``record``, which needs a
committed ``runs/signoff.csv``:

======================  ==================  ==================
Figure                  R3                  R4
======================  ==================  ==================
Setup slack             -14.2 ps, SS func   +0.6 ps, SS func
Hold slack              +7.7 ps, FF func    +7.7 ps, FF func
TT hold, func / shift   +11.8 / +9.6 ps     +11.8 / +9.0 ps
Slew over the limit     1 pin, 0.3 ps       none
Cells, cell area        49,905, 6,949 um2   49,908, 6,951 um2
Static IR drop          not read            2.83% (19.8 mV)
Power, workload         68.8 mW             68.8 mW
======================  ==================  ==================

The ``rtl`` check compares the final netlist with the RTL register by
register. Its points file showed flops of register arrays under names that
the RTL's elaboration does not have (``output_stage.delayed_i[0][36]`` for
``delayed_i[7][11]``), 340 RTL registers and 134 netlist registers with no
partner, and every register fed by them unmatched. Synthesis had merged the
arrays into memories before naming the flops. Commit 5f80f62 maps the arrays
to flops right after elaboration, and on that synthesized netlist ``rtl``
passes (2 of 17,667 points rest on 20,000 random cycles, the rest are proved).
``equiv`` (final netlist against the synthesized one) and ``gatesim`` (the
bench on both netlists from random and all-ones starts) passed in both runs.

The macro item was the clock pin of the third tap store macro, which the trunk
stage had hung on a copy of the tap store clock gate, and the copy's latch has
no partner in the RTL. The same commit hangs every macro on the gate that
keeps its name.

Own checks on R4::

    PASS slvt_share 4.15%
    PASS hold_buffers 2.01%,func:11.8ps,shift:9.0ps
    PASS utilization 53.33%
    FAIL clock_tree skew:80.5ps,insertion:389.6ps scan_clk skew 80.5 ps at SS, scan_clk insertion 389.6 ps at SS
    PASS scan_shift 12/12
    PASS x_after_reset 0/54
    PASS adaptation_latency 5

The functional trees meet both limits at SS (clk_core 307.1 to 343.3 ps over
its registers, clk_cfg 5.8 ps and clk_obs 16.0 ps of skew). In shift mode
scan_clk passes through its pin buffer, which drives 18.6 fF to the three
domain muxes with a 60 ps slew, and reaches clk_core's root 46 ps later than
clk_core itself does, while clk_obs's root is only 6 ps later. The scan_clk
spread and insertion are therefore clk_core's plus that difference. The
macros' clock pins, which the check reports but does not judge, reach 360.2 ps
on clk_core. Neither is fixed yet.

What followed: commit 5f80f62 (run R5, from synthesis).

R5
--

R5 ran ``make flow`` from an empty build folder at commit 5f80f62 on 8
threads. Its second repair on the extracted routes stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7228/Y' and net 'net7228' at grid (56145, 34485): found route to 1 pins, expected 6

The first repair had already met setup (+7.3 ps at SS) and hold (+7.4 ps at
FF) on the extracted routes. Commit b4e9095 runs the second repair only where
the first left a setup, hold, slew or capacitance miss, and skips detailed
routing of a database in which every net is routed. R5's last steps (5_5,
final, GDS) ran with those scripts on 4 threads. The cause of RSZ-0074 was
not found.

Sign-off on R5 passed every check of the design. ``rtl`` failed only because
its two pending rows named misses that no longer occur, and ``record`` stayed
open::

    FAIL  rtl          7 of 9 items passed, 473 s
            fail pending/registers: nothing fails under the pending row ilvaite_hrc:rtl:registers: remove the row
            fail pending/macros: nothing fails under the pending row ilvaite_hrc:rtl:macros: remove the row
    SIGNOFF FAIL ilvaite_hrc (not signed off): 27 passed; failed: rtl; open: record

======================  ==================  ==================
Figure                  R4                  R5
======================  ==================  ==================
Setup slack             +0.6 ps, SS func    +7.3 ps, SS func
Hold slack              +7.7 ps, FF func    +5.5 ps
TT hold, func / shift   +11.8 / +9.0 ps     +12.2 / +12.2 ps
Cells, cell area        49,908, 6,951 um2   50,079, 6,961 um2
Static IR drop          2.83% (19.8 mV)     2.83% (19.8 mV)
Power, workload         68.8 mW             68.7 mW
======================  ==================  ==================

Own checks on R5: all pass but the clock tree::

    FAIL clock_tree skew:95.9ps,insertion:406.0ps clk_core insertion 355.5 ps at SS, scan_clk skew 95.9 ps at SS, scan_clk insertion 406.0 ps at SS

At 4_1_cts of R5's netlist, the scan_clk pin buffer drove 21 fF to three
muxes, one of which (clk_obs) the placer had put 87 um east and the tree
builder kept at its tree. With the muxes held FIRM at the clock pins and no
pin buffer (commit a260c98), scan_clk spread over 290.8 to 326.1 ps on the
placement estimate, against 298.2 to 378.9 ps. A trial that fed the macro
clock buffers from two tree levels above their leaf put every clock about
110 ps later, because the balancing then delayed every other group, and was
dropped.

R6
--

R6 ran ``make flow`` in full at commit b4e9095 on 8 threads, with the domain
muxes held at the clock pins and no scan_clk pin buffer. The own clock-tree
check then read scan_clk at 28.9 ps of skew (95.9 in R5) and 359.3 ps of
insertion (406.0), with clk_core at 357.1 ps. The second repair found a setup
miss and routed 28 nets again, and sign-off failed::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
    FAIL  slack        44 of 45 items passed
            fail setup/func/SS: -0.005475 ns (at least 0), lms.bases[0].taps_of_basis[0].lms_tap.plus_b[1]$_SDFF_PP0_/QN to lms.accumulator[430]$_SDFF_PP0_/D; 13 of 11515 endpoints miss, by 0.04123 ns in all

The pin buffer is back in commit 69d300e, beside the muxes. That commit was
run to the clock tree only. The setup miss was not analysed.
