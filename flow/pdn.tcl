# Power grid

source flow/settings.tcl
set_thread_count $threads
read_db $flow_dir/2_4_tapcell.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid with rails on M1 and M2, straps on M5 to M7 and the pins on M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts apart, because the default via arrays break the cut spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_cut_pitch_m6_m7

# FIFO macro grid. One M5 strap of each net crossed the FIFO's M4 supply pins, and at 1.1 GHz its
# drop reached 3.1%, five times the others' per milliwatt, so denser M5 straps of its own join every
# M4 pin at several points and carry the current up to the core's M6 straps.
define_pdn_grid -name fifo_macro -voltage_domains CORE -macro -cells $fifo_macro \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid fifo_macro -layer M5 -width [dict get $fifo_strap_m5 width] \
  -spacing [dict get $fifo_strap_m5 spacing] -pitch [dict get $fifo_strap_m5 pitch] \
  -offset [dict get $fifo_strap_m5 offset]
add_pdn_connect -grid fifo_macro -layers {M4 M5}
add_pdn_connect -grid fifo_macro -layers {M5 M6}

# Macro grid, joining the M4 supply pins of the other macros to the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsearch -all -inline -not $macros $fifo_macro] \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Every supply pin must be on its net and every net must reach its pins
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "pdn: $unconnected supply pins are on no net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow_dir/reports/power_grid_$net.txt
}

write_db $flow_dir/2_5_pdn.odb
