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

![Placed design, run P3](doc/images/ilvaite_hrc_place.png)

The design is **not signed off**. The flow reaches a routed database and a
GDS, but only one exploratory pass (R1) has been made through it, on an
earlier netlist, and it missed setup and hold. The full sign-off run has not
been made yet.

## Targets and results

Figures come from commit d0b67ea and the runs named in the last column
(records in `runs/`). P3 is CI's own run of that commit from a clean clone,
and the bench figures come from sign-off's bench check in the same run. R1
is an exploratory pass to GDS that no single commit reproduces. SS
is 0.63 V, 100 C.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, samples per core cycle | 1 | 1.0 | P3, bench `workload` |
| Observation words per observation cycle | 1 | 1.0 | P3, bench `workload` |
| Chain latency | fixed, at most 12 cycles | 10, fixed | P3, bench `workload` |
| Placed standard cells | about 50,000 | 46,511 at `TAPS` = 2 (33,758 at 1, 61,166 at 3) | P3, P1 |
| Utilization | 54% | 53.3% placed, 55.9% routed | P3, R1 |
| Setup slack at SS, placed, ideal clocks | within 50 ps of 0 | -8.1 ps (TNS -12.1 ps) | P3 |
| SLVT share of cells | at most 32% | 0.9% placed, 6.4% routed | P3, R1 |
| Setup and hold at SS, TT, FF, both modes | met | not met in R1: setup -83.6 ps at SS, hold -50.8 ps at FF, -48 ps at TT | R1, exploratory |
| Skew within each domain at SS | 80 ps | 79.3 ps clk_core, 84.4 ps scan_clk across the three trees | R1, exploratory |
| Insertion delay at SS | 350 ps | at most 345 ps (scan_clk) | R1, exploratory |
| Hold buffers | under 8% of cell area | 2.7% | R1, exploratory |
| Adaptation latency | at most 7 core cycles | 5 (RTL simulation) | P3, `check_adaptation_latency` |
| Static IR drop | 3% per rail | not measured yet | |

## Status

Closed:

* The specification, the interface with every register and the outcome
  where requests meet, and the review table (`doc/`).
* The bit-exact reference model and its 65 tests (`model/`).
* The full RTL at `TAPS` = 2 (`rtl/`), with every unit, all eight macros
  behind wrappers, clock gates, clock muxes and synchronizers.
* The self-checking testbench (`tb/`), eleven runs written from the
  specification. Sign-off's lock, design, bench, coverage and mutant checks
  pass.
* Constraints for both modes and the flow through placement, with the
  floorplan check and sign-off's early run passing on the placed design.

* Scan stitching into twelve chains with lockup latches, the clk_core trunk
  with local trees, repair, routing and GDS, as flow stages (`make flow`).
  R1 routed with no DRC marker and no overflow.

Open:

* A pass of the whole flow from one commit that closes setup and hold, and
  the full sign-off run on it. R1 showed what it must fix (`runs/first_route.rst`).
* The scan shift simulation of the final netlist has not run on a routed
  netlist yet (R1's netlist had a name clash, since fixed in the flow).
* Three mutants survive (in the register file's read response while
  `axi_rvalid` is low, a FIR clock gate held open, and tap store bookkeeping
  that the register agent never exercises). Each changes only behaviour that
  the specification leaves open or that cannot reach a port, so no test of
  the specification can catch it.
* The worst placed path, in the third-harmonic rotator, is 8.1 ps short at
  SS with ideal clocks.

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
| `make flow` | the whole flow to the routed database and GDS (about two hours on 8 threads; stages in `flow/README.md`) |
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
