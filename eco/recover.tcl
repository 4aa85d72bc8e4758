# CLIPS ECO setup recovery by threshold swaps

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
set input $::env(INPUT)
set output $::env(OUTPUT)
set reports $flow_dir/reports
set tolerance 0.4

# Load the routed ECO and its extracted parasitics at both corners
read_corner_libraries $repair_flavours
read_db $flow_dir/$input.odb
set ::clock_tree_built 1
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $flow_dir/$input.spef
}
read_constraints constraints/ilvaite_hrc_func.sdc
set_propagated_clock [all_clocks]

# Read the base's slack at every endpoint, in the sign-off mode and corners
set base_slack {setup {} hold {}}
foreach line [split [string trim [read [open $::env(BASE_PATHS)]]] "\n"] {
  lassign [split $line "\t"] mode check corner slack start end nets
  if {![dict exists $base_slack $check $end] || $slack < [dict get $base_slack $check $end]} {
    dict set base_slack $check $end $slack
  }
}

# Read the ECO's nets and cells
set changed {}
foreach name [concat [read [open $reports/clips_3_grt_nets.txt]] [read [open $reports/clips_5_repair_grt_nets.txt]]] {
  dict set changed $name 1
}
set new_cells {}
foreach name [read [open $reports/clips_new_cells.txt]] {
  dict set new_cells $name 1
}
puts "eco_recover: [dict size [dict get $base_slack setup]] base endpoints, [dict size $changed] ECO nets, [dict size $new_cells] ECO cells"

proc faster_twin {master} {
  foreach {flavour twin} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$flavour $master]} {
      set name [string range $master 0 end-[string length $flavour]]$twin
      if {[llength [get_lib_cells -quiet */$name]]} {
        return $name
      }
      return ""
    }
  }
  return ""
}

proc endpoint {name} {
  if {[string first / $name] >= 0} {
    return [get_pins $name]
  }
  return [get_ports $name]
}

proc timing_args {check} {
  if {$check eq "setup"} {
    return [list -path_delay max -corner $::slow_corner]
  }
  return [list -path_delay min -corner $::fast_corner]
}

proc endpoint_slack {name check} {
  set path_end [lindex [find_timing_paths -to [endpoint $name] {*}[timing_args $check]] 0]
  if {$path_end eq ""} {
    return 1e9
  }
  return [sta::time_sta_ui [$path_end slack]]
}

proc on_eco_net {path_end} {
  foreach pin [[$path_end path] pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL" && [dict exists $::changed [get_full_name $net]]} {
      return 1
    }
  }
  return 0
}

# Check that every hold endpoint behind a pin keeps its base slack. A faster cell speeds up the
# short paths through it too, so a swap that only looked at setup moved the losses to hold (296
# endpoints losing hold at FF became 642, the worst loss from 5.2 to 11.3 ps).
proc hold_kept {pin} {
  set ends [lmap path_end [find_timing_paths -through $pin {*}[timing_args hold] -group_path_count 100 -endpoint_path_count 1] {
    get_full_name [$path_end pin]
  }]
  foreach name $ends {
    if {[dict exists $::base_slack hold $name] && [endpoint_slack $name hold] < [dict get $::base_slack hold $name] - $::tolerance} {
      return 0
    }
  }
  return 1
}

# Swap cells of one endpoint's data path to their faster twins, one at a time and the best first,
# until the endpoint is back within the tolerance of its base slack
proc recover {name} {
  set target [expr {[dict get $::base_slack setup $name] - $::tolerance}]
  for {set round 0} {$round < 8} {incr round} {
    set path_end [lindex [find_timing_paths -to [endpoint $name] {*}[timing_args setup]] 0]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack >= $target} {
      return 1
    }

    # Collect the data path's combinational cells of the base, from the endpoint back to the launch
    set start [get_full_name [get_property $path_end startpoint]]
    set candidates {}
    foreach pin [[$path_end path] pins] {
      set pin_name [get_full_name $pin]
      if {$pin_name eq $start} {
        break
      }
      if {[get_property $pin direction] ne "output" || [string first / $pin_name] < 0} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set inst_name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {[dict exists $::new_cells $inst_name] || [regexp {^(DFF|SDF|DHL|DLL|ICG|fake)} $master]} {
        continue
      }
      set twin [faster_twin $master]
      if {$twin ne ""} {
        lappend candidates [list $inst_name $master $twin $pin_name]
      }
    }

    # Try each candidate and keep the one that gains most without a hold loss
    set best ""
    set best_slack [expr {$slack + 0.05}]
    foreach candidate $candidates {
      lassign $candidate inst_name master twin pin_name
      replace_cell $inst_name [lindex [get_lib_cells */$twin] 0]
      set trial [endpoint_slack $name setup]
      if {$trial > $best_slack && [hold_kept [get_pins $pin_name]]} {
        set best $candidate
        set best_slack $trial
      }
      replace_cell $inst_name [lindex [get_lib_cells */$master] 0]
    }
    if {$best eq ""} {
      return 0
    }
    lassign $best inst_name master twin
    replace_cell $inst_name [lindex [get_lib_cells */$twin] 0]
    if {![dict exists $::swapped $inst_name]} {
      dict set ::swapped $inst_name $master
    }
  }
  return [expr {[endpoint_slack $name setup] >= $target}]
}

# Find the endpoints that lost setup without a net of the ECO on their path
set losers {}
foreach path_end [find_timing_paths {*}[timing_args setup] -group_path_count 1000000 -endpoint_path_count 1] {
  set name [get_full_name [$path_end pin]]
  if {![dict exists $base_slack setup $name]} {
    continue
  }
  set loss [expr {[sta::time_sta_ui [$path_end slack]] - [dict get $base_slack setup $name]}]
  if {$loss < -$tolerance && ![on_eco_net $path_end]} {
    lappend losers [list $loss $name]
  }
}
puts "eco_recover: [llength $losers] endpoints lost setup without a net of the ECO"

# Recover them, the largest loss first
set swapped {}
foreach loser [lsort -real -index 0 $losers] {
  recover [lindex $loser 1]
}

# Measure them again at the end, since a later swap can mend an endpoint that failed on its own
set left {}
foreach loser $losers {
  set name [lindex $loser 1]
  set loss [expr {[endpoint_slack $name setup] - [dict get $base_slack setup $name]}]
  if {$loss < -$tolerance} {
    lappend left [format "%.1f %s" $loss $name]
  }
}
puts "eco_recover: [dict size $swapped] cells swapped, [llength $left] endpoints still short of their base slack"

# Write the swaps and the endpoints left
set stream [open $reports/${output}_swapped.txt w]
dict for {inst_name master} $swapped {
  puts $stream "$inst_name $master [[[[ord::get_db_block] findInst $inst_name] getMaster] getName]"
}
close $stream
set stream [open $reports/${output}_left.txt w]
puts $stream [join [lsort -real -index 0 $left] "\n"]
close $stream

stage_report $output
write_db $flow_dir/$output.odb
