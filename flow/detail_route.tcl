# Detailed routing

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
read_db $flow_dir/5_1_grt.odb

# Route with the guides of global routing
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $bottom_clock_layer-$top_routing_layer
detailed_route -droute_end_iter $detailed_route_iterations -output_drc $flow_dir/reports/5_2_route_drc.rpt -verbose 1

# The kit has no antenna rules, so this check stands in for a repair
check_antennas -report_file $flow_dir/reports/5_2_antennas.txt

write_db $flow_dir/5_2_route.odb
