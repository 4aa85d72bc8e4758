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

![Routed design, run R10](doc/images/ilvaite_hrc_route.png)

The design is **signed off** at commit 6fac29c on run R10:
`signoff run signoff/ilvaite_hrc.toml` gave `SIGNOFF PASS ilvaite_hrc: 29
passed` (frozen, antenna, rebuilt, levels and faults not applicable), and
every project check in `make checks` passed on the same database. The flow
at the head of the repository differs from it only in the hand-off views
script and in a fallback for one router error that R10 never met.

## Targets and results

Figures come from run R10 (records in `runs/`, mainly
`runs/clock_insertion.rst`) unless another run is named. R10 ran `make flow
views` on 8 threads with the flow scripts and settings of commit 791669a,
which 6fac29c leaves unchanged for every stage up to GDS. Its stages through
scan stitching are those of run R7 (commit 31b1a24, 8 threads), whose
scripts and settings for those stages are also unchanged. The sign-off
command and `make checks` ran at commit 6fac29c. SS is 0.63 V, 100 C.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, samples per core cycle | 1 | 1.0 | R10, bench `workload` |
| Observation words per observation cycle | 1 | 1.0 | R10, bench `workload` |
| Chain latency | fixed, at most 12 cycles | 10, fixed | R10, bench `workload` |
| Placed standard cells | about 50,000 | 49,548 routed, 45,373 synthesized | R10 |
| Utilization | 54% | 53.2% placed (own check), 55.0% with clock and repair cells | R7 placement, R10 |
| Setup at SS, both modes | met | +4.4 ps (func), +3,069 ps (shift) | R10, sign-off `slack` |
| Hold at SS, TT and FF, both modes | met | +7.0 ps worst (FF, func) | R10, sign-off `slack` |
| TT hold, own check | met | +11.9 ps func, +11.9 ps shift | R10, `make checks` |
| SLVT share of cells | at most 32% | 4.52% | R10, `make checks` |
| Hold buffers | under 8% of cell area | 1.76% | R10, `make checks` |
| Skew within each domain at SS | 80 ps | clk_core 28.5, clk_cfg 4.9, clk_obs 12.8, scan_clk 33.5 | R10, `make checks` |
| Insertion delay at SS | 350 ps | clk_core 316.1, clk_cfg 296.1, clk_obs 295.2, scan_clk 337.8; macro clock pins up to 332.9 (func) and 354.5 (shift), reported, not judged | R10, `make checks` |
| Static IR drop | 3% per rail | 2.83% (19.8 mV) | R10, sign-off `ir` |
| Power, workload at TT | reported | 68.7 mW | R10, sign-off `power` |
| Slew, capacitance | within limits | worst slew 271.0 ps (320), worst load 7.9 fF (23.0) | R10, sign-off `electrical` |
| Adaptation latency | at most 7 core cycles | 5 | R10, `make checks` |
| Scan shift through every chain | 12 chains | 12 of 12 | R10, `make checks` |
| No unknown control output after reset | 0 | 0 of 54 | R10, `make checks` |
| DRC, LVS, routing | clean | clean, 0 DRC markers, no overflow | R10, sign-off |

## RTL freeze and die outline

The RTL is frozen at commit c676a62, the last commit that changed `rtl/`.
From here an RTL change needs a reason from a report, a review or a failing
test. The die that 54% utilization gives is 263.52 x 69.12 um
(18,214.5 um2), around a core of 259.2 x 64.8 um (16,796.2 um2) with a
2.16 um margin on every side.

## Status

Closed:

* The specification, the interface with every register and the outcome
  where requests meet, and the review table (`doc/`).
* The bit-exact reference model and its 65 tests (`model/`).
* The full RTL at `TAPS` = 2 (`rtl/`), with every unit, all eight macros
  behind wrappers, clock gates, clock muxes and synchronizers.
* The self-checking testbench (`tb/`), written from the specification.
  Coverage reached 98.6% of lines and 99% of branches on R10, and joins CI
  through sign-off's coverage check.
* Constraints for both modes, and the flow from synthesis to GDS as make
  stages (`flow/README.md`): twelve scan chains with lockup latches, the
  clk_core trunk with local trees and SLVT clock gates and muxes, repair at
  both corners, routing on M2 to M7, repair on the extracted routes, fill
  and GDS, and the hand-off views (`make views`).
* Sign-off of the routed design in both modes at SS, TT and FF: `SIGNOFF
  PASS` on R10 at commit 6fac29c, with `runs/signoff.csv` recorded by that
  commit's first passing run.
* The project's own checks (`make checks`), all passing on R10's routed
  database: scan shift, unknown outputs after reset, clock skew and
  insertion, SLVT share, hold buffers with TT hold, utilization and
  adaptation latency. Each has been seen to fail on a bad input
  (`runs/own_checks.rst`). That work found two faults in the checks, which
  are fixed: the scan check passed two crossed chains, and the hold-buffer
  and clock-tree checks estimated parasitics when the SPEF was missing. The
  hold-buffer check's 8% share limit failed on R8's database with two buffers
  put before every flop (11.87%).
