# Clock tree balancing

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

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
    while {[[ord::get_db_block] findInst $name] ne "NULL"} {
      set name clock_delay_[incr ::delay_count]
    }
    insert_buffer -buffer_cell $::clock_delay_buffer -net [$net getName] -location $location -buffer_name $name -net_name ${name}_net
  }
}
set delay_count 0

# The delay buffers that an earlier balancing put at the top of a group, first one first
proc delay_chain {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return {}
  }
  set inst [[lindex $loads 0] getInst]
  if {![string match clock_delay_* [$inst getName]]} {
    return {}
  }
  return [list $inst {*}[delay_chain [[$inst findITerm Y] getNet]]]
}

# Take the first delay buffer out from under a net, and hang its loads on the net again
proc remove_delay_buffer {net} {
  set inst [lindex [delay_chain $net] 0]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Bring the mean latency of each group of nets to a goal: the target if one is given, else the
# latest group's. The goal is fixed in the first round and gaps are rounded down, because a goal
# that followed the latest group rose with every overshoot. With removal allowed, the goal is the
# latest group that has no delay buffers of an earlier balancing, and later groups lose theirs.
# A group with an offset is brought to the goal plus its offset, and counts as that much earlier
# when the goal is chosen. Each round ends with the settle script, which places the new buffers
# and updates the parasitics.
proc balance_clock_nets {clock groups rounds settle {target ""} {removal 0} {offsets {}}} {
  set goal ""
  for {set round 0} {$round < $rounds} {incr round} {
    set times [clock_latencies $clock]
    set means {}
    set fixed {}
    dict for {name net} $groups {
      set offset [expr {[dict exists $offsets $name] ? [dict get $offsets $name] : 0.0}]
      set mean [expr {[mean_latency $times [clock_sinks $net]] - $offset}]
      dict set means $name $mean
      if {![llength [delay_chain $net]]} {
        lappend fixed $mean
      }
    }
    if {$goal eq ""} {
      if {$target ne ""} {
        set goal [$target]
      } elseif {$removal && [llength $fixed]} {
        set goal [tcl::mathfunc::max {*}$fixed]
      } else {
        set goal [tcl::mathfunc::max {*}[dict values $means]]
      }
    }
    set changed 0
    dict for {name mean} $means {
      set net [dict get $groups $name]
      set count [expr {int(floor(($goal - $mean) / $::clock_delay_step))}]
      if {$removal && $count < 0} {
        set count [expr {-min(int(round(($mean - $goal) / $::clock_delay_step)), [llength [delay_chain $net]])}]
      } elseif {$count < 0} {
        set count 0
      }
      set offset [expr {[dict exists $offsets $name] ? [dict get $offsets $name] : 0.0}]
      puts [format "balance: %s round %d, %-45s mean %.1f ps against %.1f, %+d delay buffers" $clock $round $name [expr {$mean + $offset}] [expr {$goal + $offset}] $count]
      if {$count > 0} {
        delay_clock_net $net $count
      }
      for {set index 0} {$index < -$count} {incr index} {
        remove_delay_buffer $net
      }
      incr changed [expr {abs($count)}]
    }
    if {!$changed} {
      break
    }
    uplevel #0 $settle
  }
}

proc core_mean {} {
  mean_clock_arrival clk_core $::slow_corner
}

# The local trees of clk_core, gated and ungated, by the nets under the trunk's taps
proc local_tree_roots {} {
  set groups {}
  foreach net [[ord::get_db_block] getNets] {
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
  return $groups
}

# Planned skew of each clk_core group, by the clock gate or buffer that drives it
proc planned_offsets {groups} {
  set offsets {}
  dict for {name net} $groups {
    set driver [[net_driver $net] getName]
    foreach {pattern offset} $::planned_skew {
      if {[string match $pattern $driver]} {
        dict set offsets $name $offset
      }
    }
  }
  return $offsets
}

# Balance clk_core's local trees, then clk_cfg and clk_obs at their roots to clk_core's mean. The two
# are timed together, so they are balanced at the mean, not at the early taps by the pin. clk_obs is
# delayed alike, because every domain runs on scan_clk in shift mode and the paths between them are
# timed then.
proc balance_trees {rounds settle {removal 0}} {
  set groups [local_tree_roots]
  balance_clock_nets clk_core $groups $rounds $settle "" $removal [planned_offsets $groups]
  foreach domain {clk_cfg clk_obs} {
    set root [[[[ord::get_db_block] findInst [dict get $::clock_roots $domain]] findITerm Y] getNet]
    balance_clock_nets $domain [dict create [$root getName] $root] $rounds $settle core_mean $removal
  }
}

# Skew of clk_core over its registers at the slow corner
proc core_skew {} {
  set times [dict values [clock_latencies clk_core]]
  expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}
