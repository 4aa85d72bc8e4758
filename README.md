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

This is **release 1.1**, tagged v1.1 at commit c249ba4. It is the design
of release 1.0 with a functional ECO on its routed database that adds
`CLIPS`. Run R25 built it with `make signoff NUM_CORES=8` from a clean
checkout of commit 42f0534 and an empty build folder. The base rebuilt
every database and view of release 1.0 byte for byte (`6_final.odb` md5
2caa4aee), and the ECO wrote the nine views committed in `handoff/clips/`
byte for byte. The command refuses to record figures in a release run, so a
run of its own recorded the ECO's figures first, and commit c249ba4 holds
them (`runs/signoff.csv`, and `signoff/pending` without the record row). It
changes no other file. On that build, `signoff run signoff/ilvaite_hrc.toml
--release` at 42f0534 gave `SIGNOFF PASS ilvaite_hrc` with 31 checks passed,
and `signoff run signoff/ilvaite_hrc_clips.toml --release` at c249ba4 gave
`SIGNOFF PASS ilvaite_hrc_clips` with 32 checks passed. `make checks`
and `make clips_checks` passed 7 of 7 on the two databases. `make signoff`
took 6 h 56 min (24,944 s), 220 minutes of it for the base to its views and
124 for the ECO to its views, with the sign-off runs above beside it.

The project's own path comparison of the ECO (`make clips_paths`) fails,
because the ECO takes up to 10.8 ps of setup slack from paths that it did
not touch, against a tolerance of 0.5 ps. That miss stands in
`signoff/pending` with its cause, so release 1.1 is not signed off in full
(Status, below). The records are `runs/release_runs.rst` (R25) and
`runs/clips_eco.rst`.

## Targets and results

Both columns come from run R25 at commit 42f0534, the base from
`signoff/ilvaite_hrc.toml` and `make checks` on `build/flow/6_final.odb`,
the ECO from `signoff/ilvaite_hrc_clips.toml` and `make clips_checks` on
`build/clips/clips_6_final.odb`. The base's figures equal those of release
1.0's build R21. SS is 0.63 V, 100 C.

