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
set record $flow_dir/reports/${output}_route.txt
file delete -force $record $flow_dir/reports/${output}_drc.rpt $flow_dir/${output}_violations.odb
if {!$unrouted} {
  puts "detail_route: every net is routed, nothing to do"
  write_db $flow_dir/$output.odb
  set channel [open $record w]
  puts $channel "skipped $input"
  close $channel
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

# Take the count of the last iteration from the router's own lines, and
# stop the flow on violations left at the end. The database is kept under
# another name, so that make does not take it for a finished stage.
set counts [regexp -all -inline {DRT-0199\]\s+Number of violations = (\d+)} $log]
if {![llength $counts]} {
  error "detail_route: the router reported no violation count"
}
set violations [lindex $counts end]
puts "detail_route: $violations violations after the last iteration"
set channel [open $record w]
puts $channel "routed $violations"
close $channel
if {$violations > 0} {
  write_db $flow_dir/${output}_violations.odb
  error "detail_route: $violations violations remain (reports/${output}_drc.rpt)"
}

# The kit has no antenna rules, so this check stands in for a repair
check_antennas -report_file $flow_dir/reports/${output}_antennas.txt

write_db $flow_dir/$output.odb
