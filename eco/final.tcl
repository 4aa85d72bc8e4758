# CLIPS ECO fill and final database

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Load the repaired ECO at both corners
read_corner_libraries $repair_flavours
read_db $flow_dir/clips_5_recover.odb
set ::clock_tree_built 1
read_constraints constraints/ilvaite_hrc_flow.sdc

# Fill the empty sites again. Fill cells are named by row and site, so a site that the ECO left
# alone gets back the fill cell of the base under the same name.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the views before extraction, which drops the router's patches
write_db $flow_dir/clips_6_final.odb
write_def $flow_dir/clips_6_final.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $flow_dir/clips_6_final.v

# Extract and time the same parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/clips_6_final.spef
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $flow_dir/clips_6_final.spef
}

# Count the router's markers of both ECO routes
set markers 0
foreach route {clips_4_route clips_5_repair} {
  if {[file exists $flow_dir/reports/${route}_drc.rpt]} {
    incr markers [regexp -all {violation type} [read [open $flow_dir/reports/${route}_drc.rpt]]]
  }
}
set antennas [check_antennas -report_file $flow_dir/reports/clips_6_antennas.txt]
stage_report clips_6_final [list "detailed route DRC markers" $markers %d "antenna violations" $antennas %s]
