# Detailed routing

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
set input [expr {[info exists ::env(INPUT)] ? $::env(INPUT) : "5_1_grt"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "5_2_route"}]
read_db $flow_dir/$input.odb

# Skip a database in which every net is routed already
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {!$unrouted} {
  puts "detail_route: every net is routed, nothing to do"
  write_db $flow_dir/$output.odb
  exit
}

# Route with the guides of global routing
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $bottom_clock_layer-$top_routing_layer

# Take up the wires of a net whose pin has lost its access point, and route again. After a repair the
# router can stop so (DRT-1231) on a net that was not changed, as run R11's balancing step did on a
# scan enable pin. If the same pin stops the route again, every signal wire is taken up and the
# design is routed again along its guides.
set attempts 0
set stopped_pins {}
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -droute_end_iter $detailed_route_iterations -output_drc $flow_dir/reports/${output}_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin] || [incr attempts] > 3} {
    error $message
  }
  if {$pin in $stopped_pins} {
    puts "detail_route: WARNING $pin has no access point again, so every signal net is routed again"
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    continue
  }
  lappend stopped_pins $pin
  set net [[[ord::get_db_block] findITerm $pin] getNet]
  puts "detail_route: WARNING $pin has no access point, so [$net getName] is routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The kit has no antenna rules, so this check stands in for a repair
check_antennas -report_file $flow_dir/reports/${output}_antennas.txt

write_db $flow_dir/$output.odb
