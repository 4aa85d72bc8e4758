# Sign-off mode constraints on the scan netlist

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
set mode $::env(MODE)

# Load the scan netlist, or the stitched one once the chains exist
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "2_6_scan"}]
set suffix [expr {$stage eq "2_6_scan" ? "" : "_stitched"}]
read_libraries $synth_corner $repair_flavours
read_db $flow_dir/$stage.odb

# Read the mode's SDC and hold it to its ports and endpoints
read_constraints constraints/ilvaite_hrc_$mode.sdc
check_constraints constraints/ilvaite_hrc_$mode.sdc $flow_dir/reports/sdc_$mode$suffix.txt
puts "check_sdc: $mode constraints clean"

# In shift mode every scan flop must receive scan_clk
if {$mode eq "shift"} {
  set clocked {}
  foreach pin [all_registers -clock scan_clk -clock_pins] {
    dict set clocked [get_full_name $pin] 1
  }
  set scan_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ${scan_flop_family}*" *] -filter "lib_pin_name == CLK"]
  set missing {}
  foreach pin $scan_clock_pins {
    if {![dict exists $clocked [get_full_name $pin]]} {
      lappend missing [get_full_name $pin]
    }
  }
  set output [open $flow_dir/reports/scan_clocks$suffix.txt w]
  puts $output "scan flops: [llength $scan_clock_pins]"
  puts $output "scan flops without scan_clk: [llength $missing]"
  foreach pin $missing {
    puts $output "  $pin"
  }
  close $output
  puts "check_sdc: [llength $scan_clock_pins] scan flops, [llength $missing] without scan_clk"
  if {[llength $missing] || ![llength $scan_clock_pins]} {
    error "scan flops without scan_clk in shift mode"
  }
}
