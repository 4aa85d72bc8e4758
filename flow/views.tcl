# Hand-off views

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# One corner a session, because with several loaded the fast view takes the slow clock-to-output
set corner $::env(CORNER)
set mode $::env(MODE)
set view_dir $flow_dir/views
file mkdir $view_dir

# Load the final database with its extracted parasitics
read_libraries $corner $repair_flavours
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
read_constraints constraints/ilvaite_hrc_$mode.sdc
read_spef $flow_dir/6_final.spef

# Write the timing model of the block in this mode and corner
write_timing_model -library_name ilvaite_hrc_${mode}_$corner -cell_name ilvaite_hrc $view_dir/ilvaite_hrc_${mode}_$corner.lib

# Write the abstract and the constraints once
if {$corner eq $slow_corner} {
  write_sdc -no_timestamp $view_dir/ilvaite_hrc_$mode.sdc
  if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/ilvaite_hrc.lef
  }
}