| Target | Specification | Release 1.0 base | Release 1.1 ECO | Check |
|---|---|---|---|---|
| Throughput, samples per core cycle | 1 | 1.0 | 1.0 | sign-off `bench`, run `workload` |
| Observation words per observation cycle | 1 | 1.0 | 1.0 | sign-off `bench`, run `workload` |
| Chain latency | fixed, at most 12 cycles | 10, fixed | 10, fixed | sign-off `bench` |
| Placed standard cells | about 50,000 | 49,498 routed, 45,373 synthesized | 49,981 routed, 45,665 synthesized | sign-off `size` |
| Utilization | 54% | 53.2% placed (own check), 55.5% with clock and repair cells | 55.8% with the ECO's cells placed (own check), 55.8% routed | `make checks`, sign-off |
| Die area (outline goal) | at most 18,215 um2 | 18,214.5 um2 (263.52 x 69.12 um) | same outline | sign-off `goals`, `frozen` |
| Setup at SS, func | met | +18.8 ps | +20.8 ps | sign-off `slack` |
| Setup at SS, shift | met | +1,204 ps (reset recovery) | +1,204 ps (reset recovery) | sign-off `slack` |
| Hold at SS, TT and FF, both modes | met | +6.0 ps worst (FF, func), +7.9 ps (FF, shift) | +1.9 ps worst (FF, func), +2.8 ps (FF, shift) | sign-off `slack` |
| TT hold on the final database | met | +12.3 ps func, +12.3 ps shift | +12.4 ps func, +12.4 ps shift | sign-off `slack`, `make checks` |
| SLVT share of cells | at most 32% | 4.44% | 4.55% | `make checks` |
| Hold buffers on the final database | under 8% of cell area | 1.71% | 1.70% | `make checks` |
| Skew within each domain at SS, macro clock pins counted | 80 ps | clk_core 37.0, clk_cfg 4.5, clk_obs 15.3, scan_clk 42.6 | clk_core 37.2, clk_cfg 5.3, clk_obs 14.8, scan_clk 45.6 | `make checks` |
| Insertion delay at SS, macro clock pins counted | 350 ps | clk_core 321.3, clk_cfg 295.8, clk_obs 293.8, scan_clk 343.1 | clk_core 324.5, clk_cfg 295.4, clk_obs 293.5, scan_clk 346.3 | `make checks` |
| Static IR drop | 3% per rail | 2.83% (19.8 mV) | 2.83% (19.8 mV) | sign-off `ir` |
| Power, workload at TT | reported | 68.8 mW | 68.9 mW | sign-off `power` |
| Slew, capacitance | within limits | worst slew 276.7 ps (320), worst load 8.4 fF (23.0) | worst slew 304.9 ps (320), worst load 8.6 fF (23.0) | sign-off `electrical` |
| Adaptation latency | at most 7 core cycles | 5 | 5 | `make checks` |
| Scan shift through every chain | 12 chains | 12 of 12 | 12 of 12 | `make checks` |
| No unknown control output after reset | 0 | 0 of 54 | 0 of 54 | `make checks` |
| DRC, LVS, routing | clean | 0 DRC markers, LVS clean, no overflow | 0 DRC markers, LVS clean, no overflow | sign-off |
| ECO: cells added | at most 1,526 (twice the cones' 763) | | 841 (358 removed, 345 swapped in place) | sign-off `goals`, `frozen` |
| ECO: cells moved, ports, pins, outline | none | | none | sign-off `frozen` |
| ECO: nets routed again | recorded | | 2,091 | sign-off `frozen` |
| ECO: setup taken from paths it did not touch | none (0.5 ps tolerance) | | up to 10.8 ps | `make clips_paths`, **open** |

## RTL freeze and die outline

The RTL is frozen at commit c676a62, the last commit that changed `rtl/`.
From here an RTL change needs a reason from a report, a review or a failing
test. The die that 54% utilization gives is 263.52 x 69.12 um
(18,214.5 um2), around a core of 259.2 x 64.8 um (16,796.2 um2) with a
2.16 um margin on every side. Sign-off holds it to the outline goal of at
most 18,215 um2.

## Status

Closed:

* The specification, the interface with every register and the outcome
  where requests meet, the integration notes, and the review table
  (`doc/`), with `CLIPS` and its meeting requests marked as release 1.1's.
* The bit-exact reference model and its 65 tests (`model/`), and the
  patched model's 78 tests for release 1.1.
* The full RTL at `TAPS` = 2 (`rtl/`), with every unit, all eight macros
  behind wrappers, clock gates, clock muxes and synchronizers, and the
  `CLIPS` change as a patch in `eco/`.
* The self-checking testbench (`tb/`), written from the specification.
  Coverage reached 98.6% of lines and 99% of branches in the base's release
  run, and 98.7% and 99.2% on the patched sources, and joins CI through
  sign-off's coverage check.
  The bench makes all its stimulus in code (`tests/README.md`). The patched
  bench adds the `clips` run, which checks the count against the model in
  directed cases and in the sustained workload, and passes at `TAPS` = 1, 2
  and 3 on the RTL.
* A k-induction proof of the tap store's request flags (`make prove`,
  SymbiYosys with Yices, in CI), which fails on the mutant that clears the
  outstanding-store flag early (`runs/own_checks.rst`).
* Four faults planted at the design's own hazards (`tests/cases/faults/`,
  `[[fault]]` in `signoff/ilvaite_hrc.toml`): the FIFO write pointer crossing
  in binary, the LMS clock gate opening a cycle late or a cycle early, and the
  aligner's origin one sample below its read window. The bench catches each.
  The early gate leaves the tap bus one update behind after the last update
  of a burst, and the bench's `lms` run catches it by checking the outputs
  exactly after a single update with correction on. The ECO's configuration
  adds a fifth, a `CLIPS` read whose clear loses a saturation in the same
  cycle, which the patched bench's `clips` run catches.
