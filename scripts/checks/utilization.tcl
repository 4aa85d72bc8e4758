# Core utilization

set check utilization
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/3_place.odb"}]
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]

# The outline keeps its 4:1 aspect and grows in steps of 2.16 um of height, each of which moves the
# figure by about 3.4 points. A well-sized outline therefore lands within 1.7 points of the target,
# and a window of 2 points either way still catches an outline one step off. Clock and hold buffers
# raise the figure after placement, so the target is judged on the placed database.
set target 54.0
set tolerance 2.0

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
set block [ord::get_db_block]

# Sum the areas of cells, taps and macros
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^TAPCELL} [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "%s: cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f x %.1f um (%.1f um2)" $check \
  $cell_area $tap_area $macro_area [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area]
if {$core_area <= 0 || $cell_area <= 0} {
  finish 0 none "$database has no core area or no standard cells"
}

# Judge against the target
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set figure [format %.2f%% $utilization]
if {abs($utilization - $target) > $tolerance} {
  finish 0 $figure [format "outside %.0f%% +/- %.0f points" $target $tolerance]
}
finish 1 $figure