* Hand-off views of R10 (`build/flow/views` after `make views`): abstract,
  Liberty for both modes at SS and FF, SDC, netlist, SPEF and GDS. The
  Liberty was written again after commit 69b7916, which reads the
  parasitics before the constraints and leaves out the port drivers, one
  session for each mode and corner. At SS the func view's `dac_valid`
  clock-to-output grew by 26 ps against the earlier views. On R8 at FF the
  new view gave 320 ps at 10 fF where a timing report of the same path gave
  322 ps, and the earlier view 307 ps.

Open:

* Setup at SS closes with only 4.4 ps to spare on R10, in the LMS
  accumulate (below). The first repair on the extracted routes left that
  slack once routed, so the second repair had nothing to do.
* R10 is not a rebuild from an empty build folder: it took R7's databases
  through scan stitching, made from the same scripts. Run R12, from an empty
  folder at R11's settings, gave R10's synthesized netlist and R11's
  figures exactly through global routing, and was stopped there.
* The clk_core trunk is not on M6 under a non-default rule, as the plan has
  it. R10 routes clocks on M4 to M7 without the rule. Run R11 kept the rule,
  with double width on M6 only, and routed clocks on M5 to M7: its first
  detailed route was clean after seven iterations and its trees reached the
  registers 17 to 20 ps earlier, but its route after the balancing step
  stopped with DRT-1231 (a pin without an access point) on a net that step
  had not changed. The flow now takes up the wires of such a net and routes
  again; in R11 that second route started and was ended with the session,
  so whether it recovers is not known, and the trunk settings have not
  landed (`runs/clock_insertion.rst`). The fallback changes only what
  happens after that error, which R10 never met.
* The second repair on the extracted routes can stop with RSZ-0074 (a net
  whose global route reaches one of its pins), as in R5 and R7. Recovering
  the net made the repair crash with signal 11, so the step now keeps the
  partial repair and skips its hold repair. The cause in the tool is not
  known, and the fallback has not been exercised yet: with the new slew
  margin the step on R7's database ran without the error.
* The setup repair on the routes lost up to 55 ps once its changes were
  routed (R8), in the LMS accumulate, where an ungated launch register and
  a gated accumulator sit under different taps about 44 ps apart. The 30 ps
  margin and the second repair covered it in R8. The skew between the two
  groups is not addressed yet.
* Two mutants survive sign-off's mutation check. One holds the third basis
  FIR's clock gate open, which changes only the first outputs after
  correction is switched on, and the specification leaves those 16 outputs
  open. The other clears the tap store's outstanding-store flag early, which
  no port shows: a side-by-side simulation of 3 million cycles found no
  difference at any port, and a k-induction proof (SymbiYosys, depth 24, not
  committed) showed the flag equal to the original's whenever the tap store
  is idle. A bench check may not reach inside the design, so neither can be
  caught. The third survivor of R8, a read response bit while
  `axi_rvalid` is low, is now caught by the bench, since the interface
  specification states that bit 0 of both responses is always low.

## Using the repository

You need the installed tools: OpenROAD with OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3.11 with pytest, and the
sign-off command `signoff`, which is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the model tests, sign-off's lock, design, bench, coverage and mutant
checks on the RTL, the flow through placement (`make place`) with its
floorplan check,
sign-off's early run on the placed database, and the project's own checks
that need only the RTL or the placed design (no unknown control output after
reset, adaptation latency, utilization). It takes about 16 minutes.

Other targets:

| Command | What it does |
|---|---|
| `make place` | synthesis to placement in `build/flow/` |
| `make flow` | the whole flow to the routed database and GDS (about 90 minutes on 8 threads; stages in `flow/README.md`) |
| `make views` | the hand-off views of the final database: LEF, Liberty for each mode at SS and FF, SDC, netlist, SPEF, GDS |
| `make signoff` | the flow, the views, `signoff run signoff/ilvaite_hrc.toml` and the project's own checks |
| `make place TAPS=3` | placement at another `TAPS`, in `build/flow/taps3/` |
| `make bench` | every bench run, through `tb/run_bench.sh` |
| `make test_early` | sign-off's early run on the placed database |
| `make checks` | the project's own checks, each printing `PASS` or `FAIL` with its figure |

`build/` holds everything that is generated. Nothing in it is committed.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | the RTL, one module per file, top `ilvaite_hrc` |
| `tb/` | the top-level testbench and the macro models |
| `model/` | the Python reference model and its tests |
| `constraints/` | the SDCs for the `func` and `shift` modes and the flow's own |
| `flow/` | the flow's stages, in OpenROAD Tcl and Python on OpenDB |
| `signoff/` | the sign-off configuration and the specification's limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the NCO table generator, and the project's own checks in `scripts/checks/` |
| `mk/` | the make fragments for tests and checks |
