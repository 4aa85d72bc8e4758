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
