# Ilvaite-HRC scan shift mode

# Clock and port figures of the grade
source constraints/ilvaite_hrc_grades.tcl

# scan_clk
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup $scan_setup_uncertainty [get_clocks scan_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks scan_clk]

# Shift mode holds scan_mode high, so the clock muxes pass scan_clk to every domain and the reset
# synchronizers hold their outputs released.
set_case_analysis 1 [get_ports scan_mode]

# scan_en is held high at the scan flops' SE pins alone. The clock gates' test enables stay free, because
# OpenSTA passes no clock edge through a gate whose test enable is held at 1, and the flops behind the
# gates would then lose their shift checks.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]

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
set scan_arrival [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$scan_arrival -max $scan_delay [get_ports scan_in*]
set_input_delay {*}$scan_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_arrival -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$scan_arrival -min 0 [get_ports scan_out*]

# Scan enable
set_input_delay {*}$scan_arrival -max $scan_delay [get_ports scan_en]
set_input_delay {*}$scan_arrival -min 0 [get_ports scan_en]

# Functional ports, which the tester drives and strobes on scan_clk while it shifts
set_input_delay {*}$scan_arrival -max $scan_delay [get_ports {tx_* obs_* axi_*} -filter "direction == input"]
set_input_delay {*}$scan_arrival -min 0 [get_ports {tx_* obs_* axi_*} -filter "direction == input"]
set_output_delay {*}$scan_arrival -max $scan_delay [get_ports {dac_* axi_*} -filter "direction == output"]
set_output_delay {*}$scan_arrival -min 0 [get_ports {dac_* axi_*} -filter "direction == output"]

# The reset pins are asynchronous and reach only the first two stages of their reset synchronizers,
# so their assertion is bounded at one core period.
set_max_delay $crossing_bound -from [get_ports {rst_core_n rst_cfg_n rst_obs_n}]

# Reset release is retimed inside the synchronizers, so the reset pins need no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n rst_obs_n}]
