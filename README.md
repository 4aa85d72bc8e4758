# Ilvaite-HRC

Ilvaite-HRC is a harmonic-rejection residue corrector for one transmit chain
of a multiband radio. It forms three bases from each input sample (its
conjugate and two copies rotated by NCOs to where the third and fifth LO
harmonics fold back into band), runs a widely-linear FIR on each, and
subtracts the summed residue from the sample before it leaves for the DAC. A
sign-data LMS trains every tap from the loopback observation, and trained
tap sets for 64 band and LO settings are kept in on-chip memory. The block
takes one complex sample per cycle at 1.0 GHz and is implemented flat in
ASAP7, with eight SRAM macros, four clocks, two modes and full scan.

![Routed design, release 1.0 (run R21)](doc/images/ilvaite_hrc_route.png)

This is **release 1.0**, commit 7677232. Run R21 built it with `make
signoff` on 8 threads from a clean checkout and an empty build folder at that
commit, and `signoff run signoff/ilvaite_hrc.toml --release` on the same
build gave `SIGNOFF PASS ilvaite_hrc` with the release bars, 31 checks
passed and none open. The sign-off run inside `make signoff` also passed,
and so did the 7 project checks of `make checks`. R21 rebuilt every database
of the earlier signed-off run R18 byte for byte, and the hand-off views in
`handoff/` equal the ones it built (`runs/release_runs.rst`).
Run R22 repeated the release build on a second machine of the same kind,
with sign-off command 1.6d. It wrote the same databases and views again,
and its `--release` run also gave `SIGNOFF PASS` with 31 checks passed.
Run R24 rebuilt the same databases and views once more from an empty
folder, and its `--release` run gave `SIGNOFF PASS` with 31 checks passed.

## Release 1.1 (in progress)

Release 1.1 adds the read-only register `CLIPS` at 0x040, a count of the
valid output samples that the output stage saturated, read and clear, which
firmware reads to see whether the residue estimate runs away (specification,
section Saturation count, and the interface). It is made as a functional ECO
on the routed database of release 1.0, so `rtl/`, the flow and its settings
are unchanged and `make` still builds release 1.0's design. The RTL, testbench and model changes are patches in `eco/`, which make
applies to a copy in `build/clips/src/`, and `make clips` runs the ECO stage
on `build/flow/6_final.odb` (`flow/README.md`, section CLIPS ECO). Its
sign-off configuration is `signoff/ilvaite_hrc_clips.toml`, with a frozen
table (ports, pins, pin order, outline, placement) and its own goals
(cells added at most 1,526, twice the 763 cells of the changed registers'
cones, cells moved 0, nets rerouted recorded).

Release 1.1 is not built, signed off or tagged yet. What stands
(`runs/clips_eco.rst`, `runs/release_runs.rst`):

* On the patched sources, sign-off's bench (12 runs), coverage, mutants and
  the planted take-edge fault pass, and the patched model's 78 tests pass.
  The `clips` run also checks a `CLIPS` read cut off by a configuration
  reset after its take edge, and a `CLIPS` read queued behind a write.
* Run E1 on R22's database reached GDS with a clean route, but sign-off
  found four faults (a new flop on the wrong clock, a base crossing 0.44 ps
  short of hold at FF, a scan link over the slew limit, and the fill listed
  as frozen exceptions). Run E3 fixed all four: the netlist step takes each
  new flop's clock domain from the patched synthesis and stitches the new
  flops of a chain in one run with scan buffers at most 60 um apart, and
  the repair buffers base endpoints that the ECO takes under its hold
  margin.
* New wires of the ECO couple onto unchanged ones. On E3 a 154 um net that
  the ECO did not change gained 4 fF, which cost its path 17.2 ps, and the
  LMS accumulate lost 3.5 ps with no net of its path changed or rerouted.
  The ECO now has a recovery stage (`eco/recover.tcl`), which swaps cells of
  the base on such paths to their faster threshold twin, in place and with
  the same pins, wherever no hold endpoint loses by it.
* Run E4 is E3 with that stage. Setup at SS is +20.8 ps (release 1.0:
  +18.8, E3: +15.3), hold at FF +1.9 ps in func and +2.8 ps in shift, TT
  hold +12.4 ps, 49,981 cells (6,970.7 um2), 841 cells added, 345 resized by
  swap, none moved, 2,091 nets rerouted, no DRC marker. One full run of
  `signoff/ilvaite_hrc_clips.toml` on E4 gave `SIGNOFF OPEN` with 31
  checks passed (bench, mutants, the take-edge fault, frozen, DRC, LVS and
  rebuilt among them) and only `record` open, which the release build is
  to write. `make clips_checks` passed all seven own checks on E4. Its
  views are committed in `handoff/clips` (same abstract and port SDCs as
  release 1.0).
* The path comparison (`make clips_paths`) still fails on E4: 2,065
  endpoint checks without a net of the ECO lose more than 0.5 ps, the worst
  10.8 ps (E3: 4,075 and 17.2 ps). What is left is mostly scan inputs driven
  straight from a flop, macro inputs, and paths where every swap would cost
  a hold endpoint. Two trials that held the base's wires during the ECO's
  route did not route clean.
