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
of the function that is closed against 1.1 GHz constraints and signed off
on one final database in two grades: the specification's 1.0 GHz grade
(`signoff/ilvaite_hrc.toml`) and a 1.1 GHz grade
(`signoff/ilvaite_hrc_1100.toml`). The head's layout is trial T4, T3's
layout with the second repair on the routes changed. `make signoff
NUM_CORES=12` from a clean checkout of commit 4dd3e45 and an empty folder
rebuilt it byte for byte. The same from a clean checkout of commit
647e07e, whose bench has the added test of run `align`, gave `SIGNOFF
PASS` in both grades and passed `make checks` (7 of 7), with T4's figures
and hand-off views (`runs/step_pairing.rst`). T4 is not a release: no
`--release` run has been made and release 2.0 has no tag (below).

What the head holds:

* The register file answers `SLVERR` to a transfer accepted in the
  `clk_cfg` cycle in which a core reset begins, or still on its way to the
  core domain during one, and gives it no effect, on every register. A
  configuration reset that drops a `BAND` command before the core has
  started it leaves `BAND` at its old value, so a band change is done whole
  or not at all. The added tests of bench runs `reset_core` and
  `reset_cfg` (`tb/hrc_tb_added.svh`) fail on the RTL from before and pass
  after (`runs/reset_faults.rst`).
* The added test of bench run `align` steps the origin down and up onto
  every value of `ORIGIN` mod 8 and compares every live tap after each
  stepped word, which no run did before. It fails on a reference line that
  reads bank 3 from the wrong word for a window top of 2 mod 8
  (`runs/step_pairing.rst`).
* Each detailed route stops the flow on violations left after its last
  iteration, and the final report counts the last route that ran.
* Trial T3, the layout at 1.1 GHz with these changes, and T4, the same
  layout with the second repair on the routes limited to the kinds of miss
  that the first left. In sign-off's own timing T4 meets setup at SS by
  +4.8 ps at 0.909 ns and +95.8 ps at 1.0 ns, and hold by +7.8 ps. T3 had
  missed by 2.9 ps at 0.909 ns, because its second repair also repaired
  setup on nets that it timed with no wire. Every detailed route ended with
  0 violations. T2's slew misses and its clock insertion miss are gone:
  sign-off's electrical check and `make checks` pass (7 of 7). Both grades
  give `SIGNOFF PASS`, and T4's record of both is in `runs/signoff.csv`.
* The constraints of both grades come from one file,
  `constraints/ilvaite_hrc_grades.tcl`, selected by `GRADE` (1000 or 1100).
  The flow closes against 1100 unless told otherwise.
* The FIFO macro has a macro grid of its own, with M5 straps at 1.08 um.
  The timing models are a late and an early model of each mode and corner,
  with the block's OCV derates in their arcs. `handoff/` holds T4's views.

You rebuild release 1.0 and release 1.1 from their commits (7677232 and
c249ba4) with `make signoff NUM_CORES=8`. Their sign-off records are R21
and R25 in `runs/release_runs.rst`. The scripts and patches of release
1.1's CLIPS ECO (`eco/`, `mk/clips.mk` and
`signoff/ilvaite_hrc_clips.toml`) stay in the tree, outside the build and
CI. They run at commit 42f0534, where the Makefile includes them.

## Targets and results

The release 1.1 column is run R25 at commit 42f0534, from
`signoff/ilvaite_hrc_clips.toml` and `make clips_checks` on the ECO's
database, as that commit named them. The head's column is trial T4 at the
sources of commit 3f1a9a9, from `signoff run --record` of both
configurations, and `make checks` on its final database at 4dd3e45. `make
signoff` from a clean checkout of 647e07e gave the same figures. Where one figure
serves both grades it is given once. SS is 0.63 V, 100 C.

