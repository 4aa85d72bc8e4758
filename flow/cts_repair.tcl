# Timing repair after the clock trees

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Load the built trees at both corners, with port budgets from the tree
read_corner_libraries $repair_flavours
read_db $flow_dir/4_1_cts.odb
set ::clock_tree_built 1
read_constraints constraints/ilvaite_hrc_flow.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $place_dont_use
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $bottom_clock_layer-$top_routing_layer
estimate_parasitics -placement

# Repair the long scan and port nets, then setup at SS and hold at both corners
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Legalize and save
# Mirroring runs in a process of its own on the saved database, because in this process it
# mirrored one flop more or less from run to run.
detailed_placement
write_db $flow_dir/4_2_cts_repair.odb
