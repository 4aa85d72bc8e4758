# Fill and final database

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Load the routed design at both corners
read_corner_libraries $repair_flavours
read_db $flow_dir/5_5_repair.odb
set ::clock_tree_built 1
read_constraints constraints/ilvaite_hrc_flow.sdc

# Fill the empty sites
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the views before extraction, which drops the router's patches
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $flow_dir/6_final.v

# Extract once and time the same parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $flow_dir/6_final.spef
}

# Count the markers of the last detailed route that ran
set markers ""
foreach stage {5_5_repair 5_4_repair 5_3_balance 5_2_route} {
  set channel [open $flow_dir/reports/${stage}_route.txt]
  set record [string trim [read $channel]]
  close $channel
  if {[regexp {^routed (\d+)$} $record -> markers]} {
    puts "final: last detailed route in $stage, $markers violations"
    break
  }
  if {![string match "skipped *" $record]} {
    error "final: unreadable route record of $stage: $record"
  }
}
if {$markers eq ""} {
  error "final: no detailed route record"
}
set antennas [check_antennas -report_file $flow_dir/reports/6_antennas.txt]
stage_report 6_final [list "detailed route DRC markers" $markers %d "antenna violations" $antennas %s]

utl::redirectFileBegin $flow_dir/reports/6_final_paths.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -corner $slow_corner -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -sort_by_slack -corner $fast_corner -fields {slew cap fanout} -digits 1
report_clock_skew -setup -digits 1
utl::redirectFileEnd
