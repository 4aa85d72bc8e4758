# Parasitic extraction

source flow/settings.tcl
set_thread_count $threads

# Extract in a session of its own, because extraction drops the router's patches from the database
read_db $flow_dir/$::env(STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/$::env(STAGE).spef
