# Floorplan outline

source flow/settings.tcl
set_thread_count $threads
file mkdir $flow_dir/reports

# Read the kit and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $flow_dir/1_synth.v
link_design $design

# Sum cell and macro areas
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    set scan_master [[ord::get_db] findMaster ${scan_flop_family}x${size}_ASAP7_75t_$flavour]
    set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
  }
}

# Size the core from the areas, unless the outline has been frozen
set placed_estimate [expr {($cell_area + $scan_growth) * (1.0 + $placement_growth)}]
if {[llength $core_size]} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($placed_estimate + $macro_area) / $utilization}]
  set core_height [format %.3f [expr {round(sqrt($core_area / $aspect_ratio) / $core_step_y) * $core_step_y}]]
  set core_width [format %.3f [expr {ceil($core_area / $core_height / $core_step_x) * $core_step_x}]]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Report the outline
set report [open $flow_dir/reports/floorplan.txt w]
foreach {label value} [list \
  "synthesized cell area (um2)" $cell_area \
  "scan swap growth (um2)" $scan_growth \
  "placement growth allowance" $placement_growth \
  "macro area (um2)" $macro_area \
  "core width (um)" $core_width \
  "core height (um)" $core_height \
  "die width (um)" $die_width \
  "die height (um)" $die_height \
  "expected utilization" [expr {($placed_estimate + $macro_area) / ($core_width * $core_height)}]] {
  puts $report [format "%-30s %10.3f" $label $value]
  puts [format "floorplan: %-30s %10.3f" $label $value]
}
close $report

write_db $flow_dir/2_1_floorplan.odb