* Constraints for both modes, and the flow from synthesis to GDS as make
  stages (`flow/README.md`): twelve scan chains with lockup latches, the
  clk_core trunk with local trees and SLVT clock gates and muxes, repair at
  both corners, routing on M2 to M7, repair on the extracted routes, fill
  and GDS.
* Release 1.0 at commit 7677232 (R21), rebuilt byte for byte by R22, R24
  and R25.
* The CLIPS ECO as a scripted stage on the routed base (`make clips`), with
  the cause of the base flow's RSZ-0074 found and fixed in the ECO's own
  repairs, which run to their end (`runs/clips_eco.rst`).
* The project's own checks (`make checks`, `make clips_checks`): scan shift,
  unknown outputs after reset, clock skew and insertion with the macro clock
  pins counted, SLVT share, hold buffers with TT hold, utilization and
  adaptation latency. Each has been seen to fail on a bad input
  (`runs/own_checks.rst`, and `runs/closure.rst` for the macro clock pins,
  which fail R10's database at 354.5 ps).
* Hand-off views (`make views` and `make clips_views`, committed by `make
  handoff` and `make clips_handoff` in `handoff/` and `handoff/clips/`): the
  abstract, Liberty for `func` and `shift` at SS, TT and FF, each written in
  a session with only its corner loaded, the port SDCs, and in the build
  folder the netlist, SPEF and GDS. Sign-off's rebuilt check compares the
  committed views with those just built, and R25's were equal byte for byte
  for both. The views leave out the SDC's port drivers and loads. The load
  had added 10 fF to every output arc (`runs/handoff_views.rst`).

Open:

* The ECO takes up to 10.8 ps of setup slack from paths that it did not
  touch, against the 0.5 ps that the path comparison (`make clips_paths`)
  allows (E4 counted 2,065 endpoint checks over it). It fails in every
  build of the ECO so far and stands in `signoff/pending`. New wires couple onto unchanged ones, and the router
  takes up unchanged nets. The recovery stage swaps 345 base cells on such
  paths to their faster threshold twins, which took the worst loss from
  17.2 ps to 10.8 ps and left every such path with positive slack (the worst
  setup at SS rose from +18.8 to +20.8 ps). What is left is mostly scan
  inputs driven straight from a flop, macro inputs, and paths where every
  swap would cost a hold endpoint. Two trials that held the base's wires
  during the ECO's route did not route clean (`runs/clips_eco.rst`).
* The base's byte-for-byte rebuild is not understood. R21, R22, R24 and R25
  rebuilt release 1.0's `6_final.odb` exactly, but R23 wrote two lists of
  OpenROAD's pin-access bookkeeping one entry longer, with the design itself
  equal. R25, the release build, met the rule, so the row has left
  `signoff/pending`, but what decides those lists is not known, and a later
  rebuild can differ in them again (`runs/release_runs.rst`).
* The LMS accumulate has little margin against changes in the routes. On
  the first extracted route of R18 and R21 it missed by 23.5 ps, and the
  repairs brought it to +18.8 ps. On R10's routes the launch register is
  clocked 5.7 ps after the accumulator, so the group skew is not the cause.
  The cost lies in the 5% derate on the 300 ps of clock path that launch and
  capture do not share, and in the 911 ps data path from
  `lms.live_stage_data`, which sits near the register file. A planned skew
  of 24 ps on the accumulators (R17) made setup at global route worse, from
  -32.7 to -121.3 ps, and was dropped (`runs/closure.rst`). R19, whose routes
  differ from R18's only through one flop's orientation, missed on this path
  by 4.6 ps. A change to the flow, the constraints or the RTL can move this
  path, so it is the first one to read after any rebuild.
* The ECO's hold margin at FF is +1.9 ps in func and +2.8 ps in shift,
  against +6.0 ps for the base, so a top that times the block flat with
  more hold uncertainty or early derate than the block's own will show
  misses inside it sooner (`doc/integration.rst`, section Release 1.1).
* The DRT-1231 fallback of the base flow ran once, in R13, and the route went
  on to its end. Its second stage, which takes up every signal wire, has not
  run. The base flow's RSZ-0074 fallback runs in the second repair of every
  build. The changes made before the error are kept, the step's hold repair
  is skipped, and the routed result meets setup at +18.8 ps and hold at
  +6.0 ps. The base flow is frozen, so the fallback stays.
* Two mutants survive sign-off's mutation check, on the base and on the
  ECO. One holds the third basis FIR's clock gate open, which changes only
  the first outputs after correction is switched on, and the specification
  leaves those 16 outputs open. The other clears the tap store's
  outstanding-store flag early, which no port shows; `make prove` fails on
  it. A bench check may not reach inside the design, so neither can be
  caught by the bench.
* The timing models carry no OCV derate or uncertainty and one clock-to-output
  arc from the late path, so hold at the top on an output reads 8.5 to
  21.4 ps better on them than in flat timing (`runs/handoff_views.rst`).
* The ECO was made, synthesized and laid out at `TAPS` = 2 only.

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
checks on the RTL, the flow through placement (`make place`) with its
floorplan check, sign-off's early run on the placed database, the project's
own checks that need only the RTL or the placed design (no unknown control
output after reset, adaptation latency, utilization) and the tap store
proof. It also runs the CLIPS ECO's model tests and sign-off's lock, design
and bench checks on the patched copy (`make test_clips`, 70 s here).
`.ci/run` with an empty `HOME` took 27 minutes on 4 threads at commit
42f0534, beside the first hour of R25. The ECO's coverage and mutants take
about 6 minutes more and run only in `make signoff`, to keep CI near its 20
minutes.

Other targets:

| Command | What it does |
|---|---|
| `make place` | synthesis to placement in `build/flow/` |
| `make flow` | the whole flow to the routed database and GDS (stages in `flow/README.md`) |
| `make views` | the hand-off views of the final database: LEF, Liberty for each mode at SS, TT and FF, SDC, netlist, SPEF, GDS |
| `make handoff` | the views, copied into `handoff/` for committing |
| `make signoff` | the flow, the views, the CLIPS ECO and its views, both sign-off configurations and the project's own checks on both databases |
| `make clips` | the CLIPS ECO on the routed base, to `build/clips/clips_6_final.odb` and its GDS |
| `make clips_views`, `make clips_handoff` | the ECO's hand-off views, and their copy in `handoff/clips/` |
| `make clips_paths` | the worst setup and hold paths before and after the ECO, and the comparison of paths that it did not touch |
| `make clips_checks` | the project's own checks on the ECO's database and patched sources |
| `make clips_signoff` | the ECO's views, path comparison, sign-off and own checks on a finished base |
| `make prove` | the tap store proof |
| `make place TAPS=3` | placement at another `TAPS`, in `build/flow/taps3/` |
| `make bench` | every bench run, through `tb/run_bench.sh` |
| `make test_early` | sign-off's early run on the placed database |
| `make checks` | the project's own checks, each printing `PASS` or `FAIL` with its figure |

`build/` holds everything that is generated. Nothing in it is committed.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | the RTL, one module per file, top `ilvaite_hrc` |
| `tb/` | the top-level testbench and the macro models |
| `model/` | the Python reference model and its tests |
| `formal/` | the tap store proof |
| `constraints/` | the SDCs for the `func` and `shift` modes and the flow's own |
| `flow/` | the flow's stages, in OpenROAD Tcl and Python on OpenDB |
| `handoff/` | the committed abstract, timing models and port constraints of release 1.0, and of release 1.1 in `handoff/clips/` |
| `signoff/` | the sign-off configuration and the specification's limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the NCO table generator, the clock group report, and the project's own checks in `scripts/checks/` |
| `tests/` | test inputs that the project writes (`cases/`) |
| `mk/` | the make fragments for tests, checks, proofs and the CLIPS ECO |
| `eco/` | the CLIPS ECO's patches and stage scripts |
