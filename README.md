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

![Routed design, run R5](doc/images/ilvaite_hrc_route.png)

The design is **not signed off**. On run R5, `signoff run
signoff/ilvaite_hrc.toml` passed 27 checks in both modes at SS, TT and FF,
setup and hold among them. It did not pass as a whole: `rtl` failed only on two
rows of `signoff/pending` whose misses R5 had fixed (they are removed now), and
`record` stays open until a run of one commit passes and its
`runs/signoff.csv` is committed. The project's own clock-tree check fails on
R5 (below).

## Targets and results

Figures come from run R5 (records in `runs/`) unless another run is named.
R5 ran `make flow` from a clean build folder at commit 5f80f62 up to the first
repair on the extracted routes, and its last steps (the second repair, which
found nothing to repair, the final database and the GDS) at commit b4e9095 on
4 threads, since the second repair of 5f80f62 stopped with RSZ-0074. P3 is
CI's run of commit d0b67ea. SS is 0.63 V, 100 C.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, samples per core cycle | 1 | 1.0 | R5, bench `workload` |
| Observation words per observation cycle | 1 | 1.0 | R5, bench `workload` |
| Chain latency | fixed, at most 12 cycles | 10, fixed | R5, bench `workload` |
| Placed standard cells | about 50,000 | 50,079 routed, 45,373 synthesized | R5 |
| Utilization | 54% | 53.2% (own check), 55.2% with clock and repair cells | R5 |
| Setup at SS, both modes | met | +7.3 ps (func) | R5, sign-off `slack` |
| Hold at SS, TT and FF, both modes | met | +5.5 ps worst | R5, sign-off `slack` |
| TT hold, own check | met | +12.2 ps func, +12.2 ps shift | R5, `make checks` |
| SLVT share of cells | at most 32% | 4.29% | R5, `make checks` |
| Hold buffers | under 8% of cell area | 2.33% | R5, `make checks` |
| Skew within each domain at SS | 80 ps | clk_core 25.2, clk_cfg 4.9, clk_obs 15.2; **scan_clk 95.9** | R5, `make checks` |
| Insertion delay at SS | 350 ps | **clk_core 355.5**, clk_cfg 344.0, clk_obs 340.4; **scan_clk 406.0**; macro clock pins up to 371.6 (reported, not judged) | R5, `make checks` |
| Static IR drop | 3% per rail | 2.83% (19.8 mV) | R5, sign-off `ir` |
| Power, workload at TT | reported | 68.7 mW | R5, sign-off `power` |
| Adaptation latency | at most 7 core cycles | 5 | R5, `make checks` |
| Scan shift through every chain | 12 chains | 12 of 12 | R5, `make checks` |
| No unknown control output after reset | 0 | 0 of 54 | R5, `make checks` |
| DRC, LVS, routing | clean | clean, 0 DRC markers, no overflow | R5, sign-off |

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
  Coverage reached 98.6% of lines and 99% of branches on R4, and joins CI
  through sign-off's coverage check.
* Constraints for both modes, and the flow from synthesis to GDS as make
  stages (`flow/README.md`): twelve scan chains with lockup latches, the
  clk_core trunk with local trees, repair at both corners, routing on M2 to
  M7, repair on the extracted routes, fill and GDS, and the hand-off views
  (`make views`).
* A full sign-off run on the routed design in both modes (R5): every check of
  the design passes.
* The project's own checks (`make checks`) run on the routed database: scan
  shift, unknown outputs after reset, clock skew and insertion, SLVT share,
  hold buffers with TT hold, utilization and adaptation latency.

Open:

* Sign-off's `record` check, which needs a passing run of one commit made with
  `--record` and its `runs/signoff.csv` committed.
* Run R6 (commit b4e9095 in full, muxes at the pins, no scan_clk pin buffer)
  brought scan_clk to 28.9 ps of skew and 359.3 ps of insertion at SS (own
  check), but sign-off failed it on setup (-5.5 ps at SS func, 13 endpoints
  in the LMS accumulate) and on `electrical`, since scan_clk met the three
  muxes with no buffer. The latest commit puts the pin buffer back beside
  the muxes. It was run only to the clock tree (scan_clk 311.5 to 350.1 ps on
  the placement estimate), not routed or signed off.
* Clock insertion. On R5's routes clk_core reaches its registers at up to
  355.5 ps at SS, against 350, and its macro clock pins at up to 371.6 ps,
  which the own check reports but does not judge. In shift mode scan_clk
  reaches the registers 95.9 ps apart and at up to 406.0 ps, because R5 still
  had a buffer at the scan_clk pin and the clk_obs mux 87 um from its pin.
  Commit a260c98 holds every domain mux at the clock pins and drops the
  buffer (on the placement estimate scan_clk then spread over 35 ps, against
  81). The tree itself still needs about 10 ps less insertion on the routes.
* The second repair on the extracted routes stopped in R5 with RSZ-0074 (a net
  whose global route reached one of its six pins). It now runs only where the
  first repair left a miss, so a run that needs it may still meet the error.
* Of the own checks, only the clock-tree check has been seen to fail (on R4
  and R5). A failing run of each other check on a bad input is not recorded
  yet.
* Three mutants survive (in the register file's read response while
  `axi_rvalid` is low, a FIR clock gate held open, and tap store bookkeeping
  that the register agent never exercises). Each changes only behaviour that
  the specification leaves open or that cannot reach a port.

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
