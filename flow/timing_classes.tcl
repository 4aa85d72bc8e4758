# Failing setup endpoints by domain and class

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Load a stage's database with the functional constraints of the grade at SS
set stage $::env(STAGE)
read_libraries SS $repair_flavours
read_db $flow_dir/$stage.odb
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_constraints constraints/ilvaite_hrc_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer

# Propagate the clocks once a tree is built, so that port budgets count from the registers' mean
# arrival, and read the stage's extracted parasitics or estimate the wires from placement or global
# route
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
if {[file exists $flow_dir/$stage.spef]} {
  read_spef $flow_dir/$stage.spef
} elseif {[string index $stage 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Name a register or pin group: bit indices and synthesis suffixes dropped
proc group_name {pin} {
  set name [get_full_name $pin]
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {\$_[A-Z0-9_]+_/} $name {/} name
  regsub {/(D|SI|SE|QN|Q|CLK)$} $name {} name
  return $name
}

# Collect the worst path to every failing endpoint
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts "timing_classes: $stage, GRADE $grade, [llength $paths] failing endpoints"

array set domain_count {}
array set domain_worst {}
array set domain_total {}
array set bins {}
array set class_count {}
array set class_worst {}
foreach path $paths {
  set slack [sta::time_sta_ui [$path slack]]
  set clock [get_property $path endpoint_clock]
  set domain [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
  set class "$domain  [group_name [get_property $path startpoint]] -> [group_name [$path pin]]"
  incr domain_count($domain)
  set domain_total($domain) [expr {[info exists domain_total($domain)] ? $domain_total($domain) + $slack : $slack}]
  if {![info exists domain_worst($domain)] || $slack < $domain_worst($domain)} {
    set domain_worst($domain) $slack
  }
  set bin [expr {int(floor($slack / 10.0)) * 10}]
  incr bins($domain,$bin)
  incr class_count($class)
  if {![info exists class_worst($class)] || $slack < $class_worst($class)} {
    set class_worst($class) $slack
  }
}

# Write the summary, the histogram and the classes
set report [open $flow_dir/reports/timing_classes_$stage.txt w]
puts $report "Failing setup endpoints at SS, functional mode, GRADE $grade, $stage\n"
puts $report [format "%-10s %9s %10s %12s" domain endpoints "WNS (ps)" "TNS (ps)"]
foreach domain [lsort [array names domain_count]] {
  puts $report [format "%-10s %9d %10.1f %12.1f" $domain $domain_count($domain) $domain_worst($domain) $domain_total($domain)]
}
puts $report "\nWorst setup slack of each path group, passing groups included"
foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  set clock [get_property $path endpoint_clock]
  set group [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
  puts $report [format "%-10s %10.1f  %s -> %s" $group [sta::time_sta_ui [$path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
}
puts $report "\nHistogram, endpoints per 10 ps of slack"
foreach domain [lsort [array names domain_count]] {
  set domain_bins [lmap key [array names bins $domain,*] { lindex [split $key ,] 1 }]
  foreach bin [lsort -integer $domain_bins] {
    puts $report [format "%-10s %6d to %4d ps %7d" $domain $bin [expr {$bin + 10}] $bins($domain,$bin)]
  }
}
puts $report "\nClasses, worst first: domain, start group -> end group"
set classes [lsort -real -index 1 [lmap class [array names class_count] { list $class $class_worst($class) }]]
foreach entry $classes {
  lassign $entry class worst
  puts $report [format "%8.1f %6d  %s" $worst $class_count($class) $class]
}
close $report
puts "timing_classes: wrote $flow_dir/reports/timing_classes_$stage.txt"
