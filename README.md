# Ilvaite-HRC

Ilvaite-HRC is a harmonic-rejection residue corrector for one transmit chain
of a multiband radio. It forms three bases from each input sample (its
conjugate and two copies rotated by NCOs to where the third and fifth LO
harmonics fold back into band), runs a widely-linear FIR on each, and
subtracts the summed residue from the sample before it leaves for the DAC. A
sign-data LMS trains every tap from the loopback observation, and trained
tap sets for 64 band and LO settings are kept in on-chip memory. A
read-and-clear register, `CLIPS`, counts the output samples that saturated,
so that firmware can see the residue estimate run away. The block takes one
complex sample per cycle at 1.0 GHz and is implemented flat in ASAP7, with
eight SRAM macros, four clocks, two modes and full scan.

![Routed design of release 1.1 (run R25)](doc/images/ilvaite_hrc_clips.png)

**Release 1.1 (tag v1.1, commit c249ba4) is the signed-off release.** It
was signed off in the specification's 1.0 GHz grade, with one project
check open (below). The head is on its way to release 2.0, one new layout
of release 1.1's function that is closed against 1.1 GHz constraints and
signed off on one final database in two grades: the specification's 1.0
GHz grade (`signoff/ilvaite_hrc.toml`) and a 1.1 GHz grade
(`signoff/ilvaite_hrc_1100.toml`). The head's layout has not been built to
the end, so no sign-off figure below belongs to it.

What the head holds:

* `CLIPS` is part of the RTL, the testbench, the model and the documents,
  and the ECO stage of release 1.1 is retired. The testbench equals release
  1.1's, and sign-off's lock, design, bench, coverage and mutant checks pass
  on the RTL.
* The constraints of both grades come from one file,
  `constraints/ilvaite_hrc_grades.tcl`, selected by `GRADE` (1000 or 1100).
  The flow closes against 1100 unless told otherwise.
* The second repair on the routes no longer stops with RSZ-0074. It loads
  the router's guides first, the cause that the release 1.1 ECO found, so
  both repairs run to their end. This has not been run through a routed
  layout yet.
* Trial T1, the folded RTL at 1.1 GHz to placement and the clock tree
  (`runs/grade_1100.rst`). It met 0.909 ns within 2.3 ps at placement and
  within 0.1 ps after the tree, at 53.56% placed utilization, with no RTL
  change. No class of path needed an RTL fix before routing.

You rebuild release 1.0 and release 1.1 from their commits (7677232 and
c249ba4) with `make signoff NUM_CORES=8`. Their sign-off records are R21
and R25 in `runs/release_runs.rst`.

## Targets and results

The release 1.1 column is run R25 at commit 42f0534, from
`signoff/ilvaite_hrc_clips.toml` and `make clips_checks` on the ECO's
database, as that commit named them. The head's column comes from
sign-off's bench and the project's RTL checks on the head's RTL, from
trial T1 (ideal clocks at placement, propagated clocks and estimated wires
after the tree), and from sign-off's power and IR checks of the 1.1 GHz
grade on release 1.1's routed layout. All are at SS (0.63 V, 100 C) with
5% OCV and the specification's uncertainty unless marked. A blank cell was
not measured.

