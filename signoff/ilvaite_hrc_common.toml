# Ilvaite-HRC sign-off settings shared by both grades

design = "design.json"
patience = 4

# clk_cfg is divided from the same source as clk_core and edge aligned at the ports
related_clocks = [["clk_core", "clk_cfg"]]

# The flow's build folder, which a trial run may name with -D flow=...
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# Macros: the kit ships no usable model for these, so each has its own
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into twelve chains after placement; scan_out is tied low in the RTL"

# Functional mode: the scan ports are timed against clk_core with the DFE and DAC budgets
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

# Shift mode: every port is timed against scan_clk, with the scan ports' budget
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "obs_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Lockup latches on the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch sits at each change of clock domain on a scan chain, so that shift holds across the domains' skew"

# AXI4-Lite responses are OKAY or SLVERR, so bit 0 of each response is always low
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of BRESP and RRESP is tied low"

# Registers are 32-bit words, so the byte offset of an address is not decoded
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is a 32-bit word at a word address, so address bits 1 and 0 are ignored"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["obs_fifo.write_gray", "obs_fifo.read_gray"]
reason = "FIFO pointers cross in Gray code through two-stage synchronizers, one bit changing per push or pop"
gated_by = ["obs_fifo.write_hold"]

[[crossing]]
scheme = "synchroniser"
from = ["obs_fifo.drop_count_sync.data_in", "obs_fifo.drop_binary[15]"]
reason = "the dropped-word count crosses in Gray code, one bit changing per dropped word; its top bit equals the binary count's, so synthesis shares that register"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["core_reset_sync.first_stage", "core_reset_sync.second_stage"]
reason = "core reset pin, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["cfg_reset_sync.first_stage", "cfg_reset_sync.second_stage"]
reason = "configuration reset pin, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_obs_n"]
to = ["obs_reset_sync.first_stage", "obs_reset_sync.second_stage"]
reason = "observation reset pin, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["align.reset", "obs_fifo.core_reset_seen", "obs_fifo.obs_reset"]
reason = "each FIFO side's reset is carried to the other side through a reset synchronizer, so both pointers restart together"

# Planted faults
[[fault]]
patch = "tests/cases/faults/obs_fifo_binary_pointer.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/lms_gate_late.patch"
fails = "bench:run/test=lms"

[[fault]]
patch = "tests/cases/faults/lms_gate_early.patch"
fails = "bench:run/test=lms"

# Only the reset_obs run catches this one, because its zero-error loopback moves a tap when a word pairs with the neighbouring sample
[[fault]]
patch = "tests/cases/faults/align_origin_low.patch"
fails = "bench:run/test=reset_obs"

# A CLIPS read whose clear loses a saturation flagged at its take edge
[[fault]]
patch = "tests/cases/faults/clips_take_loses_saturation.patch"
fails = "bench:run/test=clips"

# Hand-off views, committed by make handoff, against those that make views has just built. The port
# constraints of each grade are compared in that grade's configuration.
[[rebuilt]]
committed = "handoff/ilvaite_hrc.lef"
built = "$flow/views/ilvaite_hrc.lef"

[[rebuilt]]
committed = "handoff/ilvaite_hrc_*_*.lib"
built = "$flow/views/ilvaite_hrc_*_*.lib"
