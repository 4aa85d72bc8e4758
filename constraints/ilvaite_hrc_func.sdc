# Ilvaite-HRC functional mode

# Clock and port figures of the grade
source constraints/ilvaite_hrc_grades.tcl

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_core]

# clk_cfg, edge-aligned 2:1 with clk_core and timed with it
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup $cfg_setup_uncertainty [get_clocks clk_cfg]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_cfg]

# clk_obs
create_clock -name clk_obs -period $obs_period [get_ports clk_obs]
set_clock_uncertainty -setup $obs_setup_uncertainty [get_clocks clk_obs]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_obs]

# Functional mode holds scan_mode low, so the clock muxes pass the functional clocks and the reset
# synchronizers act.
set_case_analysis 0 [get_ports scan_mode]

# Functional mode holds scan_en low, so every scan flop loads D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Macros, whose Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64 */fakeregfile_32x46}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set cfg_arrival [at_mean_arrival clk_cfg]
set obs_arrival [at_mean_arrival clk_obs]

# DFE input
set_input_delay {*}$core_arrival -max $dfe_input_delay [get_ports {tx_valid tx_i* tx_q*}]
set_input_delay {*}$core_arrival -min 0 [get_ports {tx_valid tx_i* tx_q*}]

# DAC output
set_output_delay {*}$core_arrival -max $dac_output_delay [get_ports {dac_valid dac_i* dac_q*}]
set_output_delay {*}$core_arrival -min 0 [get_ports {dac_valid dac_i* dac_q*}]

# Observation input
set_input_delay {*}$obs_arrival -max $obs_input_delay [get_ports {obs_valid obs_frame obs_i* obs_q*}]
set_input_delay {*}$obs_arrival -min 0 [get_ports {obs_valid obs_frame obs_i* obs_q*}]

# AXI4-Lite
set_input_delay {*}$cfg_arrival -max $axi_delay [get_ports axi_* -filter "direction == input"]
set_input_delay {*}$cfg_arrival -min 0 [get_ports axi_* -filter "direction == input"]
set_output_delay {*}$cfg_arrival -max $axi_delay [get_ports axi_* -filter "direction == output"]
set_output_delay {*}$cfg_arrival -min 0 [get_ports axi_* -filter "direction == output"]

# Scan chain inputs. In functional mode scan_in reaches only the SI pins of the chains' first flops,
# which ignore it, but OpenSTA times SI whatever SE holds. It takes the DFE input budget.
set_input_delay {*}$core_arrival -max $dfe_input_delay [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]

# Scan chain outputs. In functional mode scan_out shows the last clk_core flop of its chain and nothing
# samples it. It takes the DAC output budget so that the port and its buffer stay timed.
set_output_delay {*}$core_arrival -max $dac_output_delay [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]

# The reset pins are asynchronous and reach only the first two stages of their reset synchronizers,
# so their assertion is bounded at one core period.
set_max_delay $crossing_bound -from [get_ports {rst_core_n rst_cfg_n rst_obs_n}]

# Reset release is retimed inside the synchronizers, so the reset pins need no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n rst_obs_n}]

# The FIFO write pointer and drop counter cross from clk_obs in Gray code into two-stage synchronizers.
# One core period bounds the skew between their bits.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_obs] \
  -to [get_pins {*write_pointer_sync.first_stage*/D *drop_count_sync.first_stage*/D}]

# Hold has no meaning between the asynchronous clk_obs and clk_core.
set_false_path -hold -from [get_clocks clk_obs] \
  -to [get_pins {*write_pointer_sync.first_stage*/D *drop_count_sync.first_stage*/D}]

# The FIFO read pointer crosses from clk_core in Gray code into a two-stage synchronizer. One core
# period bounds the skew between its bits.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] \
  -to [get_pins *read_pointer_sync.first_stage*/D]

# Hold has no meaning between the asynchronous clk_core and clk_obs.
set_false_path -hold -from [get_clocks clk_core] \
  -to [get_pins *read_pointer_sync.first_stage*/D]

# The observation reset, and the observation side's copy of the core reset on its way back, enter
# core-side reset synchronizers at the asynchronous pins of their first two stages. Their assertion
# is bounded at one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_obs] \
  -to [get_pins {*obs_reset_to_core.first_stage/RESETN *obs_reset_to_core.second_stage/SETN *core_reset_back.first_stage/RESETN *core_reset_back.second_stage/SETN}]

# Their release is retimed in the core domain, so they need no hold check.
set_false_path -hold -from [get_clocks clk_obs] \
  -to [get_pins {*obs_reset_to_core.first_stage/RESETN *obs_reset_to_core.second_stage/SETN *core_reset_back.first_stage/RESETN *core_reset_back.second_stage/SETN}]

# The core reset enters the observation side's reset synchronizer at the asynchronous pins of its first
# two stages, so its assertion is bounded at one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] \
  -to [get_pins {*core_reset_to_obs.first_stage/RESETN *core_reset_to_obs.second_stage/SETN}]

# The core reset's release is retimed in the observation domain, so it needs no hold check.
set_false_path -hold -from [get_clocks clk_core] \
  -to [get_pins {*core_reset_to_obs.first_stage/RESETN *core_reset_to_obs.second_stage/SETN}]