| Target | Specification | Release 1.1, 1.0 GHz | Head, 1.1 GHz | Check |
|---|---|---|---|---|
| Throughput, samples per core cycle | 1 | 1.0 | 1.0 | sign-off `bench`, run `workload` |
| Observation words per observation cycle | 1 | 1.0 | 1.0 | sign-off `bench`, run `workload` |
| Chain latency | fixed, at most 12 cycles | 10, fixed | 10, fixed | sign-off `bench` |
| Adaptation latency | at most 7 core cycles | 5 | 5 | `make checks` |
| No unknown control output after reset | 0 | 0 of 54 | 0 of 54 | `make checks` |
| Placed standard cells | about 50,000 | 49,981 routed, 45,665 synthesized | 47,826 placed, 50,534 after the tree, 45,673 synthesized | sign-off `size` |
| Utilization | 54% | 55.8% with the ECO's cells placed | 53.56% placed, 55.60% after the tree | `make checks`, sign-off |
| Die area (outline goal) | at most 18,215 um2 | 18,214.5 um2 (263.52 x 69.12 um) | same outline | sign-off `goals` |
| Setup at SS, func | met | +20.8 ps | -2.3 ps placed, -0.1 ps after the tree | sign-off `slack` |
| Hold at SS, TT and FF, both modes | met | +1.9 ps worst (FF, func), +2.8 ps (FF, shift) | +6.5 ps at FF after the tree, flow constraints | sign-off `slack` |
| TT hold on the final database | met | +12.4 ps func, +12.4 ps shift | | sign-off `slack`, `make checks` |
| SLVT share of cells | at most 32% | 4.55% | 4.80% after the tree | `make checks` |
| Hold buffers on the final database | under 8% of cell area | 1.70% | 1.24% after the tree | `make checks` |
| Skew within each domain at SS, macro clock pins counted | 80 ps | clk_core 37.2, clk_cfg 5.3, clk_obs 14.8, scan_clk 45.6 | clk_core 36.1, clk_cfg 5.3, clk_obs 13.2, scan_clk 47.7 after the tree, estimated wires | `make checks` |
| Insertion delay at SS, macro clock pins counted | 350 ps | clk_core 324.5, clk_cfg 295.4, clk_obs 293.5, scan_clk 346.3 | clk_core 312.0, clk_cfg 279.1, clk_obs 277.2, scan_clk 333.8 after the tree, estimated wires | `make checks` |
| Static IR drop | 3% per rail | 2.83% (19.8 mV) | 3.11% (21.7 mV) on release 1.1's layout at 1.1 GHz, about 2.0% estimated with the FIFO macro grid | sign-off `ir` |
| Power, workload at TT | reported | 68.9 mW | 75.7 mW on release 1.1's layout, workload at 0.909 ns | sign-off `power` |
| Slew, capacitance | within limits | worst slew 304.9 ps (320), worst load 8.6 fF (23.0) | | sign-off `electrical` |
| Scan shift through every chain | 12 chains | 12 of 12 | | `make checks` |
| DRC, LVS, routing | clean | 0 DRC markers, LVS clean, no overflow | | sign-off |

## Status

Closed:

* The specification, the interface with every register and the outcome
  where requests meet, the integration notes, and the review table
  (`doc/`), with both grades, the usable loop delay of each, and findings
  2.1 to 2.6 of the 1.1 GHz grade's review.
* The bit-exact reference model and its 78 tests (`model/`).
* The full RTL at `TAPS` = 2 (`rtl/`), with every unit, all eight macros
  behind wrappers, clock gates, clock muxes and synchronizers, and `CLIPS`.
* The self-checking testbench (`tb/`), written from the specification, equal
  to release 1.1's. On the head's RTL, coverage reached 98.7% of lines and
  99.2% of branches, and the mutant check passed with two known survivors (below).
  The bench makes all its stimulus in code (`tests/README.md`).
* A k-induction proof of the tap store's request flags (`make prove`,
  SymbiYosys with Yices, in CI), which fails on the mutant that clears the
  outstanding-store flag early (`runs/own_checks.rst`).
* Five faults planted at the design's own hazards (`tests/cases/faults/`,
  `[[fault]]` in `signoff/ilvaite_hrc_common.toml`): the FIFO write pointer
  crossing in binary, the LMS clock gate opening a cycle late or a cycle
  early, the aligner's origin one sample below its read window, and a
  `CLIPS` read whose clear loses a saturation in the same cycle.
* Constraints for both modes and both grades, and the flow from synthesis
  to GDS as make stages (`flow/README.md`): twelve scan chains with lockup
  latches, the clk_core trunk with local trees and SLVT clock gates and
  muxes, repair at both corners, routing on M2 to M7, repair on the
  extracted routes, fill and GDS.
* The project's own checks (`make checks`): scan shift, unknown outputs
  after reset, clock skew and insertion with the macro clock pins counted,
  SLVT share, hold buffers with TT hold, utilization and adaptation latency.
  Each has been seen to fail on a bad input (`runs/own_checks.rst`, and
  `runs/closure.rst` for the macro clock pins).
* Release 1.0 (R21) and release 1.1 (R25), each rebuilt from an empty
  folder and signed off in the 1.0 GHz grade.

Open:

* Release 2.0's layout: routing, the repairs on the routes, sign-off of
  both grades, `make checks`, and the static IR drop at 1.1 GHz with the
  scaled macro powers. Release 1.1's layout reads 3.11% at 1.1 GHz, at the
  FIFO macro, so the FIFO now has a macro grid of its own. By estimate that
  brings the worst node to about 2.0%, which only the routed layout can
  show (`runs/grade_1100.rst`).
* Hand-off views of the new layout. `handoff/` holds release 1.1's views
  and its 1.0 GHz port constraints, so sign-off's rebuilt check fails on the
  head. The timing models of release 1.x carry no OCV derate and one
  clock-to-output arc from the late path, so hold at the top on an output
  reads 8.5 to 21.4 ps better on them than in flat timing
  (`runs/handoff_views.rst`). Release 2.0's models must carry the derates.
