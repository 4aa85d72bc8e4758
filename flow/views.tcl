# Hand-off views

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# One corner a session, because with several loaded the fast view takes the slow clock-to-output
set corner $::env(CORNER)
set mode $::env(MODE)
set view_dir $flow_dir/views
set written_by "make views (flow/views.tcl)"
file mkdir $view_dir

# Load the final database at this corner
puts "views: $mode $corner, reading the routed database"
read_libraries $corner $repair_flavours
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1

# Read the parasitics before the constraints, whose port budgets take the clock arrival. The kit
# has one set of extraction rules, so the one SPEF of the final stage serves every corner.
read_spef $flow_dir/6_final.spef

# Drop the port drivers and loads, which belong to the top. write_timing_model folds the driving
# cell into every arc, the clock port's too, so the top read hold about 25 ps better than flat timing
# did. It also adds the SDC's load to every load of the output tables, which put 10 fF more on each
# output and made dac_valid 35 ps slower at SS.
set source [open constraints/ilvaite_hrc_$mode.sdc]
set constraints [read $source]
close $source
regsub -all -line {^(set_driving_cell|set_load) .*$} $constraints "" constraints
set session_sdc $flow_dir/logs/views_${mode}_${corner}.sdc
set output [open $session_sdc w]
puts $output $constraints
close $output
read_constraints $session_sdc

# Write the timing model of the block in this mode and corner
puts "views: $mode $corner, writing the timing model"
set library $view_dir/ilvaite_hrc_${mode}_$corner.lib
write_timing_model -library_name ilvaite_hrc_${mode}_$corner -cell_name ilvaite_hrc $library

# Name the generator in the library's comment, which holds no date
set source [open $library]
set model [read $source]
close $source
regsub {comment\s*:\s*"";} $model "comment : \"ilvaite_hrc $mode mode at $corner, written by $written_by from the routed database\";" model

# Make the supplies pg_pins, since write_timing_model writes them as signal inputs that the netlist
# does not have
regexp {nom_voltage\s*:\s*([0-9.]+);} $model -> voltage
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $model "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n" model
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set found [regsub "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}" $model "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" model]
  if {!$found} {
    error "views: $supply is no pin of the timing model"
  }
}
set output [open $library w]
puts -nonewline $output $model
close $output

# Write the constraints from the slow session alone, whose reference pins are the registers nearest
# the mean clock arrival at that corner
if {$corner eq $slow_corner} {
  # Write the constraints as read, for flat timing on the netlist and SPEF
  set flat_sdc $view_dir/ilvaite_hrc_${mode}_flat.sdc
  write_sdc -no_timestamp $flat_sdc

  # Keep the constraints that name only ports and clocks, for timing at the top on the model. The
  # port budgets count from internal registers and the other exceptions act inside the block, where
  # the model's arcs already carry them.
  set source [open $flat_sdc]
  regsub -all {\\\n\s*} [read $source] " " written
  close $source
  set sections [dict create "Clocks" {} "Mode" {} "Exceptions on ports" {}]
  foreach line [split $written "\n"] {
    if {[regexp {get_pins|get_cells|get_nets|get_lib_cells} $line]} {
      continue
    }
    switch -regexp -- $line {
      {^(create_clock|create_generated_clock|set_clock_uncertainty|set_propagated_clock|set_clock_groups) } {
        dict lappend sections "Clocks" $line
      }
      {^set_case_analysis } {
        dict lappend sections "Mode" $line
      }
      {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path) } {
        dict lappend sections "Exceptions on ports" $line
      }
    }
  }
  set output [open $view_dir/ilvaite_hrc_$mode.sdc w]
  puts $output "# Ilvaite-HRC $mode mode at the block's ports"
  puts $output "# Written by $written_by from constraints/ilvaite_hrc_$mode.sdc, times in ps"
  puts $output "\ncurrent_design ilvaite_hrc"
  dict for {section lines} $sections {
    if {[llength $lines]} {
      puts $output "\n# $section"
      puts $output [join $lines "\n"]
    }
    puts "views: $mode, [llength $lines] constraints under $section"
  }
  close $output
}

# Write the abstract once, with every layer the block uses blocked over its whole area
if {$corner eq $slow_corner && $mode eq "func"} {
  set lef $view_dir/ilvaite_hrc.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set source [open $lef]
  set abstract [read $source]
  close $source
  set output [open $lef w]
  puts $output "# ilvaite_hrc abstract, written by $written_by from the routed database"
  puts -nonewline $output $abstract
  close $output
}
