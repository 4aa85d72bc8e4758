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
