# Ilvaite-HRC shift mode at the block's ports, 1000 MHz grade
# Written by make views (flow/views.tcl) from constraints/ilvaite_hrc_shift.sdc, times in ps

current_design ilvaite_hrc

# Clocks
create_clock -name scan_clk -period 10000.0000 [get_ports {scan_clk}]
set_clock_uncertainty -setup 60.0000 scan_clk
set_clock_uncertainty -hold 8.0000 scan_clk
set_propagated_clock [get_clocks {scan_clk}]

# Mode
set_case_analysis 1 [get_ports {scan_mode}]

# Exceptions on ports
set_max_delay -from [list [get_ports {rst_cfg_n}] [get_ports {rst_core_n}] [get_ports {rst_obs_n}]] 1000.0000
set_false_path -hold -from [list [get_ports {rst_cfg_n}] [get_ports {rst_core_n}] [get_ports {rst_obs_n}]]
