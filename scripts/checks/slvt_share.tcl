# SLVT share of cells

set check slvt_share
set limit 32.0
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/6_final.odb"}]
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]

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

# Read the database
puts "$check: reading $database"
if {![file readable $database]} {
  finish 0 none "$database is missing or unreadable"
}
if {[catch {read_db $database} message]} {
  finish 0 none "$database can't be read: $message"
}

# Count standard cells and SLVT cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts "$check: $cells standard cells without taps, fill and decap, $slvt of them SLVT"
if {$cells == 0} {
  finish 0 none "$database holds no standard cells"
}

# Judge the share
set share [expr {100.0 * $slvt / $cells}]
set figure [format %.2f%% $share]
if {$share > $limit} {
  finish 0 $figure "above the limit of [format %.0f $limit]%"
}
finish 1 $figure
