# Ilvaite-HRC hand-off views

`ilvaite_hrc` is handed to chip integration as a hard block of 263.52 x 69.12 um in ASAP7, with two
modes (`func` and `shift`) and four clock ports. This folder holds the views that you place and time
it with. The files here are those of release 1.1 (tag v1.1, commit c249ba4), which the
release's ECO stage wrote from its routed database in run E4 and run R25 wrote again byte for byte. Release
1.1 is signed off in the 1.0 GHz grade only, so only that grade's port constraints are here. Release
2.0 will replace every file with the views of its own layout, together with the port constraints of
the 1.1 GHz grade. Until then sign-off's rebuilt check, which compares these files with those that
`make views` writes into `build/flow/views/`, fails on the head.

| Mode and corner | Clock insertion at the registers in release 1.1 (ps) |
|---|---|
| func SS | clk_core 267.9 to 321.5, clk_cfg 274.9 to 292.4, clk_obs 265.7 to 290.5 |
| func TT | clk_core 213.8 to 258.1, clk_cfg 206.8 to 219.2, clk_obs 199.2 to 219.5 |
| func FF | clk_core 185.4 to 224.8, clk_cfg 168.9 to 178.6, clk_obs 164.0 to 182.5 |
| shift SS | scan_clk 285.9 to 341.3 |
| shift TT | scan_clk 214.5 to 273.0 |
| shift FF | scan_clk 176.5 to 236.9 |

| File | Contents |
|---|---|
| `ilvaite_hrc.lef` | abstract: 219 signal pins, VDD and VSS on the M7 straps, obstruction over the whole block |
| `ilvaite_hrc_func_SS.lib`, `_TT`, `_FF` | timing model in functional mode at each corner |
| `ilvaite_hrc_shift_SS.lib`, `_TT`, `_FF` | timing model in scan shift mode at each corner |
| `ilvaite_hrc_1000_func.sdc`, `ilvaite_hrc_1000_shift.sdc` | each mode's constraints on the block's ports in the 1.0 GHz grade |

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

Each model was written with only its own corner loaded, from the routed netlist and its extracted
parasitics. The kit has one set of extraction rules, so the same SPEF serves SS, TT and FF. The
macros have a typical Liberty only, which every corner uses. The clock ports carry their insertion
delay as `min_clock_tree_path` and `max_clock_tree_path`, for example 265.4 to 318.3 ps on
`clk_core` at SS in release 1.0 (R18). VDD and VSS are `pg_pin` groups at the corner's voltage.

The models hold the block's nominal delays. Note that they leave out three things, which you must
allow for at the top:

* The sign-off derates (5% on cells and nets, 10% on the macros) and the clock uncertainty are not
  in the arcs. Your own uncertainty applies at the model's clock pins as at any register. The derate
  inside the block added 10.5 to 13 ps to each setup and hold constraint at FF and 18 to 21 ps at SS.
* Each output has one clock-to-output arc, from the block's latest path. On the outputs measured in
  the hand-off views run record (`runs/handoff_views.rst`), the earliest path was 8.5 to 11.6 ps
  earlier at FF and 15.9 to 21.4 ps earlier at SS without derates, so hold at the top on an output
  reads that much better than flat timing does.
* No driving cell and no load were set on the ports when the models were written. The input
  constraints are for an ideal edge at the pin, and the output tables are for the load that you
  connect alone.

## Constraints

The two SDC files name only ports and clocks, so that you can read them against the abstract and the
models. Each gives the mode's clocks with their period and uncertainty, the case analysis on
`scan_mode` (and on `scan_en` in functional mode), and the asynchronous bound on the reset ports.
At the top these become the pins of your instance of the block. The block's internal exceptions are
already inside the model's arcs. The port budgets that the block was signed off with are in the
sign-off constraints (`constraints/ilvaite_hrc_func.sdc` and `constraints/ilvaite_hrc_shift.sdc`),
where they count from the mean clock arrival at the block's registers.

## Flat views

For flat timing, LVS and the chip's GDS, `make views` also writes into `build/flow/views/` the
netlist (`ilvaite_hrc.v`), the parasitics at each corner (`ilvaite_hrc_SS.spef` and so on, one
extraction), the constraints as the block reads them on its netlist (`ilvaite_hrc_func_flat.sdc`,
`ilvaite_hrc_shift_flat.sdc`) and the layout (`ilvaite_hrc.gds`). These follow the netlist and are
not committed. The fakeram and fakeregfile macros have no layout in the GDS.
