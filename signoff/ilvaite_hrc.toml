# Ilvaite-HRC sign-off configuration

include = "signoff/ilvaite_hrc.limits.toml"
design = "design.json"
patience = 4

# clk_cfg is divided from the same source as clk_core and edge aligned at the ports
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ilvaite_hrc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilvaite_hrc_shift.sdc"]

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
