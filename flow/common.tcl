# Shared stage procedures

# Read the cells at one corner and the macros' typical views
proc read_libraries {corner flavours} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach lib [cell_libs $corner $flavours] {
    read_liberty $lib
  }
  foreach lib $::macro_libs {
    read_liberty $lib
  }
}

# Read an SDC and stop on any name in it that matches nothing
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set misses [lsort -unique [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $log]]
  if {[llength $misses]} {
    error "$sdc: [llength $misses] constraints match nothing"
  }
}

# Run one class of check_setup and return the names it lists
proc setup_findings {flag} {
  utl::redirectStringBegin
  check_setup -verbose $flag
  set log [utl::redirectStringEnd]
  set names {}
  foreach line [split $log "\n"] {
    if {[regexp {^\s+(\S+)} $line -> name]} {
      lappend names $name
    }
  }
  return [list $log $names]
}

# Whether an unconstrained path from the input reaches a register, a macro or a port
proc input_reaches_endpoint {port} {
  foreach path [find_timing_paths -from [get_ports $port] -unconstrained -path_delay max -group_path_count 100] {
    if {![$path is_unconstrained]} {
      continue
    }
    set pin [$path pin]
    if {[$pin is_top_level_port]} {
      return 1
    }
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL" || [regexp {^(DFF|SDF|DHL|DLL|ICG|fake)} [$cell name]]} {
      return 1
    }
  }
  return 0
}

# Stop on unconstrained endpoints, unclocked registers, loops, outputs without a delay, and inputs
# without a delay that still reach an endpoint. An input that the mode blocks, or that set_max_delay
# bounds, needs no delay.
proc check_constraints {sdc report {flags {-unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock}}} {
  set output [open $report w]
  puts $output "Constraints $sdc\n"
  set failures {}
  foreach flag [concat $flags -no_output_delay] {
    lassign [setup_findings $flag] log names
    puts $output "check_setup $flag\n$log"
    if {[llength $names]} {
      lappend failures "$flag: [llength $names]"
    }
  }

  lassign [setup_findings -no_input_delay] log names
  puts $output "check_setup -no_input_delay\n$log"
  foreach port $names {
    set reaches [input_reaches_endpoint $port]
    puts $output [format "  %-20s %s" $port [expr {$reaches ? "reaches an endpoint untimed" : "blocked or bounded"}]]
    if {$reaches} {
      lappend failures "input $port has no delay"
    }
  }

  utl::redirectStringBegin
  report_checks -unconstrained -path_delay max -group_path_count 5 -format end
  puts $output "\nreport_checks -unconstrained\n[utl::redirectStringEnd]"
  close $output

  foreach failure $failures {
    puts "ERROR: $sdc: $failure"
  }
  if {[llength $failures]} {
    error "$sdc: [llength $failures] constraint faults, see $report"
  }
}

# Read the cells at the slow and the fast corner, the macros' typical views at both
proc read_corner_libraries {flavours} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners $::slow_corner $::fast_corner
  foreach corner [list $::slow_corner $::fast_corner] {
    foreach lib [concat [cell_libs $corner $flavours] $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc slack {corner side} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

proc negative_slack {corner side} {
  sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
}

# Clock insertion and skew of each functional domain at one corner, from the registers' clock pins
proc clock_figures {corner} {
  set figures {}
  foreach {name pins} [::clock_arrival::latencies] {
    if {$name eq "scan_clk"} {
      continue
    }
    set times {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        lappend times [sta::time_sta_ui [dict get $corners $corner]]
      }
    }
    dict set figures $name [list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $figures
}

# Write one stage's figures to a report and the log
proc stage_report {stage {extra {}}} {
  set block [ord::get_db_block]
  set core_area [expr {[ord::dbu_to_microns [[$block getCoreArea] dx]] * [ord::dbu_to_microns [[$block getCoreArea] dy]]}]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set fixed_area 0.0
  set slvt 0
  set hold_buffers 0
  set hold_area 0.0
  set clock_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set fixed_area [expr {$fixed_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
      if {[string match hold* [$inst getName]]} {
        incr hold_buffers
        set hold_area [expr {$hold_area + $area}]
      }
      if {[regexp {^(clkbuf|clkload|clock_)} [$inst getName]]} {
        incr clock_buffers
      }
    }
  }
  set rows [list \
    "standard cells (no taps, fill, decap)" $cells %d \
    "standard cell area (um2)" $cell_area %.1f \
    "SLVT share of cells (%)" [expr {100.0 * $slvt / $cells}] %.2f \
    "utilization, cells and macros (%)" [expr {100 * ($cell_area + $macro_area) / $core_area}] %.2f \
    "clock tree cells" $clock_buffers %d \
    "hold buffers" $hold_buffers %d \
    "hold buffer area (um2)" $hold_area %.1f \
    "hold buffer share of cell area (%)" [expr {100 * $hold_area / $cell_area}] %.2f \
    "setup WNS at $::slow_corner (ps)" [slack $::slow_corner max] %.1f \
    "setup TNS at $::slow_corner (ps)" [negative_slack $::slow_corner max] %.1f \
    "hold WNS at $::fast_corner (ps)" [slack $::fast_corner min] %.1f \
    "hold TNS at $::fast_corner (ps)" [negative_slack $::fast_corner min] %.1f \
    "hold WNS at $::slow_corner (ps)" [slack $::slow_corner min] %.1f]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    dict for {name figure} [clock_figures $::slow_corner] {
      lassign $figure count early late
      lappend rows "$name registers" $count %d \
        "$name insertion at $::slow_corner, min and max (ps)" "[format %.1f $early] [format %.1f $late]" %s \
        "$name skew at $::slow_corner (ps)" [expr {$late - $early}] %.1f
    }
  }
  lappend rows {*}$extra
  set output [open $::flow_dir/reports/$stage.txt w]
  foreach {label value format} $rows {
    puts $output [format "%-44s $format" $label $value]
    puts [format "$stage: %-44s $format" $label $value]
  }
  close $output
}

# Run global routing and return the overflow from its summary. An incremental run prints no summary,
# so the congested cells in its report are counted instead.
proc routed_overflow {report args} {
  file delete $report
  utl::teeStringBegin
  global_route -congestion_report_file $report {*}$args
  set log [utl::teeStringEnd]
  if {[regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s+/\s+\d+\s+/\s+(\d+)} $log -> overflow]} {
    return $overflow
  }
  if {[file exists $report]} {
    return [regexp -all {violation type} [read [open $report]]]
  }
  return 0
}
