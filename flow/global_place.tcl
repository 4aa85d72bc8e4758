# Global placement

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Load the scan netlist
read_libraries $synth_corner $place_flavours
read_db $flow_dir/2_6_scan.odb

# Read the flow constraints and stop on names or endpoints they miss. Every register sees two clocks
# here, a functional one and scan_clk, so multiple clocks are expected.
read_constraints constraints/ilvaite_hrc_flow.sdc
check_constraints constraints/ilvaite_hrc_flow.sdc $flow_dir/reports/sdc_flow.txt \
  {-unconstrained_endpoints -no_clock -loops -generated_clocks}

# Wire parasitics and cell choice
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer

# Place timing-driven and routability-driven
global_placement -timing_driven -routability_driven -density $place_density

# Report the estimate before repair
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $flow_dir/3_1_global_place.odb
