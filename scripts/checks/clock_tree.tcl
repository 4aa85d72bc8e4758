# Clock skew and insertion delay

set check clock_tree
set skew_limit 80.0
set insertion_limit 350.0
set judged_corner SS
set corners {SS TT FF}
set domains {func {clk_core clk_cfg clk_obs} shift {scan_clk}}
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $database].spef"}]
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_128x64 fakeregfile_128x64 fakeregfile_32x46}

# Print the verdict, keep it with the figure and stop
proc finish {passed figure {reason ""}} {
  set line [string trim "[expr {$passed ? "PASS" : "FAIL"}] $::check $figure $reason"]
  file mkdir $::check_dir
  set output [open [file join $::check_dir $::check.txt] w]
  puts $output $line
  close $output
  puts $line
  exit [expr {$passed ? 0 : 1}]
}

# Largest number of register clock pins on one net, with the net's name. Without a tree a domain root
# or a clock gate drives hundreds of them, and the tree's leaves drive a few dozen at most.
proc widest_clock_net {block} {
  set fanout {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict incr fanout [$net getName]
    }
  }
  set widest {0 none}
  dict for {name count} $fanout {
    if {$count > [lindex $widest 0]} {
      set widest [list $count $name]
    }
  }
  return $widest
}

# Measure one corner and mode in a fresh session, since one session keeps one set of constraints
if {[info exists ::env(TREE_CORNER)]} {
  set corner $::env(TREE_CORNER)
  set mode $::env(TREE_MODE)
  source $platform_dir/liberty_suppressions.tcl
  foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*] 0]
    }
  }
  foreach macro $macros {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
  read_db $database

  # Read the parasitics, or estimate them from placement for a trial's tree, then the constraints with
  # every clock propagated
  if {$spef eq "placement"} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "$check: $corner $mode parasitics estimated from placement"
  } elseif {[file readable $spef]} {
    read_spef $spef
    puts "$check: $corner $mode parasitics from $spef"
  } else {
    error "$spef is missing"
  }
  set ::clock_tree_built 1
  read_sdc constraints/ilvaite_hrc_$mode.sdc
  set_propagated_clock [all_clocks]

  # Take latencies without the OCV derates, which belong to the path checks and not to the tree.
  # Latency counts from the clock edge at the port, with the driver that the constraints put there.
  unset_timing_derate

  # Latency of the rising edge at every register and macro clock pin. Every pin is taken from the late
  # analysis, so the spread is that of the tree and not the gap between early and late at one pin.
  foreach clock [dict get $domains $mode] {
    set latencies {registers {} macros {}}

    # Registers, without the clock gates and macros
    foreach pin [all_registers -clock_pins -clock $clock] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[regexp {^ICG} $master] || $master in $macros} {
        continue
      }
      dict lappend latencies registers [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }

    # Macro clock pins, taken from the macros since all_registers lists one pin of each
    foreach macro $macros {
      set cells [get_cells -quiet -filter "ref_name == $macro" *]
      if {![llength $cells]} {
        continue
      }
      foreach pin [get_pins -of_objects $cells] {
        if {[get_property $pin is_clock] && $clock in [get_full_name [get_property $pin clocks]]} {
          dict lappend latencies macros [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
        }
      }
    }

    # Report the earliest and the latest sink
    dict for {kind values} $latencies {
      if {![llength $values]} {
        puts "LATENCY $clock $kind 0"
        continue
      }
      set sorted [lsort -real -index 0 $values]
      lassign [lindex $sorted 0] earliest earliest_pin
      lassign [lindex $sorted end] latest latest_pin
      puts [format "LATENCY %s %s %d %.2f %.2f %s %s" $clock $kind [llength $values] $earliest $latest $earliest_pin $latest_pin]
    }
  }
  exit 0
}

# Read the database
puts "$check: reading $database"
if {![file readable $database]} {
  finish 0 none "$database is missing or unreadable"
}
if {[catch {read_db $database} message]} {
  finish 0 none "$database can't be read: $message"
}

# Refuse ideal clocks
lassign [widest_clock_net [ord::get_db_block]] widest widest_net
if {$widest > 64} {
  finish 0 none "no clock tree is built ($widest_net drives $widest register clock pins)"
}

