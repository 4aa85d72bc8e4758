# Placement repair and legalization

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Load the placed design with the flow constraints
read_libraries $synth_corner $repair_flavours
read_db $flow_dir/3_1_global_place.odb
read_constraints constraints/ilvaite_hrc_flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer
estimate_parasitics -placement

# Keep SLVT out of port buffers and electrical repair
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells

# Buffer every port at its pin
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout, then split the tie cells
repair_design
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]

# Repair setup at the slow corner, with SLVT open to the critical paths
unset_dont_use $slvt_cells
set_dont_use $place_dont_use
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Count cells and area, and take timing at the slow corner
estimate_parasitics -placement
set report_dir $flow_dir/reports
set block [ord::get_db_block]
set core_area [expr {[ord::dbu_to_microns [[$block getCoreArea] dx]] * [ord::dbu_to_microns [[$block getCoreArea] dy]]}]
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    set cell_area [expr {$cell_area + $area}]
  }
}
set summary [open $report_dir/place.txt w]
foreach {label value format} [list \
  "placed standard cells (no taps, fill, decap)" $cells %d \
  "standard cell area (um2)" $cell_area %.1f \
  "SLVT share of cells (%)" [expr {100.0 * $slvt / $cells}] %.2f \
  "tap cell area (um2)" $tap_area %.1f \
  "macro area (um2)" $macro_area %.1f \
  "core area (um2)" $core_area %.1f \
  "utilization, cells and macros (%)" [expr {100 * ($cell_area + $macro_area) / $core_area}] %.2f \
  "utilization, cells, taps and macros (%)" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] %.2f \
  "WNS at SS (ps)" [sta::time_sta_ui [sta::worst_slack_cmd max]] %.1f \
  "TNS at SS (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]] %.1f] {
  puts $summary [format "%-44s $format" $label $value]
  puts [format "place: %-44s $format" $label $value]
}
close $summary

# Twenty worst setup paths at the slow corner
utl::redirectFileBegin $report_dir/place_paths.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1
utl::redirectFileEnd
set worst [open $report_dir/place_worst.txt w]
puts $worst [format "%8s  %-60s %s" "slack" "startpoint" "endpoint"]
foreach path [lrange [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] 0 19] {
  puts $worst [format "%8.1f  %-60s %s" [sta::time_sta_ui [$path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
}
close $worst

write_db $flow_dir/3_place.odb
