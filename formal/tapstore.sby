# Tap store request flags

# Paths in [files] are relative to the repository root, where make runs sby.
# Induction closes at a depth of 18 steps (9 core cycles), and 32 leaves room for longer operations.

[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 32
cover: mode cover
cover: depth 30
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal clock_source.v
read_slang --top tapstore_formal asap7_cells.sv hrc_regs_core.sv hrc_clock_gate.sv hrc_sram_1p.sv hrc_tapstore.sv hrc_tapstore_props.sv tapstore_formal.sv
prep -top tapstore_formal

[files]
formal/clock_source.v
formal/asap7_cells.sv
formal/hrc_tapstore_props.sv
formal/tapstore_formal.sv
rtl/hrc_regs_core.sv
rtl/hrc_clock_gate.sv
rtl/hrc_sram_1p.sv
rtl/hrc_tapstore.sv
