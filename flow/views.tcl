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

# Read the parasitics before the constraints, whose port budgets take the clock arrival
read_spef $flow_dir/6_final.spef

# Drop the port drivers, since write_timing_model folds the driving cell into every arc, the clock
# port's too, and the top would then read hold about 25 ps better than flat timing does
set source [open constraints/ilvaite_hrc_$mode.sdc]
set constraints [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $constraints "" constraints
set view_sdc $view_dir/ilvaite_hrc_${mode}_${corner}_undriven.sdc
set output [open $view_sdc w]
puts $output $constraints
close $output
read_constraints $view_sdc

# Write the timing model of the block in this mode and corner
write_timing_model -library_name ilvaite_hrc_${mode}_$corner -cell_name ilvaite_hrc $view_dir/ilvaite_hrc_${mode}_$corner.lib

# Write the abstract and the constraints once
if {$corner eq $slow_corner} {
  write_sdc -no_timestamp $view_dir/ilvaite_hrc_$mode.sdc
  if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/ilvaite_hrc.lef
  }
}
