# Hold buffers and TT hold slack

set check hold_buffers
set limit 8.0
set modes {func shift}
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

# Time one mode at TT in a fresh session, since one session keeps one set of constraints
if {[info exists ::env(HOLD_MODE)]} {
  set mode $::env(HOLD_MODE)
  source $platform_dir/liberty_suppressions.tcl
  foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_${date}.lib*] 0]
    }
  }
  foreach macro $macros {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
  read_db $database

  # Read the parasitics before the constraints, whose port budgets take the clock arrival
  if {[file readable $spef]} {
    read_spef $spef
    puts "$check: $mode parasitics from $spef"
  } else {
    error "$spef is missing"
  }
  set ::clock_tree_built 1
  read_sdc constraints/ilvaite_hrc_$mode.sdc
  set_propagated_clock [all_clocks]

  set paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "$check: $mode has no hold check"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "HOLD %s %.2f %s" $mode [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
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
set block [ord::get_db_block]

# Refuse a database without clock trees, whose hold slack means nothing
lassign [widest_clock_net $block] widest widest_net
if {$widest > 64} {
  finish 0 none "no clock tree is built ($widest_net drives $widest register clock pins)"
}

# Count the cells that repair_timing -hold inserted, which it names hold<n>
set cell_area 0.0
set hold_area 0.0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  }
}
set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
puts [format "%s: %d hold cells of %.1f um2 in %.1f um2 of standard cells" $check $hold_count $hold_area $cell_area]
dict for {master count} $hold_masters {
  puts [format "%s:   %-24s %d" $check $master $count]
}
if {$cell_area <= 0} {
  finish 0 none "$database holds no standard cells"
}
set share [expr {100.0 * $hold_area / $cell_area}]

# Time each mode at TT
set failures {}
set slacks {}
set ::env(DATABASE) $database

# Judge only extracted parasitics, since an estimate from placement reads hold and latency differently
if {![file readable $spef]} {
  finish 0 none "$spef is missing, so the routed database has no extracted parasitics"
}
set ::env(SPEF) $spef
foreach mode $modes {
  puts "$check: timing $mode at TT"
  set ::env(HOLD_MODE) $mode
  set status [catch {exec [info nameofexecutable] -no_splash -exit -threads $threads [info script] 2>@1} output]
  unset ::env(HOLD_MODE)
  foreach line [split $output "\n"] {
    if {[string match "$check:*" $line]} {
      puts $line
    }
  }
  if {$status || ![regexp -line {^HOLD \S+ (\S+) (\S+)$} $output -> slack endpoint]} {
    puts [join [lrange [split $output "\n"] end-4 end] "\n"]
    lappend failures "no $mode hold slack"
    lappend slacks "$mode:none"
    continue
  }
  puts [format "%s: %s worst TT hold slack %.2f ps at %s" $check $mode $slack $endpoint]
  lappend slacks [format "%s:%.1fps" $mode $slack]
  if {$slack < 0} {
    lappend failures "$mode hold slack negative at TT"
  }
}

# Judge the share and the slacks
if {$share >= $limit} {
  lappend failures "hold cells at or above [format %.0f $limit]% of the cell area"
}
set figure [join [concat [format %.2f%% $share] $slacks] ,]
if {[llength $failures]} {
  finish 0 $figure [join $failures ", "]
}
finish 1 $figure
