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

# Leave the port budgets out of a model's session, because its arcs are measured below from an ideal
# edge at each port, and an input delay with a reference pin can't be replaced
if {![info exists ::env(PORT_SDC)]} {
  regsub -all -line {^set_(input|output)_delay .*$} $constraints "" constraints
}
set session [expr {[info exists ::env(PORT_SDC)] ? "ports_$grade" : $grade}]
set session_sdc $flow_dir/logs/views_${mode}_${corner}_$session.sdc
set output [open $session_sdc w]
puts $output $constraints
close $output
read_constraints $session_sdc

# Write the port constraints of the grade in a slow session of their own, whose reference pins are
# the registers nearest the mean clock arrival at that corner, and stop
if {[info exists ::env(PORT_SDC)]} {
  # Write the constraints as read, for flat timing on the netlist and SPEF
  set flat_sdc $view_dir/ilvaite_hrc_${grade}_${mode}_flat.sdc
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
  set output [open $view_dir/ilvaite_hrc_${grade}_$mode.sdc w]
  puts $output "# Ilvaite-HRC $mode mode at the block's ports, $grade MHz grade"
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
  exit
}

# Write the nominal timing model of the block in this mode and corner. write_timing_model leaves the
# derates out and gives each output one arc, from its latest path, so the hand-off models are made
# from it below with the arcs measured on the block.
puts "views: $mode $corner, writing the nominal timing model"
set library $flow_dir/logs/views_${mode}_${corner}_nominal.lib
write_timing_model -library_name ilvaite_hrc_${mode}_$corner -cell_name ilvaite_hrc $library

# Name the generator in the library's comment, which holds no date
set source [open $library]
set model [read $source]
close $source
regsub {comment\s*:\s*"";} $model "comment : \"ilvaite_hrc $mode mode at $corner, written by $written_by from the routed database, ARCS arcs with the sign-off derates\";" model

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

# List the model's port arcs: port, clock, type and the first load of an output's tables
set arcs {}
# Every quantifier is lazy, since Tcl takes a pattern's greediness from its first one
foreach {block port body} [regexp -all -inline {pin\("(.*?)"\) \{(.*?)\n    \}} $model] {
  foreach group [regexp -all -inline {timing\(\) \{.*?\n      \}} $body] {
    regexp {related_pin : "([^"]+)";} $group -> clock
    regexp {timing_type : (\w+);} $group -> type
    if {$type ni {rising_edge setup_rising hold_rising}} {
      continue
    }
    set load 0
    regexp {index_1\("([0-9.]+)} $group -> load
    set transitions {}
    foreach transition {rise fall} {
      if {[regexp "(cell|constraint)_?$transition|${transition}_constraint" $group]} {
        lappend transitions $transition
      }
    }
    lappend arcs [list $port $clock $type $load $transitions]
  }
}

# Time every port from an ideal edge of its clock, at the first load of its tables, with the sign-off
# derates and no uncertainty, which the top adds at the model's clock pins
set_clock_uncertainty 0 [all_clocks]
set timed {}
foreach arc $arcs {
  lassign $arc port clock type load transitions
  set add [expr {[dict exists $timed $port] && $clock ni [dict get $timed $port] ? "-add_delay" : ""}]
  if {$type eq "rising_edge"} {
    set_output_delay 0 -clock $clock {*}$add [get_ports $port]
    set_load $load [get_ports $port]
  } else {
    set_input_delay 0 -clock $clock {*}$add [get_ports $port]
  }
  dict lappend timed $port $clock
}

# Worst path of one arc, transition and side: the arrival at an output, or the constraint that an
# input's paths put on the port
proc port_arc {port clock type transition side} {
  if {$type eq "rising_edge"} {
    set paths [find_timing_paths -${transition}_to [get_ports $port] -path_delay $side -group_path_count 20 -sort_by_slack]
    set clock_of startpoint_clock
  } else {
    set paths [find_timing_paths -${transition}_from [get_ports $port] -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    set clock_of endpoint_clock
  }
  foreach path $paths {
    set path_clock [get_property $path $clock_of]
    if {$path_clock eq "" || [get_name $path_clock] ne $clock} {
      continue
    }
    if {$type eq "rising_edge"} {
      return [sta::time_sta_ui [$path data_arrival_time]]
    }
    if {$type eq "setup_rising"} {
      return [expr {[sta::time_sta_ui [[sta::find_clock $clock] period]] - [sta::time_sta_ui [$path slack]]}]
    }
    return [expr {-[sta::time_sta_ui [$path slack]]}]
  }
  error "views: no $side path of $clock $transition at $port for its $type arc"
}

# Measure the arcs, latest and earliest at the outputs, setup and hold at the inputs
puts "views: $mode $corner, measuring [llength $arcs] arcs with the sign-off derates"
set measured $flow_dir/logs/views_${mode}_${corner}_arcs.txt
set output [open $measured w]
foreach arc $arcs {
  lassign $arc port clock type load transitions
  set sides [dict get {rising_edge {max min} setup_rising max hold_rising min} $type]
  foreach transition $transitions {
    foreach side $sides {
      puts $output [format "%s %s %s %s %s %.5f" $port $clock $type $transition $side [port_arc $port $clock $type $transition $side]]
    }
  }
}
close $output

# Write the early and late models from the nominal one and the measured arcs
foreach timing {early late} {
  exec python3 flow/views_derate.py --model $library --arcs $measured --timing $timing \
    --library-name ilvaite_hrc_${mode}_${corner}_$timing \
    --output $view_dir/ilvaite_hrc_${mode}_${corner}_$timing.lib
  puts "views: wrote $view_dir/ilvaite_hrc_${mode}_${corner}_$timing.lib"
}
