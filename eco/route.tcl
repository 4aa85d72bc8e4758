# CLIPS ECO detailed routing

source flow/settings.tcl
set_thread_count $threads
set input $::env(INPUT)
set output $::env(OUTPUT)
read_db $flow_dir/$input.odb

# Take up the wires of the nets that stopped an earlier attempt
set retry_file $flow_dir/reports/${output}_retry.txt
set retried {}
if {[file exists $retry_file]} {
  set retried [split [string trim [read [open $retry_file]]] "\n"]
}
foreach name $retried {
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco_route: $name is routed again"
}

# Route with the guides of global routing. When the router stops on a pin without an access point
# (DRT-1231), the attempt ends and the next one starts in a fresh session with that pin's net taken
# up. In the session that had stopped, the router went on but kept 676 violations through 64
# iterations on the ECO's first route.
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $bottom_clock_layer-$top_routing_layer
utl::teeStringBegin
set failed [catch {detailed_route -droute_end_iter $detailed_route_iterations -output_drc $flow_dir/reports/${output}_drc.rpt -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
    set net [[[ord::get_db_block] findITerm $pin] getNet]
    set stream [open $retry_file a]
    puts $stream [$net getName]
    close $stream
    puts "eco_route: WARNING $pin has no access point, so [$net getName] is routed again in a fresh session"
    exit 3
  }
  error $message
}

# Stop on any violation that the router left
set markers [regexp -all {violation type} [read [open $flow_dir/reports/${output}_drc.rpt]]]
if {$markers} {
  error "eco_route: $markers violations remain"
}
check_antennas -report_file $flow_dir/reports/${output}_antennas.txt
write_db $flow_dir/$output.odb
puts "eco_route: $output routed with no violation"
