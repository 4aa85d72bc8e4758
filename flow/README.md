# Ilvaite-HRC physical flow

The flow takes `ilvaite_hrc` from the RTL to a routed database and a GDS in ASAP7. The block is a
strip of 263.52 x 69.12 um (core 259.2 x 64.8 um) with eight macros, about 51,000 standard cells and
four clocks. Every stage is a make target that writes one database into `build/flow/`, and
`flow/settings.tcl` holds the settings of every stage. You run the whole flow with `make`. It takes
about two hours on 8 threads, and half of that is detailed routing.

The block is signed off in two grades, 1.0 GHz and 1.1 GHz, on one final database. The flow takes
the grade from the environment variable `GRADE`, which make sets to 1100 by default, so the layout
is closed against the 1.1 GHz constraints. Every SDC sources the clock periods, uncertainties, port
budgets and crossing bounds of the grade from `constraints/ilvaite_hrc_grades.tcl`, and synthesis
takes its ABC target from the grade's core period (`synth_period` in `flow/settings.tcl`). A script
that you run outside make needs `GRADE` in its environment, because the grade file stops with an
error without it.

## Stages

| Target | Database | Script | Work |
|---|---|---|---|
| `synth` | `1_synth.v` | `synth.tcl` | Yosys at SS, LVT and RVT |
| `floorplan`, `pdn` | `2_4_tapcell.odb`, `2_5_pdn.odb` | `floorplan.tcl`, `macros.py`, `pins.py`, `tapcell.tcl`, `pdn.tcl` | outline, macro rows, pins, taps, grid, with denser M5 straps over the FIFO macro |
| `scan` | `2_6_scan.odb` | `scan_swap.py` | every functional flop becomes an `SDFHx*` |
| `place` | `3_place.odb` | `global_place.tcl`, `place.tcl` | placement, port buffers, repair with ideal clocks |
| `stitch` | `3_3_scan.odb` | `scan_stitch.py` | twelve chains, lockup latches, mode checks |
| `clock_tree` | `4_0_trunk.odb`, `4_1_cts.odb` | `clock_trunk.py`, `cts.tcl` | clk_core trunk, local trees, balancing |
| `cts` | `4_2_cts_repair.odb`, `4_cts.odb` | `cts_repair.tcl`, `cts_mirror.tcl` | setup repair at SS, hold repair at FF, then mirroring in a process of its own |
| `global_route` | `5_1_grt.odb` | `global_route.tcl` | global routing, repair on the routes |
| `route` | `5_2_route.odb` | `detail_route.tcl` | detailed routing |
| `eco` | `5_3_balance.odb`, `5_4_repair.odb`, `5_5_repair.odb` | `extract.tcl`, `eco_repair.tcl`, `detail_route.tcl` | clock balancing, then setup and hold repair twice, on the extracted routes |
| `final` | `6_final.odb`, `.def`, `.v`, `.spef` | `final.tcl` | fill, extraction, final report |
| `gds` | `6_final.gds` | KLayout `def2stream.py` | stream-out with the kit's cell layouts |
| `views` | `views/` | `views.tcl`, `views_derate.py`, `views_check.py` | abstract, early and late timing models of each mode and corner, port SDCs of each grade, netlist, SPEF, GDS |

Each stage writes its figures to `build/flow/reports/STAGE.txt`: cell count and area, utilization,
SLVT share, hold buffers, setup WNS and TNS at SS, hold WNS at FF and SS, and the insertion delay and
skew of each functional clock. The routing stages add the overflow and the antenna count. Each
detailed route writes the violation count of its last iteration to `reports/STAGE_route.txt`, and
stops the flow when it is not zero, with the database kept as `STAGE_violations.odb`. The final report
gives the count of the last detailed route that ran. `reports/6_final.png` is a picture of the routed block.

