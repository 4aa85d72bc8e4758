# Clock tree synthesis

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Load the design with its clk_core trunk at both corners
read_corner_libraries $repair_flavours
read_db $flow_dir/4_0_trunk.odb
read_constraints constraints/ilvaite_hrc_flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $bottom_clock_layer-$top_routing_layer

# Take clock wires at the layer the tree is routed on, since the kit's figure is that of M1
set_wire_rc -clock -layer $clock_wire_layer

# Route the trunk at double width and spacing
set block [ord::get_db_block]
create_ndr -name clock_trunk -spacing $trunk_rule -width $trunk_rule
foreach net [$block getNets] {
  if {[string match clock_trunk* [$net getName]] || [string match clock_tap_? [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Lift the macros' clock pins off their nets, so that the builder puts no macro tree beside the registers
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins lifted"

# Build local trees under the taps and the clock gates, and whole trees for clk_cfg and clk_obs
set local_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {[string match clock_local_* [$net getName]] || [string match ICG* [$master getName]]} {
    lappend local_nets [$net getName]
  }
}
foreach domain {clk_cfg clk_obs} {
  lappend local_nets [[[[$block findInst [dict get $clock_roots $domain]] findITerm Y] getNet] getName]
}
puts "cts: [llength $local_nets] nets get trees"
clock_tree_synthesis -clk_nets [join $local_nets " "] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# Follow a clock net down through the tree's buffers to the nets that reach registers. Clock gates
# hang higher up the tree and are no leaves.
proc clock_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] && [regexp {^(clkbuf|clkload)} [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend leaves {*}[clock_leaves [$output getNet]]
        }
      }
    } elseif {[regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Give each macro clock pin a buffer of its own beside the pin, fed from the level above the nearest
# leaf of its own net's tree. A leaf that drove the macro pins directly put them up to 120 ps after
# the flops that write them.
set db [ord::get_db]
set macro_count 0
foreach {iterm net} $macro_clocks {
  lassign [$iterm getAvgXY] found x y
  set best $net
  set best_distance inf
  foreach leaf [clock_leaves $net] {
    set location [[net_driver $leaf] getLocation]
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_driver [net_driver $best]
  if {[regexp {^(clkbuf|clkload)} [$leaf_driver getName]]} {
    set best [[$leaf_driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] clock_macro_$macro_count]
  set output [odb::dbNet_create $block clock_macro_net_$macro_count]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr macro_count
  puts [format "cts: %-45s %-5s from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName]]
}

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Read the constraints again, so that clocks propagate and the port budgets follow the built tree
set ::clock_tree_built 1
read_constraints constraints/ilvaite_hrc_flow.sdc
estimate_parasitics -placement

# Register clock pins under a clock net, down through buffers
proc clock_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend pins {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } elseif {[regexp {^(SDF|DFF|DLL)} $master]} {
      lappend pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# Latency of each register clock pin of a clock at the slow corner
proc clock_latencies {clock} {
  set times {}
  foreach {name pins} [::clock_arrival::latencies] {
    if {$name eq $clock} {
      dict for {pin corners} $pins {
        dict set times [string map {\\ {}} [get_full_name $pin]] [sta::time_sta_ui [dict get $corners $::slow_corner]]
      }
    }
  }
  return $times
}

proc mean_latency {times pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    if {[dict exists $times $pin]} {
      set sum [expr {$sum + [dict get $times $pin]}]
      incr count
    }
  }
  expr {$count ? $sum / $count : 0.0}
}

# Put delay buffers between a net's driver and its loads
proc delay_clock_net {net count} {
  set location [lmap value [[net_driver $net] getLocation] { ord::dbu_to_microns $value }]
  for {set index 0} {$index < $count} {incr index} {
    set name clock_delay_[incr ::delay_count]
    insert_buffer -buffer_cell $::clock_delay_buffer -net [$net getName] -location $location -buffer_name $name -net_name ${name}_net
  }
}
set delay_count 0

# Bring the mean latency of each group of nets up to the target, or to the latest group's without one.
# The goal is fixed in the first round and gaps are rounded down, because a goal that followed the
# latest group rose with every overshoot.
proc balance_clock_nets {clock groups {target ""}} {
  set goal ""
  for {set round 0} {$round < $::clock_delay_rounds} {incr round} {
    set times [clock_latencies $clock]
    set means {}
    dict for {name net} $groups {
      dict set means $name [mean_latency $times [clock_sinks $net]]
    }
    if {$goal eq ""} {
      set goal [expr {$target eq "" ? [tcl::mathfunc::max {*}[dict values $means]] : [$target]}]
    }
    set added 0
    dict for {name mean} $means {
      set count [expr {int(floor(($goal - $mean) / $::clock_delay_step))}]
      puts [format "cts: %s round %d, %-45s mean %.1f ps against %.1f, %d delay buffers" $clock $round $name $mean $goal [expr {max($count, 0)}]]
      if {$count > 0} {
        delay_clock_net [dict get $groups $name] $count
        incr added $count
      }
    }
    if {!$added} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

proc core_mean {} {
  mean_clock_arrival clk_core $::slow_corner
}

# Balance the local trees of clk_core, gated and ungated, by delay at the roots of the early ones
set groups {}
foreach net [$block getNets] {
  if {![string match clock_tap_? [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set inst [$iterm getInst]
      set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
      dict set groups [[$output getNet] getName] [$output getNet]
    }
  }
}
balance_clock_nets clk_core $groups

# Delay clk_cfg at its root until its mean insertion reaches that of clk_core. The two are timed
# together, so they are balanced at the mean, not at the early taps by the pin. clk_obs is delayed
# alike, because every domain runs on scan_clk in shift mode and the paths between them are timed then.
foreach domain {clk_cfg clk_obs} {
  set root [[[$block findInst [dict get $clock_roots $domain]] findITerm Y] getNet]
  balance_clock_nets $domain [dict create [$root getName] $root] core_mean
}

stage_report 4_1_cts
write_db $flow_dir/4_1_cts.odb
