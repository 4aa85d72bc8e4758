# Mirroring after the timing repair

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Load the repaired placement at both corners
read_corner_libraries $repair_flavours
read_db $flow_dir/4_2_cts_repair.odb
set ::clock_tree_built 1
read_constraints constraints/ilvaite_hrc_flow.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $bottom_clock_layer-$top_routing_layer

# Mirror and report
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
stage_report 4_cts

utl::redirectFileBegin $flow_dir/reports/4_cts_paths.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1
utl::redirectFileEnd

write_db $flow_dir/4_cts.odb