* R24, `make signoff` from a clean checkout of 0a0c17d and an empty build
  folder, rebuilt every database and view of release 1.0 byte for byte
  (`6_final.odb` md5 2caa4aee), and was stopped after the base's views
  because the ECO gained the recovery stage during the run. R23's earlier
  difference is traced: two lists of OpenROAD's pin-access bookkeeping held
  one hold buffer's terminals once more, with the design itself equal. What
  decides those lists is not known, so the byte-for-byte rebuild stays
  listed open.
* The cause of the base flow's RSZ-0074 is found: after
  `global_route -start_incremental` on a routed database the router holds
  no routes until `grt::have_routes` loads the guides. The ECO's steps make
  that call, and the base flow keeps its recorded fallback.
* The patched bench, the `clips` run included, passes at `TAPS` = 1 and 3
  on the RTL (Verilator, 12 of 12 runs each). Neither value was
  synthesized or laid out with the ECO, which is made on the released
  `TAPS` = 2 database.
* The release run, `make signoff` from a clean checkout and an empty build
  folder at one commit followed by `--release` on both configurations, has
  not run with the recovery stage. It needs about four hours.

Open items stand in `signoff/pending`.

![Routed design with the CLIPS ECO (runs E3 and E4, which draw the same)](doc/images/ilvaite_hrc_clips.png)

## Targets and results

Figures come from run R21, the release build at commit 7677232. `make
signoff` took 3 h 58 min (14,268 s) on 8 threads. The release sign-off ran
beside it during its last 33 minutes. SS is 0.63 V, 100 C.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Throughput, samples per core cycle | 1 | 1.0 | sign-off `bench`, run `workload` |
| Observation words per observation cycle | 1 | 1.0 | sign-off `bench`, run `workload` |
| Chain latency | fixed, at most 12 cycles | 10, fixed | sign-off `bench` |
| Placed standard cells | about 50,000 | 49,498 routed, 45,373 synthesized | sign-off `size` |
| Utilization | 54% | 53.2% placed (own check), 55.5% with clock and repair cells | `make checks`, sign-off |
| Die area (outline goal) | at most 18,215 um2 | 18,214.5 um2 (263.52 x 69.12 um) | sign-off `goals` |
| Setup at SS, both modes | met | +18.8 ps (func), +1,204 ps (shift, reset recovery), +3,052 ps (shift, register setup) | sign-off `slack` |
| Hold at SS, TT and FF, both modes | met | +6.0 ps worst (FF, func) | sign-off `slack` |
| TT hold on the final database | met | +12.3 ps func, +12.3 ps shift | sign-off `slack`, `make checks` |
| SLVT share of cells | at most 32% | 4.44% | `make checks` |
| Hold buffers on the final database | under 8% of cell area | 1.71% | `make checks` |
| Skew within each domain at SS, macro clock pins counted | 80 ps | clk_core 37.0, clk_cfg 4.5, clk_obs 15.3, scan_clk 42.6 | `make checks` |
| Insertion delay at SS, macro clock pins counted | 350 ps | clk_core 321.3, clk_cfg 295.8, clk_obs 293.8, scan_clk 343.1 | `make checks` |
| Static IR drop | 3% per rail | 2.83% (19.8 mV) | sign-off `ir` |
| Power, workload at TT | reported | 68.8 mW | sign-off `power` |
| Slew, capacitance | within limits | worst slew 276.7 ps (320), worst load 8.4 fF (23.0) | sign-off `electrical` |
| Adaptation latency | at most 7 core cycles | 5 | `make checks` |
| Scan shift through every chain | 12 chains | 12 of 12 | `make checks` |
| No unknown control output after reset | 0 | 0 of 54 | `make checks` |
| DRC, LVS, routing | clean | 0 DRC markers, LVS clean, no overflow | sign-off |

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
  (`doc/`).
* The bit-exact reference model and its 65 tests (`model/`).
* The full RTL at `TAPS` = 2 (`rtl/`), with every unit, all eight macros
  behind wrappers, clock gates, clock muxes and synchronizers.
* The self-checking testbench (`tb/`), written from the specification.
  Coverage reached 98.6% of lines and 99% of branches in
  the release run, and joins CI through sign-off's coverage check.
  The bench makes all its stimulus in code (`tests/README.md`).
* A k-induction proof of the tap store's request flags (`make prove`,
  SymbiYosys with Yices, in CI), which fails on the mutant that clears the
  outstanding-store flag early (`runs/own_checks.rst`).
* Four faults planted at the design's own hazards (`tests/cases/faults/`,
  `[[fault]]` in `signoff/ilvaite_hrc.toml`): the FIFO write pointer crossing
  in binary, the LMS clock gate opening a cycle late or a cycle early, and the
  aligner's origin one sample below its read window. The bench catches each.
  The early gate leaves the tap bus one update behind after the last update
  of a burst, and the bench's `lms` run catches it by checking the outputs
  exactly after a single update with correction on.
