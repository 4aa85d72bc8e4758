# Ilvaite-HRC hand-off views

`ilvaite_hrc` is handed to chip integration as a hard block of 263.52 x 69.12 um in ASAP7, with two
modes (`func` and `shift`) and four clock ports. This folder holds the views that you place and time
it with. `make views` wrote them from the head's routed database, trial T2 (`runs/grade_1100.rst`),
which is closed against the 1.1 GHz constraints and met both grades in sign-off's timing, and `make
handoff` copied them here. They are not release 2.0's views until a release build writes them again
from an empty folder. Sign-off's rebuilt check compares them with the views that `make views` writes
into `build/flow/views/`. The views of release 1.0 and 1.1 are in those releases' commits.

| File | Contents |
|---|---|
| `ilvaite_hrc.lef` | abstract: 219 signal pins, VDD and VSS on the M7 straps, obstruction over the whole block |
| `ilvaite_hrc_func_SS_late.lib`, `_TT_`, `_FF_` | timing model in functional mode at each corner, late arcs, for setup |
| `ilvaite_hrc_func_SS_early.lib`, `_TT_`, `_FF_` | timing model in functional mode at each corner, early arcs, for hold |
| `ilvaite_hrc_shift_<corner>_late.lib`, `_early.lib` | the same in scan shift mode |
| `ilvaite_hrc_1000_func.sdc`, `ilvaite_hrc_1000_shift.sdc` | each mode's constraints on the block's ports in the 1.0 GHz grade |
| `ilvaite_hrc_1100_func.sdc`, `ilvaite_hrc_1100_shift.sdc` | the same in the 1.1 GHz grade |

## Abstract

Every signal pin is a 0.24 um stub on the block's edge, on M4 at the west and east edges and on M5
at the north and south edges.

| Edge | Layer | Pins | Ports |
|---|---|---|---|
| west | M4 | 139 | clocks, resets, AXI4-Lite, scan, `scan_mode` |
| north | M5 | 25 | `tx_valid`, `tx_i`, `tx_q` |
| east | M4 | 25 | `dac_valid`, `dac_i`, `dac_q` |
| south | M5 | 30 | `obs_valid`, `obs_frame`, `obs_i`, `obs_q` |

VDD and VSS are pins on the block's 24 M7 straps each (0.544 um wide at a pitch of 10.8 um, from
y = 2.151 to 66.969 um). Your grid must connect to them from M8. M1 to M7 are obstructed over the
whole block, so no top-level wire may cross it below M8. The obstruction also covers the threshold
implant layers of the cells.

## Timing models

Read the late model of a corner for setup and the early one for hold, for example
`read_liberty -max ilvaite_hrc_func_SS_late.lib` and `read_liberty -min ilvaite_hrc_func_SS_early.lib`
in OpenSTA. Each was written with only its own corner loaded, from the routed netlist and its
extracted parasitics, and its arcs were timed on the routed block with the block's own 5% OCV
derates (10% on the macros) from an ideal edge at each port. The late model gives each output its
latest arrival and each input its setup, the early model each output its earliest arrival, and both
give each input its hold. The clock ports carry their insertion delay as `min_clock_tree_path` and
`max_clock_tree_path`, derated 5% early and late, for example 268.3 to 339.8 ps on `clk_core` at SS.
The kit has one set of extraction rules, so the same SPEF serves SS, TT and FF, and the macros have
a typical Liberty only, which every corner uses. VDD and VSS are `pg_pin` groups at the corner's
voltage.

Note that the models leave two things to you:

* The clock uncertainty is not in the arcs. Your own applies at the model's clock pins as at any
  register.
* No driving cell and no load were set on the ports when the models were written. The input
  constraints are for an ideal edge at the pin, and the output tables are for the load that you
  connect alone.

## Constraints

The SDC files of each grade name only ports and clocks, so that you can read them against the abstract and the
models. Each gives the mode's clocks with their period and uncertainty, the case analysis on
`scan_mode` (and on `scan_en` in functional mode), and the asynchronous bound on the reset ports.
At the top these become the pins of your instance of the block. The block's internal exceptions are
already inside the model's arcs. The port budgets that the block was signed off with are in the
sign-off constraints (`constraints/ilvaite_hrc_func.sdc` and `constraints/ilvaite_hrc_shift.sdc`),
where they count from the mean clock arrival at the block's registers.

## Flat views

For flat timing, LVS and the chip's GDS, `make views` also writes into `build/flow/views/` the
netlist (`ilvaite_hrc.v`), the parasitics at each corner (`ilvaite_hrc_SS.spef` and so on, one
extraction), the constraints as the block reads them on its netlist of each grade
(`ilvaite_hrc_1100_func_flat.sdc` and so on) and the layout (`ilvaite_hrc.gds`). These follow the netlist and are
not committed. The fakeram and fakeregfile macros have no layout in the GDS.
