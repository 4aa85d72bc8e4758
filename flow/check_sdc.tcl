# Sign-off mode constraints on the scan netlist

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
set mode $::env(MODE)

# Load the scan netlist
read_libraries $synth_corner $place_flavours
read_db $flow_dir/2_6_scan.odb

# Read the mode's SDC and hold it to its ports and endpoints
read_constraints constraints/ilvaite_hrc_$mode.sdc
check_constraints constraints/ilvaite_hrc_$mode.sdc $flow_dir/reports/sdc_$mode.txt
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
  set output [open $flow_dir/reports/scan_clocks.txt w]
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