# Measure every corner and mode
set ::env(DATABASE) $database

# Judge only extracted parasitics, since an estimate from placement reads hold and latency differently.
# SPEF=placement measures a trial's tree on that estimate and never passes.
set estimate [expr {$spef eq "placement"}]
if {!$estimate && ![file readable $spef]} {
  finish 0 none "$spef is missing, so the routed database has no extracted parasitics"
}
set ::env(SPEF) $spef
set results {}
set failures {}
foreach corner $corners {
  dict for {mode clocks} $domains {
    puts "$check: measuring $mode at $corner"
    set ::env(TREE_CORNER) $corner
    set ::env(TREE_MODE) $mode
    set status [catch {exec [info nameofexecutable] -no_splash -exit -threads $threads [info script] 2>@1} output]
    foreach line [split $output "\n"] {
      if {[string match "$check:*" $line]} {
        puts $line
      }
      if {[regexp {^LATENCY (\S+) (\S+) (\d+)(?: (\S+) (\S+) (\S+) (\S+))?$} $line -> clock kind count earliest latest earliest_pin latest_pin]} {
        dict set results $corner $clock $kind [list $count $earliest $latest $earliest_pin $latest_pin]
      }
    }
    if {$status} {
      puts [join [lrange [split $output "\n"] end-4 end] "\n"]
      lappend failures "$mode at $corner did not run"
    }
  }
}
unset ::env(TREE_CORNER) ::env(TREE_MODE)

# Report every corner, registers and macro clock pins apart and together. Each domain is judged
# over both, since the macros' clock pins are sinks of the domain that the integrator balances to.
puts [format "%s: %-8s %-7s %-9s %5s %9s %9s %9s" $check domain corner sinks count "min ps" "max ps" "skew ps"]
set worst_skew 0.0
set worst_insertion 0.0
dict for {mode clocks} $domains {
  foreach clock $clocks {
    foreach corner $corners {
      set all {0 inf -inf {} {}}
      foreach kind {registers macros} {
        if {![dict exists $results $corner $clock $kind]} {
          lappend failures "no $kind latency of $clock at $corner"
          continue
        }
        lassign [dict get $results $corner $clock $kind] count earliest latest earliest_pin latest_pin
        if {$count == 0} {
          if {$kind eq "registers"} {
            lappend failures "$clock reaches no register at $corner"
          }
          continue
        }
        puts [format "%s: %-8s %-7s %-9s %5d %9.1f %9.1f %9.1f" $check $clock $corner $kind $count $earliest $latest [expr {$latest - $earliest}]]
        lassign $all all_count all_earliest all_latest all_earliest_pin all_latest_pin
        if {$earliest < $all_earliest} {
          set all_earliest $earliest
          set all_earliest_pin $earliest_pin
        }
        if {$latest > $all_latest} {
          set all_latest $latest
          set all_latest_pin $latest_pin
        }
        set all [list [expr {$all_count + $count}] $all_earliest $all_latest $all_earliest_pin $all_latest_pin]
      }
      lassign $all count earliest latest earliest_pin latest_pin
      if {$count == 0} {
        continue
      }
      set skew [expr {$latest - $earliest}]
      puts [format "%s: %-8s %-7s %-9s %5d %9.1f %9.1f %9.1f" $check $clock $corner all $count $earliest $latest $skew]
      if {$corner ne $judged_corner} {
        continue
      }
      puts "$check:   earliest $earliest_pin, latest $latest_pin"
      set worst_skew [expr {max($worst_skew, $skew)}]
      set worst_insertion [expr {max($worst_insertion, $latest)}]
      if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.1f ps in %s at %s" $clock $skew $mode $corner]
      }
      if {$latest > $insertion_limit} {
        lappend failures [format "%s insertion %.1f ps in %s at %s (%s)" $clock $latest $mode $corner $latest_pin]
      }
    }
  }
}

# Judge the slow corner
set figure [format "skew:%.1fps,insertion:%.1fps" $worst_skew $worst_insertion]
if {$estimate} {
  finish 0 $figure "parasitics estimated from placement, which this check does not judge"
}
if {[llength $failures]} {
  finish 0 $figure [join $failures ", "]
}
finish 1 $figure
