# Timing repair on the routed database

source flow/settings.tcl
source flow/common.tcl
source flow/clock_balance.tcl
set_thread_count $threads

# Load the routed design and its extracted parasitics at both corners
set step $::env(STEP)
read_corner_libraries $repair_flavours
read_db $flow_dir/$::env(INPUT).odb
set ::clock_tree_built 1
read_constraints constraints/ilvaite_hrc_flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $bottom_clock_layer-$top_routing_layer
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $flow_dir/$::env(INPUT).spef
}
set block [ord::get_db_block]
stage_report $::env(INPUT)_extracted

# A second repair runs only where the first left a miss. In run R5 the second one stopped with
# RSZ-0074 (a net whose global route reached one of its six pins) on a design that already met.
if {$step eq "repair" && [info exists ::env(ONLY_MISSES)]} {
  set misses [list \
    setup [expr {[slack $slow_corner max] < 0}] \
    hold [expr {[slack $slow_corner min] < 0 || [slack $fast_corner min] < 0}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
  puts "eco: misses on the extracted routes: $misses"
  if {![tcl::mathop::+ {*}[dict values $misses]]} {
    puts "eco: $step, nothing to repair"
    write_db $flow_dir/$::env(OUTPUT).odb
    exit
  }
}

# Record each instance's master and place, and each net's pins
proc snapshot {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set state net [$net getName] [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
  }
  return $state
}

# Unroute every net whose pins changed, moved or were resized since the snapshot, so that the router
# takes them again
proc unroute_changed {before} {
  set after [snapshot]
  set changed {}
  dict for {name place} [dict get $after inst] {
    if {![dict exists $before inst $name] || [dict get $before inst $name] ne $place} {
      foreach iterm [[$::block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] 1
        }
      }
    }
  }
  dict for {name pins} [dict get $after net] {
    if {![dict exists $before net $name] || [dict get $before net $name] ne $pins} {
      dict set changed $name 1
    }
  }
  foreach name [dict keys $changed] {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $changed]
}

# Open the routes for incremental repair
set before [snapshot]
global_route -start_incremental

# Load every net's guides into the router. After -start_incremental on a routed database the router
# holds no route for an old net until asked, so a repair that rebuffered one stopped with RSZ-0074
# where a load shared the driver's gcell, as the second repair did in every build of release 1.0.
if {[grt::have_routes] != 1} {
  error "the database holds no guides to load into the global router"
}

# Balance the local trees on the extracted routes, or repair setup at SS and hold at both corners
if {$step eq "balance"} {
  puts [format "eco: clk_core skew %.1f ps before balancing" [core_skew]]
  balance_trees 1 {} 1
} else {
  # Take up in the second repair only the kinds of miss that the first left. Trial T3's second
  # repair, started for three slew misses, also repaired setup to its 30 ps margin on nets that it
  # timed with no wire (EST-0027), and took setup from +4.8 to -2.9 ps once they were routed.
  set all [expr {![info exists misses]}]
  if {$all || [dict get $misses slew] || [dict get $misses capacitance]} {
    repair_design -slew_margin $eco_slew_margin
  }
  if {$all || [dict get $misses setup]} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$all || [dict get $misses hold]} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  }
}

# Legalize the new and resized cells alone
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before inst $name]
      && [lindex [dict get $before inst $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Route again what changed
set unrouted [unroute_changed $before]
set overflow [routed_overflow $flow_dir/reports/$::env(OUTPUT)_congestion.rpt -end_incremental -allow_congestion]
puts "eco: $step, $unrouted nets routed again, global route overflow $overflow"

# Detailed routing follows in a session of its own. Run in this one, it stopped on a moved flop's pin
# with no access point (DRT-1231).
write_db $flow_dir/$::env(OUTPUT).odb