The committed hand-off views are compared with those of a fresh build, so the flow must give the
same databases from the same inputs at a fixed thread count. When `optimize_mirroring` ran in the
same process as the tree repair, it mirrored one flop more or less from run to run, and the routes,
the timing and the views then differed. It now runs on the saved database in a process of its own,
where it gave the same result every time. Run R21, the build of release 1.0 from an empty folder,
then gave every database of R18 byte for byte and the same hand-off views (`runs/release_runs.rst`).

Make remakes every later stage when `settings.tcl` or an RTL file changes. To rerun one stage on an
existing netlist, you can name the netlist as old, for example `make -o build/flow/1_synth.v cts`.

## Scan chains

`scan_stitch.py` orders the scan flops in columns 4 um wide, up one column and down the next from
west to east, and cuts the order into twelve chains whose lengths differ by one flop at most. Inside
a chain the flops are grouped by domain in the order clk_cfg, clk_obs, clk_core, so a chain changes
domain at most twice and ends on a clk_core flop wherever it holds one. A `DLLx1_ASAP7_75t_L` latch,
clocked by the flop ahead of it, is placed at each change of domain. A group never ends on the first
stage of a synchronizer, because that flop would then feed a latch or `scan_out`.

`SDFHx1` stores the inverse of SI and shows it on QN, so each flop inverts the shifted data and the
latch does not. The chain report (`reports/scan_chains.txt`) gives the parity of each chain. A chain
with an even number of flops passes the data unchanged and one with an odd number inverts it. The
`scan_in` ports get a buffer at the pin, and the port buffers of `scan_out` are freed from their tie
cells and driven by the chain ends.

In functional mode `scan_in` and `scan_out` are timed against clk_core with the DFE and DAC budgets,
because OpenSTA times SI whatever SE holds. `make sdc_func sdc_shift` checks both modes on the swapped
and on the stitched netlist.

## Clock trees

clk_core runs on a trunk from the root at the west pin to mid-strip, then to the quarter points and
to four taps at the eighth points (x = 34.6, 99.4, 164.2 and 229.0 um), all at y = 31.86 um, the
height nearest the middle that clears the macros. The wire from the root is the same to every tap.
Each tap drives the ungated flops of its quarter through a buffer of their own, and one copy of
every clock gate that has flops in that quarter. The copies keep the enable and test enable of their
gate. `clock_tree_synthesis -clk_nets` then builds a local tree under each of these nets, and whole
trees for clk_cfg and clk_obs.

The local trees are balanced afterwards: the mean latency of each is brought up to that of the
latest by `BUFx2_ASAP7_75t_SL` delay buffers (about 16 ps each at SS) at its root. A group can be
given a planned offset from that goal (`planned_skew` in `settings.tcl`), and none is. clk_cfg is
timed with clk_core, so its root is delayed until its mean latency reaches that of clk_core. clk_obs
is delayed alike, because every domain runs on scan_clk in shift mode. Each macro clock pin gets a
`BUFx16f` as near the pin as placement allows, fed from the level above the nearest leaf of its own
tree.

The trees use SLVT buffers, and the trunk step swaps every clock gate and the three domain muxes to
their SLVT twins, which took 33 ps off the latest clk_core register before balancing. The trees are
estimated with M5 wire parasitics and routed on M4 to M7. At global route, trees routed on M2 to M7
read up to 95 ps later than the estimate with 100 ps of skew, and trees on M4 to M7 up to 50 ps later
with 61 ps of skew.

## Timing repair and routing

Repair after the tree reads the SS and FF corners together. Setup is repaired with SLVT allowed, and
hold with a margin of 8 ps on top of the 8 ps of hold uncertainty. The flow SDC leaves `scan_en` free,
so shift paths and the paths between domains, which all run on scan_clk in shift mode, get hold
buffers too. Repair is run again on the global routes.

