# Clock tree synthesis

source flow/settings.tcl
source flow/common.tcl
source flow/clock_balance.tcl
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

# Give each macro clock pin a buffer of its own beside the pin, fed from a level above the nearest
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
  # Climb no higher than the first net below a tree's root, since macro buffers on a gate's own
  # output net slowed every register of the refline writer's tree by 70 ps
  for {set level 0} {$level < $macro_clock_levels} {incr level} {
    set leaf_driver [net_driver $best]
    if {![regexp {^(clkbuf|clkload)} [$leaf_driver getName]]} {
      break
    }
    set above [[$leaf_driver findITerm A] getNet]
    if {$level > 0 && ![regexp {^(clkbuf|clkload)} [[net_driver $above] getName]]} {
      break
    }
    set best $above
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

# Balance the local trees and the other domains' roots on the placement estimate
balance_trees $clock_delay_rounds {
  detailed_placement
  estimate_parasitics -placement
}

stage_report 4_1_cts
write_db $flow_dir/4_1_cts.odb
