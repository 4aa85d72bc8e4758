Hand-off views
==============

The hand-off views describe the routed ``ilvaite_hrc`` to chip integration:
an abstract, a timing model for each mode at SS, TT and FF, the constraints of
each mode on the ports, and for flat work the netlist, the parasitics and the
GDS. The committed views are R18's, written by ``make views`` in R18's
``make signoff``, and the release build R21 wrote the same bytes. The first set was written by ``make views handoff`` from
R10's final database, netlist, SPEF and GDS, copied unchanged into a build folder of their own and named by
``FLOW_DIR``. ``make -n`` showed that make would only unpack the TT Liberty
copies, run the six sessions and copy the flat views, once the final database
and GDS were named as old::

    make -j4 NUM_CORES=1 FLOW_DIR=$VIEWS -o $VIEWS/6_final.odb -o $VIEWS/6_final.gds views handoff

Each mode and corner has an OpenROAD session of its own with only that
corner's cells loaded (the macros have a typical view, read at every corner).
The six sessions took about three minutes together on four threads, about
80 s each, and a session on four threads took as long. The flow extracts one
SPEF, because the kit has one set of extraction rules, so every corner reads
``6_final.spef``.

Views
-----

``make views`` ends with ``flow/views_check.py``, which passed::

    pass  every signal pin on one edge, on M4 at west and east and M5 at north and south
          east on M4: 25 pins
          north on M5: 25 pins
          south on M5: 30 pins
          west on M4: 139 pins
    pass  VDD is a power pin on M7: 24 straps on M7
    pass  VSS is a ground pin on M7: 24 straps on M7
    pass  obstruction over the whole block on M1 to M7
    pass  ilvaite_hrc_func_SS: clk_core insertion 270.0 to 329.8 ps
    pass  ilvaite_hrc_shift_FF: scan_clk insertion 179.0 to 239.3 ps

The power grid stage already gives the database its VDD and VSS pins on the
M7 straps, so the views step adds none. The check failed, as it should, on a
copy of the views with one pin moved 0.5 um off the west edge, VDD put on M6,
the M3 obstruction removed and one clock tree path renamed.

=================================  ==================================================================
View                               Contents
=================================  ==================================================================
``ilvaite_hrc.lef``                219 signal pins, VDD and VSS on M7, obstruction over M1 to M7 and
                                   the threshold implant layers
``ilvaite_hrc_MODE_CORNER.lib``    func and shift at SS, TT and FF; setup and hold of each input,
                                   clock-to-output of each output, insertion of each clock port
``ilvaite_hrc_MODE.sdc``           clocks, case analysis on ``scan_mode`` and ``scan_en``, reset
                                   bounds, on ports only
``ilvaite_hrc_MODE_flat.sdc``      the constraints as read on the netlist, not committed
``ilvaite_hrc.v``, ``.gds``        R10's final netlist and GDS, not committed
``ilvaite_hrc_CORNER.spef``        one extraction under three names, not committed
=================================  ==================================================================

The committed files are in ``handoff/``, whose README says how the
integrator uses them. Two rebuilds of the same database gave identical bytes
in every committed file, and the func sessions at SS and FF gave the same
bytes on four threads as on one.

Output load and supply pins
---------------------------

The earlier views script left ``set_load 10`` in the SDC
that ``write_timing_model`` read. The model adds that load to every load of its
output tables, so each output arc was 10 fF too slow. Without derates and
uncertainty, the model's arc from ``clk_core`` to ``dac_valid`` at 10 fF gave
538.7 ps at SS, where the routed block gave 503.8 ps on the same path. The
earlier check on R8, 320 ps in the FF view against 322 ps in a timing report,
agreed only because the report's 5% late derate made up for the 10 fF.
The views step now drops ``set_load`` with ``set_driving_cell``, and only the
arcs of the 76 timed outputs changed:

=============================  ======  =====  ==========
Clock-to-output at 10 fF (ps)  Before  After  Block path
=============================  ======  =====  ==========
``dac_valid``, SS              538.7   503.8  503.8
``dac_valid``, FF              319.9   305.7  305.7
``axi_rdata[0]``, SS           487.4   452.8  452.7
``scan_out[0]``, SS            470.0   442.2  442.2
=============================  ======  =====  ==========

Each figure is the worse of rise and fall, and the block path has no derate or
uncertainty.

``write_timing_model`` also writes VDD and VSS as signal inputs of
capacitance 0, which the netlist does not have. The views step makes them
``pg_pin`` groups with a ``voltage_map`` at the corner's nominal voltage.

Arcs against the routed block
-----------------------------

``make views_arcs`` times one port of each group on the routed block, in a
session like the views session, with no delay outside the port and 10 fF on
outputs (``reports/views_arcs_MODE_CORNER.txt``). It compares the model's
worse of rise and fall with the block's worst path, first without derates and
uncertainty, as the model is written, then with the sign-off SDC's. A setup
or hold constraint is the period less the setup slack, or the negated hold
slack. Clock-to-output is the arrival at the port, and the early row compares
the earlier of the model's rise and fall with the block's early path. The
table below is from R18's routed block and R18's models, which are the
committed ones, run with ``flow/views_arcs.tcl`` on R18's build folder at
commit 2cca38d. The same run on R10 gave constraints and arcs up to 23 ps
apart from these, and the same model-to-block differences within 0.2 ps.

