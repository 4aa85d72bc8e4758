# Ilvaite-HRC synthesis

yosys -import
source flow/settings.tcl
file mkdir $flow_dir/reports

# Read kit cells and macros as black boxes
foreach lib [concat [cell_libs $synth_corner $synth_flavours] $macro_libs] {
  read_liberty -lib $lib
}

# Read the RTL at the chosen TAPS
set blackboxes [concat {*}[lmap macro $macros { list --blackboxed-module $macro }]]
read_slang --top $design -G TAPS=$taps --keep-hierarchy --ignore-assertions {*}$blackboxes {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Map the register arrays to flops per element before any optimization, so that each flop keeps the
# name of its array element (delayed_i[7][11]). Merged into memories first, the arrays' flops took
# names that sign-off's comparison with the RTL could not pair.
yosys proc -norom
memory_collect
memory_map

# Keep the clock gates and the asynchronous reset stages placed by hand
setattr -set keep 1 t:ICG* t:DFFASRHQN*

# Elaborate flat, with Booth multipliers and Kogge-Stone carries
synth -top $design -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Name each flop after its register
yosys rename -wire {t:$_*DFF*}

# Map flops without DFFHQx4, which has no scan twin
set dont_use_args [concat {*}[lmap pattern $dont_use { list -dont_use $pattern }]]
dfflibmap -liberty [file join $flow_dir lib asap7sc7p5t_SEQ_LVT_$synth_corner.lib] {*}$dont_use_args
opt

# Map logic at the slow corner, LVT and RVT only
set constraints [open $flow_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load"
close $constraints
set liberty_args [concat {*}[lmap lib [cell_libs $synth_corner $synth_flavours] { list -liberty $lib }]]
abc -D $synth_period -constr $flow_dir/abc.constr {*}$liberty_args {*}$dont_use_args

# Tie constants and split buses
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

# Check and report
check -assert -mapped
tee -o $flow_dir/reports/synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap lib $macro_libs { list -liberty $lib }]]

# Count the cells that later stages rely on
set counts [open $flow_dir/reports/synth_cells.txt w]
foreach {label pattern} {
  "all cells"            c:*
  "functional flops"     t:DFFHQN*
  "async reset stages"   t:DFFASRHQN*
  "clock gates"          t:ICG*
  "macros"               t:fake*
  "buffers"              t:BUF*
  "inverters"            t:INV*
  "tie cells"            t:TIE*
} {
  regexp {(\d+) objects} [tee -q -s result.string select -count $design/$pattern] -> number
  puts $counts [format "%-20s %8d" $label $number]
  puts [format "synth: %-20s %8d" $label $number]
}
close $counts

write_verilog -noattr -noexpr -nohex -nodec $flow_dir/1_synth.v
