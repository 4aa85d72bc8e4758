# Ilvaite-HRC func mode at the block's ports, 1000 MHz grade
# Written by make views (flow/views.tcl) from constraints/ilvaite_hrc_func.sdc, times in ps

current_design ilvaite_hrc

# Clocks
create_clock -name clk_core -period 1000.0000 [get_ports {clk_core}]
set_clock_uncertainty -setup 30.0000 clk_core
set_clock_uncertainty -hold 8.0000 clk_core
set_propagated_clock [get_clocks {clk_core}]
create_clock -name clk_cfg -period 2000.0000 [get_ports {clk_cfg}]
set_clock_uncertainty -setup 60.0000 clk_cfg
set_clock_uncertainty -hold 8.0000 clk_cfg
set_propagated_clock [get_clocks {clk_cfg}]
create_clock -name clk_obs -period 2000.0000 [get_ports {clk_obs}]
set_clock_uncertainty -setup 60.0000 clk_obs
set_clock_uncertainty -hold 8.0000 clk_obs
set_propagated_clock [get_clocks {clk_obs}]

# Mode
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {scan_mode}]

# Exceptions on ports
set_max_delay -from [list [get_ports {rst_cfg_n}] [get_ports {rst_core_n}] [get_ports {rst_obs_n}]] 1000.0000
set_false_path -hold -from [list [get_ports {rst_cfg_n}] [get_ports {rst_core_n}] [get_ports {rst_obs_n}]]