=======  ===============================  ========  ========  =======  ========  ========  =======
Group    Arc                              Model SS  Block SS  Diff SS  Model FF  Block FF  Diff FF
=======  ===============================  ========  ========  =======  ========  ========  =======
tx       ``tx_i[0]`` setup, clk_core      -127.4    -127.4    0.0      -118.9    -118.9    0.0
tx       ``tx_i[0]`` hold, clk_core       175.4     175.4     0.0      152.3     152.3     0.0
dac      ``dac_valid`` late               514.8     514.8     0.0      310.9     310.9     0.0
dac      ``dac_valid`` early              504.3     482.9     21.4     309.9     298.3     11.6
obs      ``obs_i[0]`` setup, clk_obs      -156.7    -156.7    0.0      -112.7    -112.7    0.0
obs      ``obs_i[0]`` hold, clk_obs       192.7     192.7     0.0      136.2     136.2     0.0
AXI in   ``axi_wdata[0]`` setup, clk_cfg  -146.4    -146.4    0.0      -109.7    -109.7    0.0
AXI in   ``axi_wdata[0]`` hold, clk_cfg   188.2     188.2     0.0      131.7     131.7     0.0
AXI out  ``axi_rdata[0]`` late            452.1     452.0     0.0      254.2     254.1     0.0
AXI out  ``axi_rdata[0]`` early           444.4     425.8     18.5     253.7     245.2     8.5
scan     ``scan_in[0]`` setup, scan_clk   -212.2    -212.2    0.0      -137.4    -137.4    0.0
scan     ``scan_in[0]`` hold, scan_clk    244.8     244.8     0.0      159.4     159.4     0.0
scan     ``scan_out[0]`` late             438.8     438.8     0.0      291.3     291.3     0.0
scan     ``scan_out[0]`` early            435.7     419.8     15.9     291.2     282.0     9.3
=======  ===============================  ========  ========  =======  ========  ========  =======

Times are in ps, and the scan rows are from the shift models. Every setup,
hold and late clock-to-output arc equals the block's path within 0.1 ps. The
model has one clock-to-output arc, from the late path, so an early path that
is 8.5 to 21.4 ps faster does not reach the top. With the sign-off SDC's
derates and uncertainty the block's constraints grow by the uncertainty and by
the derate inside the block, which the model leaves out:

=============================  =============  =============
Sign-off less model (ps)       SS             FF
=============================  =============  =============
``tx_i[0]`` setup, hold        50.2, 28.7     42.9, 21.0
``obs_i[0]`` setup, hold       78.2, 26.7     70.5, 18.9
``axi_wdata[0]`` setup, hold   79.5, 27.2     71.2, 19.4
``scan_in[0]`` setup, hold     78.4, 27.4     71.0, 19.3
``dac_valid`` late, early      25.7, -45.6    15.5, -26.5
=============================  =============  =============

Less the uncertainty (30 ps on clk_core and 60 ps on the others for setup,
8 ps for hold), the derate inside the block is 18 to 21 ps at SS and 10.5 to
13 ps at FF. Your own derate on the model's delay arcs restores the late
clock-to-output (5% of 514.8 ps is 25.7 ps), but not the constraints, nor
the early path.

Rebuilt check
-------------

``signoff run signoff/ilvaite_hrc.toml --only rebuilt -D flow=$VIEWS`` with
``$VIEWS`` the views' build folder compared the committed files with a second
``make views`` of the same database, and passed in 2 s::

    PASS  rebuilt      9 of 9 items passed, 0 s
            pass handoff/ilvaite_hrc.lef: equals .../flow/views/ilvaite_hrc.lef
            pass handoff/ilvaite_hrc_func_SS.lib: 0 entries differ from .../flow/views/ilvaite_hrc_func_SS.lib
            pass handoff/ilvaite_hrc_func.sdc: equals .../flow/views/ilvaite_hrc_func.sdc

With a pin of ``handoff/ilvaite_hrc.lef`` moved by 0.432 um, the setup of
``tx_i[0]`` in ``handoff/ilvaite_hrc_func_SS.lib`` made 5 ps larger and the
scan clock period in ``handoff/ilvaite_hrc_shift.sdc`` changed to 9000 ps, it
failed::

    FAIL  rebuilt      6 of 9 items passed, 1 s
            fail handoff/ilvaite_hrc.lef: differs from .../flow/views/ilvaite_hrc.lef
            fail handoff/ilvaite_hrc_func_SS.lib: 1 entries differ from .../flow/views/ilvaite_hrc_func_SS.lib: ilvaite_hrc/bus/tx_i[0]/timing/rise_constraint/values (-112.98099 against -107.98099)
            fail handoff/ilvaite_hrc_shift.sdc: differs from .../flow/views/ilvaite_hrc_shift.sdc

The same setup made 0.4 ps larger passed, within the 0.5 ps that the check
allows. The committed files were restored and the check passed again.

Not checked
-----------

No top-level design has read the views yet. Each model was read in OpenSTA
under a wrapper with its port SDC, and ``tx_i[0]`` then had 1078.0 ps of setup
slack at SS with no input delay (1000 ps, less the 30 ps of uncertainty, less
the model's constraint of -108.0 ps). The flat SDCs take as reference pins the
registers nearest the mean clock arrival at SS, which are not checked at the
other corners. The GDS is R10's stream and was not written again. Sign-off
does not judge a block's Liberty against its layout, so the differences in
the tables above are shown only here.
