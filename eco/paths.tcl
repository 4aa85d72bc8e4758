# Worst paths of a routed database

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
set database $::env(DATABASE)
set spef $::env(SPEF)
set report $::env(REPORT)
set mode $::env(MODE)
set path_count 20

# Load the design at SS and FF with its extracted parasitics
read_corner_libraries $repair_flavours
read_db $database
set ::clock_tree_built 1
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $spef
}

# Write the worst setup path at SS and hold path at FF of every endpoint in one sign-off mode, with
# the nets along it, so that paths through the ECO's nets can be told from the rest
read_constraints constraints/ilvaite_hrc_$mode.sdc
set_propagated_clock [all_clocks]
set output [open $report w]
foreach {side corner} [list max $slow_corner min $fast_corner] {
  set count 0
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
    set nets {}
    foreach pin [[$path_end path] pins] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && $net ne "NULL"} {
        lappend nets [get_full_name $net]
      }
    }
    if {[catch {get_full_name [get_property $path_end startpoint]} start]} {
      set start none
    }
    puts $output [join [list $mode [expr {$side eq "max" ? "setup" : "hold"}] $corner \
      [format %.1f [sta::time_sta_ui [$path_end slack]]] $start [get_full_name [$path_end pin]] \
      [join [lsort -unique $nets] " "]] "\t"]
    incr count
  }
  puts "paths: $mode, $count endpoints at $corner ($side)"
}
close $output
puts "paths: $mode, [file tail $database], written to $report"