| Target | Specification | Release 1.1, 1.0 GHz | Head (T4), 1.0 and 1.1 GHz | Check |
|---|---|---|---|---|
| Throughput, samples per core cycle | 1 | 1.0 | 1.0 | sign-off `bench`, run `workload` |
| Observation words per observation cycle | 1 | 1.0 | 1.0 | sign-off `bench`, run `workload` |
| Chain latency | fixed, at most 12 cycles | 10, fixed | 10, fixed | sign-off `bench` |
| Adaptation latency | at most 7 core cycles | 5 | 5 | `make checks` |
| Placed standard cells | about 50,000 | 49,981 routed, 45,665 synthesized | 50,807 routed, 47,661 placed | sign-off `size` |
| Utilization | 54% | 55.8% with the ECO's cells placed | 53.47% placed (own check 54.00% with taps), 55.74% routed | `make checks`, sign-off |
| Die area (outline goal) | at most 18,215 um2 | 18,214.5 um2 (263.52 x 69.12 um) | same outline | sign-off `goals` |
| Setup at SS, func | met | +20.8 ps | +95.8 ps at 1.0 GHz, +4.8 ps at 1.1 GHz | sign-off `slack` |
| Hold at SS, TT and FF, both modes | met | +1.9 ps worst (FF, func), +2.8 ps (FF, shift) | +7.8 ps worst | sign-off `slack` |
| TT hold on the final database | met | +12.4 ps func, +12.4 ps shift | +10.2 ps func, +10.2 ps shift | `make checks` |
| SLVT share of cells | at most 32% | 4.55% | 7.44% | `make checks` |
| Hold buffers on the final database | under 8% of cell area | 1.70% | 1.66% | `make checks` |
| Skew within each domain at SS, macro clock pins counted | 80 ps | clk_core 37.2, clk_cfg 5.3, clk_obs 14.8, scan_clk 45.6 | clk_core 40.7, clk_cfg 6.6, clk_obs 13.8, scan_clk 43.1 | `make checks` |
| Insertion delay at SS, macro clock pins counted | 350 ps | clk_core 324.5, clk_cfg 295.4, clk_obs 293.5, scan_clk 346.3 | clk_core 319.1, clk_cfg 293.8, clk_obs 289.5, scan_clk 340.5 | `make checks` |
| Static IR drop | 3% per rail | 2.83% (19.8 mV) | 1.80% at 1.0 GHz, 1.97% (13.8 mV) at 1.1 GHz | sign-off `ir` |
| Power, workload at TT | reported | 68.9 mW | 69.3 mW at 1.0 GHz, 76.1 mW at 1.1 GHz | sign-off `power` |
| Slew, capacitance | within limits | worst slew 304.9 ps (320), worst load 8.6 fF (23.0) | worst slew 300.4 ps at FF (320), worst load 14.7 fF (23.0) | sign-off `electrical` |
| Scan shift through every chain | 12 chains | 12 of 12 | 12 of 12 | `make checks` |
| No unknown control output after reset | 0 | 0 of 54 | 0 of 54 | `make checks` |
| DRC, LVS, routing | clean | 0 DRC markers, LVS clean, no overflow | 0 violations after each of the four detailed routes, DRC and LVS passed, no overflow | sign-off |

## RTL freeze and die outline

The RTL was frozen at commit c676a62 and changed since only by the `CLIPS`
fold at commit 477f6ac and by the register file's reset mends, each for a
failing test. An RTL change needs a reason from a report, a review or a
failing test, and the 1.1 GHz grade has needed none so far. The die that 54% utilization gives is
263.52 x 69.12 um (18,214.5 um2), around a core of 259.2 x 64.8 um
(16,796.2 um2) with a 2.16 um margin on every side. Sign-off holds it to the
outline goal of at most 18,215 um2 in both grades.

## Status

Closed:

* The specification, the interface with every register and the outcome
  where requests meet, the integration notes, and the review table
  (`doc/`), with both grades, the usable loop delay of each, and findings
  2.1 to 2.6 of the 1.1 GHz grade's review.
