# Timing model arcs against the routed block

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

set corner $::env(CORNER)
set mode $::env(MODE)
set load 10

# One arc a port group: port, clock, and setup and hold for an input or clock-to-output for an output
set arcs [dict get {
  func {
    {tx_i[0] clk_core input}
    {dac_valid clk_core output}
    {obs_i[0] clk_obs input}
    {axi_wdata[0] clk_cfg input}
    {axi_rdata[0] clk_cfg output}
  }
  shift {
    {scan_in[0] scan_clk input}
    {scan_out[0] scan_clk output}
  }
} $mode]

# Values of one arc in the timing model, rise and fall, at the load for output tables
proc model_arc {model port clock type} {
  set start [string first "pin(\"$port\")" $model]
  set end [string first "\n    \}\n" $model $start]
  set found {}
  foreach group [regexp -all -inline {timing\(\) \{.*?\n      \}} [string range $model $start $end]] {
    if {![string match "*related_pin : \"$clock\";*" $group] || ![string match "*timing_type : $type;*" $group]} {
      continue
    }
    set tables {(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\) \{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\)}
    foreach {-> index values} [regexp -all -inline $tables $group] {
      set values [split [string map {" " ""} $values] ,]
      if {$index eq ""} {
        lappend found [lindex $values 0]
        continue
      }
      set index [split [string map {" " ""} $index] ,]
      set at 1
      while {$at < [llength $index] - 1 && [lindex $index $at] < $::load} {
        incr at
      }
      set low [lindex $index [expr {$at - 1}]]
      set share [expr {($::load - $low) / ([lindex $index $at] - $low)}]
      set below [lindex $values [expr {$at - 1}]]
      lappend found [expr {$below + $share * ([lindex $values $at] - $below)}]
    }
  }
  if {![llength $found]} {
    error "views_arcs: the model has no $type arc from $clock at $port"
  }
  return $found
}

# Worst path of one side through a port, in ps
proc port_path {side direction port} {
  set ends [find_timing_paths -$direction [get_ports $port] -path_delay $side]
  if {![llength $ends]} {
    error "views_arcs: no $side path $direction $port"
  }
  set end [lindex $ends 0]
  return [list [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end data_arrival_time]]]
}

# Arcs of the block as the model defines them, from paths with no delay outside the port
proc block_arcs {port clock direction} {
  if {$direction eq "input"} {
    set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
    lassign [port_path max from $port] setup
    lassign [port_path min from $port] hold
    return [list "setup_rising max" [expr {$period - $setup}] "hold_rising max" [expr {-$hold}]]
  }
  lassign [port_path max to $port] -> late
  lassign [port_path min to $port] -> early
  return [list "rising_edge max" $late "rising_edge min" $early]
}

# Load the block as the views session does, with the port budgets left out
read_libraries $corner $repair_flavours
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
read_spef $flow_dir/6_final.spef
read_sdc $flow_dir/logs/views_${mode}_${corner}_${grade}.sdc

# Time each port from an ideal edge at its clock pin, with the model's load on outputs, the sign-off
# derates and no uncertainty, which the top adds at the model's clock pins
set_clock_uncertainty 0 [all_clocks]
foreach arc $arcs {
  lassign $arc port clock direction
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
    set_load $load [get_ports $port]
  }
}
set figures {}
foreach arc $arcs {
  lassign $arc port clock direction
  dict set figures $port [block_arcs $port $clock $direction]
}

# Compare with the models: the late one for setup and the latest output, the early one for hold and
# the earliest output. A model arc on the wrong side of the block's by more than 0.5 ps is optimistic.
set models {}
foreach timing {early late} {
  set source [open $flow_dir/views/ilvaite_hrc_${mode}_${corner}_$timing.lib]
  dict set models $timing [read $source]
  close $source
}
set report $flow_dir/reports/views_arcs_${mode}_$corner.txt
set output [open $report w]
set header [format "%-14s %-9s %-17s %-6s %9s %9s %9s  %s" port clock arc model model block difference verdict]
puts $output "Timing models ilvaite_hrc_${mode}_${corner}_early and _late against the routed block, ps, $load fF on outputs"
puts $output "block: the same arc with the sign-off derates and no uncertainty\n"
puts $output $header
puts "views_arcs: $header"
set optimistic 0
foreach arc $arcs {
  lassign $arc port clock direction
  foreach {label block} [dict get $figures $port] {
    lassign $label type side
    set timing [expr {$side eq "max" && $type ne "hold_rising" ? "late" : "early"}]
    set value [tcl::mathfunc::$side {*}[model_arc [dict get $models $timing] $port $clock $type]]
    set difference [expr {$value - $block}]
    set pessimistic [expr {$type eq "rising_edge" && $side eq "min" ? $difference <= 0.5 : $difference >= -0.5}]
    if {!$pessimistic} {
      incr optimistic
    }
    set line [format "%-14s %-9s %-17s %-6s %9.1f %9.1f %9.1f  %s" $port $clock $label $timing $value $block $difference \
      [expr {$pessimistic ? "ok" : "optimistic"}]]
    puts $output $line
    puts "views_arcs: $line"
  }
}
close $output
if {$optimistic} {
  error "views_arcs: $optimistic model arcs are optimistic against the block, see $report"
}
