# Clock groups and worst setup paths

source flow/settings.tcl
source flow/common.tcl
source flow/clock_balance.tcl
set database $::env(DATABASE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $database].spef"}]
set path_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20}]

# Load the routed design at SS in func mode
read_libraries SS $repair_flavours
read_db $database
if {![file readable $spef]} {
  error "$spef is missing"
}
read_spef $spef
set ::clock_tree_built 1
read_constraints constraints/ilvaite_hrc_func.sdc
set_propagated_clock [all_clocks]

# Latest arrival of the rising edge at a register's clock pin
proc clock_arrival {pin_name} {
  set cell [get_cells -quiet -of_objects [get_pins -quiet $pin_name]]
  if {$cell eq ""} {
    return ""
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      return [format %.1f [get_property $pin arrival_max_rise]]
    }
  }
  return ""
}

# Find the tap above a group root
proc group_tap {net} {
  set driver [net_driver $net]
  set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  set above [$input getNet]
  if {[regexp {clock_tap_(\d)} [$above getName] -> tap]} {
    return $tap
  }
  return [group_tap $above]
}

# Report every clk_core group under its tap, ungated first
set times {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set time [get_property $pin arrival_max_rise]
  if {$time ne ""} {
    dict set times [string map {\\ {}} [get_full_name $pin]] $time
  }
}
set rows {}
dict for {name net} [local_tree_roots] {
  set values {}
  foreach pin [clock_sinks $net] {
    if {[dict exists $times $pin]} {
      lappend values [dict get $times $pin]
    }
  }
  if {![llength $values]} {
    continue
  }
  set driver [[net_driver $net] getName]
  set kind [expr {[string match clock_ungated* $driver] ? "ungated" : "gated"}]
  lappend rows [list [group_tap $net] $kind $driver [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
puts [format "%-4s %-8s %-45s %6s %8s %8s %8s" tap kind driver sinks "min ps" "mean ps" "max ps"]
foreach row [lsort -integer -index 0 [lsort -index 1 -decreasing [lsort -index 2 $rows]]] {
  puts [format "%-4s %-8s %-45s %6d %8.1f %8.1f %8.1f" {*}$row]
}

# Report the worst setup paths with the clock arrival at each end
set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
  lappend paths [list [sta::time_sta_ui [$path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
}
puts ""
puts [format "%8s %8s %8s  %s" "slack ps" "launch" "capture" "path"]
foreach path [lrange [lsort -real -index 0 $paths] 0 [expr {$path_count - 1}]] {
  lassign $path slack from to
  puts [format "%8.1f %8s %8s  %s -> %s" $slack [clock_arrival $from] [clock_arrival $to] $from $to]
}