* `runs/signoff.csv` holds the figures of release 1.0 and 1.1, so the
  record check fails on the head until release 2.0 records its own.
* Release 1.1's path comparison: its ECO took up to 10.8 ps of setup slack
  from paths that it did not touch, against a tolerance of 0.5 ps
  (`runs/clips_eco.rst`). The head has no ECO, so the check is retired with
  it, and release 1.1 stays not signed off in full on that one item.
* The byte-for-byte rebuild of release 1.0 is not understood. R21, R22, R24
  and R25 rebuilt its `6_final.odb` exactly, but R23 wrote two lists of
  OpenROAD's pin-access bookkeeping one entry longer, with the design itself
  equal (`runs/release_runs.rst`).
* The LMS accumulate has little margin against changes in the routes. In
  release 1.0 it missed by 23.5 ps on the first extracted route and the
  repairs brought it to +18.8 ps. The cost lies in the 5% derate on the
  300 ps of clock path that launch and capture do not share, and in the
  911 ps data path from `lms.live_stage_data` (`runs/closure.rst`).
* The DRT-1231 fallback of the flow ran once, in R13, and the route went
  on to its end. Its second stage, which takes up every signal wire, has not
  run.
* Two mutants survive sign-off's mutation check. One holds the third basis
  FIR's clock gate open, which changes only the first outputs after
  correction is switched on, and the specification leaves those 16 outputs
  open. The other clears the tap store's outstanding-store flag early, which
  no port shows; `make prove` fails on it. A bench check may not reach
  inside the design, so neither can be caught by the bench.
* A configuration reset after a `CLIPS` read's take edge drops the read and
  the count it took (design review, finding 30). It is specified, not
  tested.

## Departures from the plan

* The clk_core trunk keeps the plan's H-tree points and equal wire to every
  tap, but it is routed as an ordinary clock net on M4 to M7 without a
  non-default rule, not on M6 under one. Three layouts with the rule failed
  to route clean (specification, section Clocking, and `runs/closure.rst`).

## Using the repository

You need the installed tools: OpenROAD with OpenSTA, Yosys with `read_slang`,
SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout, the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3.11 with pytest, and the
sign-off command `signoff`, which is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the model tests, sign-off's lock, design, bench, coverage and mutant
checks on the RTL, the flow through placement (`make place`, at `GRADE`
1100) with its floorplan check, sign-off's early run of both grades on the
placed database, the project's own checks that need only the RTL or the
placed design (no unknown control output after reset, adaptation latency,
utilization) and the tap store proof. `.ci/run` runs it with an empty `HOME`.

Other targets:

| Command | What it does |
|---|---|
| `make place` | synthesis to placement in `build/flow/`, closed against the grade in `GRADE` (default 1100) |
| `make flow` | the whole flow to the routed database and GDS (stages in `flow/README.md`) |
| `make views` | the hand-off views of the final database: LEF, Liberty for each mode at SS, TT and FF, SDC, netlist, SPEF, GDS |
| `make handoff` | the views, copied into `handoff/` for committing |
| `make signoff` | the flow, the views, both grades' sign-off runs on the one final database and the project's own checks |
| `make prove` | the tap store proof |
| `make place TAPS=3` | placement at another `TAPS`, in `build/flow/taps3/` |
| `make bench` | every bench run, through `tb/run_bench.sh` |
| `make test_early` | sign-off's early run of both grades on the placed database |
| `make checks` | the project's own checks, each printing `PASS` or `FAIL` with its figure |
| `make timing_classes STAGE=4_cts` | the failing setup endpoints of one stage's database at SS by domain and class, in `reports/timing_classes_STAGE.txt` |

`build/` holds everything that is generated. Nothing in it is committed.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | the RTL, one module per file, top `ilvaite_hrc` |
| `tb/` | the top-level testbench and the macro models |
| `model/` | the Python reference model and its tests |
| `formal/` | the tap store proof |
| `constraints/` | the SDCs for the `func` and `shift` modes and the flow's own, and the figures of both grades |
| `flow/` | the flow's stages, in OpenROAD Tcl and Python on OpenDB |
| `handoff/` | the committed abstract, timing models and port constraints, for now those of release 1.1 |
| `signoff/` | the sign-off configurations of both grades, their shared settings and the limits of each grade |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the NCO table generator, the clock group report, and the project's own checks in `scripts/checks/` |
| `tests/` | test inputs that the project writes (`cases/`) |
| `mk/` | the make fragments for tests, checks and proofs |