Global routing uses M2 to M7 with a capacity adjustment of 0.15. The non-default rules of the trunk
and of the tree roots are taken off before global routing, because their double tracks overflowed M6
in the 14 um gap between the FIFO and the first reference bank. Kept, with clocks on M5 to M7, they
put the trunk on M6, but the route after the balancing step kept 280 spacing violations on M1 and M2
at the delay buffers' clock pins (`runs/closure.rst`). When a detailed route stops on a pin without
an access point (DRT-1231), the wires of that pin's net are taken up and the route is run again. If
the same pin stops it again, every signal wire is taken up and the design is routed again along its
guides, at most three times in all. ASAP7 has no antenna rules and no
diode cell, so `check_antennas` is run and no repair.

## Repair on the extracted routes

The estimate at global route and the extraction of the detailed routes disagree most on the clock
trees, whose local groups spread by about 40 ps more on the routes. So three steps follow the
detailed route, each on parasitics extracted from the routes in a session of its own
(`STAGE.spef`):

1. `5_3_balance`: the mean latency of each local tree of clk_core is measured, and delay buffers are
   added at the roots of the early ones. The goal is the latest group that has no delay buffer of the
   tree stage, and later groups lose theirs. clk_cfg and clk_obs are then balanced to clk_core's mean.
2. `5_4_repair` and `5_5_repair`: setup is repaired at SS with a margin of 30 ps, which covers what a
   repair lost once its changes were routed and extracted (up to 26 ps), and hold at SS and FF as
   after the tree. The electrical repair keeps a slew margin of 15%. The second repair runs only
   where the first left a setup, hold, slew or capacitance miss, and takes up only those kinds. The
   repairs time the nets that they change with no wire (EST-0027), so a setup repair started for a
   slew miss took 7.7 ps of setup once its changes were routed (`runs/reset_faults.rst`). After `global_route
   -start_incremental` on a routed database, the router holds no route for an old net until it is
   asked for one, and a repair that rebuffered such a net stopped with RSZ-0074 in the second repair
   of every build of release 1.0. Each step therefore loads the guides into the router
   (`grt::have_routes`) before it repairs, and stops if there are none, so both repairs run to their
   end.

Each step legalizes only the new and resized cells, unroutes every net whose pins changed or moved,
routes those nets globally (`*_grt.odb`) and then in detail in a session of its own. Routed in the
session that repaired it, the router stopped on a pin with no access point (DRT-1231).

The final stage places `FILLER` cells only, since decap added after routing can break spacing to the
wires. The fakeram and fakeregfile macros ship no layout and stay empty in the GDS.

## Timing models

Each mode and corner has a session of its own. `write_timing_model` writes a nominal model, which
leaves the derates out and gives each output only its latest path. The session then times every arc
of that model on the routed block from an ideal edge at the port, with the sign-off derates and no
uncertainty: the latest and earliest arrival at each output at the first load of its tables, and the
setup and hold that each input's paths put on the port. `views_derate.py` writes the late model
(latest outputs) and the early model (earliest outputs) from the nominal one, with those figures, the
load-dependent part of each output table derated by 5% and the clock tree paths derated. The port
SDCs of both grades are written in slow sessions of their own. `make views_arcs` compares one port of
each group with the block at 10 fF and fails on an arc that is more than 0.5 ps optimistic.

## Failing endpoints by class

`make timing_classes STAGE=4_cts` reads one stage's database at SS with the functional constraints of
the grade, propagated clocks once the tree is built and the flow's wire estimates, and writes
`reports/timing_classes_STAGE.txt`: the failing setup endpoints of each domain, every domain's worst
slack, a histogram in steps of 10 ps, and classes named by the start and end register groups. Each
domain is judged against its own period, so a half-rate domain is not screened at the core's loss.

## Earlier releases

Release 1.0 and release 1.1 are rebuilt from their own commits, tag v1.0 (7677232) and tag v1.1
(c249ba4). Their sign-off records are runs R21 and R25 in `runs/release_runs.rst`.
