# Global routing

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Load the repaired trees at both corners
read_corner_libraries $repair_flavours
read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints constraints/ilvaite_hrc_flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use

# Take the non-default rules off the trunk and the tree roots. They cross the 14 um gap between the
# FIFO and the first reference bank, where their double tracks overflowed M6, and the router would
# drop them there one net at a time after 50 rounds each.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Route signals and clocks on M2 to M7
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $bottom_clock_layer-$top_routing_layer
set_global_routing_layer_adjustment $bottom_routing_layer-$top_routing_layer $routing_adjustment
pin_access
set overflow [routed_overflow $flow_dir/reports/5_1_congestion.rpt -allow_congestion -verbose]
estimate_parasitics -global_routing
stage_report 5_1_grt_before_repair [list "global route overflow" $overflow %s]

# Repair setup and hold on the routed estimate, then route the changes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
set overflow [routed_overflow $flow_dir/reports/5_1_congestion_repair.rpt -end_incremental -allow_congestion]

# Report overflow and timing on the routes
estimate_parasitics -global_routing
stage_report 5_1_grt [list "global route overflow" $overflow %s]
utl::redirectFileBegin $flow_dir/reports/5_1_grt_paths.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1
utl::redirectFileEnd

write_db $flow_dir/5_1_grt.odb