* The bit-exact reference model and its 78 tests (`model/`).
* The full RTL at `TAPS` = 2 (`rtl/`), with every unit, all eight macros
  behind wrappers, clock gates, clock muxes and synchronizers, and `CLIPS`.
* The self-checking testbench (`tb/`), written from the specification:
  release 1.1's twelve runs, of which `reset_core` and `reset_cfg` go on
  after their locked test to the tests for the register file's reset
  faults, and `align` to the tap updates at tracking steps, all in
  `tb/hrc_tb_added.svh`. On the head's RTL all twelve pass, and
  coverage and the mutant check pass, with three known survivors (below).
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
* Hand-off views (`make views`, committed by `make handoff` in
  `handoff/`): the abstract, a late and an early Liberty model for `func`
  and `shift` at SS, TT and FF with the block's OCV derates in their arcs,
  the port SDCs of both grades, and in the build folder the netlist, SPEF
  and GDS. The arcs of T2's, T3's and T4's models (`flow/views_arcs.tcl`,
  the recipe of `make views_arcs`) lie within 0.1 ps of the block's flat
  timing or on its pessimistic side (`runs/grade_1100.rst`,
  `runs/reset_faults.rst`).
* The project's own checks (`make checks`): scan shift, unknown outputs
  after reset, clock skew and insertion with the macro clock pins counted,
  SLVT share, hold buffers with TT hold, utilization and adaptation latency.
  Each has been seen to fail on a bad input (`runs/own_checks.rst`, and
  `runs/closure.rst` for the macro clock pins).
* Release 1.0 (R21) and release 1.1 (R25), each rebuilt from an empty
  folder and signed off in the 1.0 GHz grade.

Open:

* Clock insertion: T4's `scan_clk` reaches 340.5 ps against the
  specification's 350 ps, and the plan's 330 ps (design review, finding
  2.2) is still missed. Reference bank 0's write clock is the latest sink,
  behind the refline writer's clock gate, two balancing delay buffers and
  its own `BUFx16f` macro buffer. The routed trunk is not symmetric: its
  west half reached its buffer 9 ps after the east half, and the balancing
  then delays every other group to the latest one.
* Release 2.0 itself: `make signoff` from a clean checkout of the head,
  both grades with `--release`, its record and its tag.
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
* Three mutants survive sign-off's mutation check. One holds the third
  basis FIR's clock gate open, which changes only the first outputs after
  correction is switched on, and the specification leaves those 16 outputs
  open. One clears the tap store's outstanding-store flag early, which no
  port shows; `make prove` fails on it. A bench check may not reach inside
  the design, so neither can be caught by the bench. The third inverts the
  register file's `read_core_reset_accepted` flag in a way that no bench
  run shows, and its proof stops undecided. It has survived since the
  reset mends and has no test yet (`runs/reset_faults.rst`).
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
utilization) and the tap store proof. `.ci/run` runs it with an empty
`HOME`. At commit 477f6ac it passed in 29 minutes on 4 threads, beside trial
T2, at 7e29186 in 26 minutes on 8 threads, at b5fb09e in 13 minutes on
8 threads from a clean clone, and at 515f860, with the added test of run
`align`, in 20 minutes on 8 threads from a clean clone.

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
| `make bench` | every bench run that `design.json` lists, through `tb/run_bench.sh` |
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
| `handoff/` | the committed abstract, timing models and port constraints, for now those of trial T4 |
| `signoff/` | the sign-off configurations of both grades, their shared settings and the limits of each grade |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the NCO table generator, the clock group report, and the project's own checks in `scripts/checks/` |
| `tests/` | test inputs that the project writes (`cases/`) |
| `mk/` | the make fragments for tests, checks and proofs, and release 1.1's ECO fragment, which the Makefile no longer includes |
| `eco/` | release 1.1's CLIPS ECO, scripts and patches, run at commit 42f0534 |
