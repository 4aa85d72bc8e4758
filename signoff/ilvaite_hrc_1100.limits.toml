# Ilvaite-HRC limits of the 1.1 GHz grade, at SS, 0.63 V, 100 C
# The specification's targets with every clock 1.1 times faster. Port budgets keep
# their values in ns, and the macro powers for static IR drop scale with the clock.

kind = "block"
kit = "asap7"

# Ceiling: twice the estimate of about 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

# Longest bound on a crossing or an asynchronous input: one core period
[timing]
max_delay_ns = 0.909

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_obs"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Drive and load at every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# DFE input samples
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.4]

# DAC interface
[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.5]

# Observation samples
[[timing.port]]
name = "obs_*"
modes = ["func"]
input_ns = [0.0, 0.8]

# AXI4-Lite
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Scan
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[routing]
top_layer = "M7"

# Macro power for static IR drop, 1.1 times the 1.0 GHz figures
[power]
macro_mw.fakeregfile_128x64 = 3.3
macro_mw.fakeram7_128x64 = 2.2
macro_mw.fakeregfile_32x46 = 1.1

# Throughput and chain latency, from the workload run
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_obs_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 12

# The outline of the 1.0 GHz grade, which the same layout keeps
[[goal]]
figure = "die_area_um2"
max = 18215