* Constraints for both modes, and the flow from synthesis to GDS as make
  stages (`flow/README.md`): twelve scan chains with lockup latches, the
  clk_core trunk with local trees and SLVT clock gates and muxes, repair at
  both corners, routing on M2 to M7, repair on the extracted routes, fill
  and GDS.
* Release 1.0 at commit 7677232: R21, `make signoff` from an empty build
  folder, and `signoff run --release` on its build gave `SIGNOFF PASS`, with
  the routed design signed off in both modes at SS, TT and FF. R21's figures
  equal those in `runs/signoff.csv`, which R18's sign-off recorded.
* The project's own checks (`make checks`): scan shift, unknown outputs after
  reset, clock skew and insertion with the macro clock pins counted, SLVT
  share, hold buffers with TT hold, utilization and adaptation latency. Each
  has been seen to fail on a bad input (`runs/own_checks.rst`, and
  `runs/closure.rst` for the macro clock pins, which fail R10's database at
  354.5 ps).
* Hand-off views (`make views`, committed by `make handoff` in `handoff/`):
  the abstract, Liberty for `func` and `shift` at SS, TT and FF, each written
  in a session with only its corner loaded, the port SDCs, and in the build
  folder the netlist, SPEF and GDS. Sign-off's rebuilt check compares the
  committed views with those just built, and R21's were equal byte for byte.
  The views leave out the SDC's port drivers and loads. The load had added
  10 fF to every output arc (`runs/handoff_views.rst`).

Open, none of them a failed check:

* The LMS accumulate has little margin against changes in the routes. On
  the first extracted route of R18 and R21 it missed by 23.5 ps, and the
  repairs brought it to +18.8 ps. On R10's routes the launch register is
  clocked 5.7 ps after the accumulator, so the group skew is not the cause. The cost lies in the 5%
  derate on the 300 ps of clock path that launch and capture do not share,
  and in the 911 ps data path from `lms.live_stage_data`, which sits near
  the register file. A planned skew of 24 ps on the accumulators (R17) made
  setup at global route worse, from -32.7 to -121.3 ps, and was dropped
  (`runs/closure.rst`). R19, whose routes differ from R18's only through one
  flop's orientation, missed on this path by 4.6 ps. Threshold swaps on its
  final database (605 cells to SLVT) took it to +21.1 ps, but they are not in
  the flow, because the release had to rebuild R18's views. A change to the
  flow, the constraints or the RTL can move this path, so it is the first
  one to read after any rebuild.
* The DRT-1231 fallback ran once, in R13, and the route went on to its end.
  Its second stage, which takes up every signal wire, has not run. The
  RSZ-0074 fallback ran in the second repair of R18 and of R21, whose setup
  repair stopped with that error on a net of the LMS update terms. The changes made
  before the error were kept, the step's hold repair was skipped, and the
  routed result met setup at +18.8 ps and hold at +6.0 ps.
* Two mutants survive sign-off's mutation check. One holds the third basis
  FIR's clock gate open, which changes only the first outputs after
  correction is switched on, and the specification leaves those 16 outputs
  open. The other clears the tap store's outstanding-store flag early, which
  no port shows; `make prove` now fails on it. A bench check may not reach
  inside the design, so neither can be caught by the bench.
* The timing models carry no OCV derate or uncertainty and one clock-to-output
  arc from the late path, so hold at the top on an output reads 8.5 to
  21.4 ps better on them than in flat timing (`runs/handoff_views.rst`).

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
proof. It took 24 minutes on 4 threads at commit 3264217. It also runs the
CLIPS ECO's model tests and sign-off's lock, design and bench checks on the
patched copy (`make test_clips`, 70 s here). The ECO's coverage and mutants
take about 6 minutes more and run only in `make signoff`, to keep CI near
its 20 minutes.

Other targets:

| Command | What it does |
|---|---|
| `make place` | synthesis to placement in `build/flow/` |
| `make flow` | the whole flow to the routed database and GDS (stages in `flow/README.md`) |
| `make views` | the hand-off views of the final database: LEF, Liberty for each mode at SS, TT and FF, SDC, netlist, SPEF, GDS |
| `make handoff` | the views, copied into `handoff/` for committing |
| `make signoff` | the flow, the views, the CLIPS ECO and its views, both sign-off configurations and the project's own checks on both databases |
| `make clips` | the CLIPS ECO on the routed base, to `build/clips/clips_6_final.odb` and its GDS |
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
| `handoff/` | the committed abstract, timing models and port constraints |
| `signoff/` | the sign-off configuration and the specification's limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the NCO table generator, the clock group report, and the project's own checks in `scripts/checks/` |
| `tests/` | test inputs that the project writes (`cases/`) |
| `mk/` | the make fragments for tests, checks, proofs and the CLIPS ECO |
| `eco/` | the CLIPS ECO's patches and stage scripts |
