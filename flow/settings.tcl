# Ilvaite-HRC flow settings

# Design
set design ilvaite_hrc
set taps [expr {[info exists ::env(TAPS)] ? $::env(TAPS) : 2}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macros {fakeram7_128x64 fakeregfile_128x64 fakeregfile_32x46}
set macro_lefs [lmap macro $macros { string cat $platform_dir/lef/$macro.lef }]
set macro_libs [lmap macro $macros { string cat $kit_lib_dir/$macro.lib }]

# Liberty copies, unpacked into the build folder because ABC reads no gzip
set lib_groups {AO INVBUF OA SEQ SIMPLE}
proc cell_libs {corner flavours} {
  set files {}
  foreach flavour $flavours {
    foreach group $::lib_groups {
      lappend files [file join $::flow_dir lib asap7sc7p5t_${group}_${flavour}_${corner}.lib]
    }
  }
  return $files
}

# Cells kept out of synthesis. DFFHQx4 has no scan twin, and scan flops and
# clock gates enter only through the scan swap and the RTL.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

# Synthesis, at the grade's core period
source constraints/ilvaite_hrc_grades.tcl
set synth_corner SS
set synth_flavours {LVT RVT}
set synth_period $core_period
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.898
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set min_buffer {BUFx2_ASAP7_75t_L A Y}

# Floorplan
set site asap7sc7p5t
set utilization 0.54
set utilization_tolerance 0.02
set aspect_ratio 4.0
set core_margin 2.16
set core_step_x 0.432
set core_step_y 2.16

# Placement repair added 5% to the scan netlist's cell area at TAPS 2 and 4% at TAPS 3. The
# outline frozen below replaces this estimate at TAPS 2.
set placement_growth 0.05

# Outline frozen from the first placement at TAPS 2, derived from the netlist otherwise
set core_size [expr {$taps == 2 ? {259.200 64.800} : {}}]
if {[info exists ::env(CORE_SIZE)]} {
  set core_size $::env(CORE_SIZE)
}

# Zones, as fractions of the core width from the west edge
set zones {
  control    {0.00 0.08}
  tapstore   {0.08 0.34}
  adaptation {0.34 0.57}
  basis      {0.57 0.66}
  fir        {0.66 0.96}
  output     {0.96 1.00}
}

# Macro rows
set macro_rows {
  tapstore  {master fakeram7_128x64    count 3 zone tapstore   edge south orient MY}
  reference {master fakeregfile_128x64 count 4 zone adaptation edge north orient MY}
  fifo      {master fakeregfile_32x46  count 1 zone adaptation edge south orient MY}
}
set macro_channel 5.0
set macro_halo 1.08
set channel_mouth 2.16

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_length 0.24
set pin_min_pitch 0.192

# Taps
set tap_cell TAPCELL_ASAP7_75t_L

# Power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.096 pitch 10.8 offset 1.0}
set via_cut_pitch_m6_m7 {0.08 0.08}
set fifo_macro fakeregfile_32x46
set fifo_strap_m5 {width 0.12 spacing 0.42 pitch 1.08 offset 0.3}

# Scan
set scan_flop_family SDFH
set scan_enable_port scan_en
set scan_chains 12
set scan_column_width 4.0
set lockup_latch DLLx1_ASAP7_75t_L
set scan_in_buffer BUFx2_ASAP7_75t_L
set synchronizer_first_stage {*_sync.first_stage*}

# Domain roots, whose clock gates and buffers belong to them. Chains visit the domains in this order,
# so every chain that holds clk_core flops ends on one.
set clock_roots {
  clk_cfg  cfg_clock_mux.select_gate
  clk_obs  obs_clock_mux.select_gate
  clk_core core_clock_mux.select_gate
}

# Placement, with SLVT open to setup repair alone
set place_flavours {LVT RVT}
set repair_flavours {LVT RVT SLVT}
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
set place_density 0.60
set setup_margin 0
set top_routing_layer M7
set bottom_routing_layer M2
# Clocks stay on M4 and above. Routed on M2 to M7 the trees read up to 95 ps late and 100 ps skewed
# at global route against their M5 estimate, and on M4 to M7 up to 50 ps late and 61 ps skewed. On
# M5 to M7, with the trunk's rule kept, run R13's route after the balancing step kept 280 spacing
# violations on M1 and M2 at the delay buffers' clock pins through 64 iterations.
set bottom_clock_layer M4

# Corners for repair after the tree
set slow_corner SS
set fast_corner FF

# Clock trees. The clk_core trunk runs from the root at the west pin to mid-strip, the quarter
# points and the eighth points, where its four taps feed local trees. Clock buffers are SLVT, which
# takes about 15% off the insertion delay for 3% of the cells.
set trunk_levels 3
set trunk_buffer BUFx16f_ASAP7_75t_SL
set tap_buffer BUFx12f_ASAP7_75t_SL
set ungated_buffer BUFx12f_ASAP7_75t_SL
set trunk_rule {M5:M7 *2}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set scan_clock_buffer BUFx4_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_wire_layer M5
set macro_clock_pins {clk wclk rclk}
# A BUFx8 took 42.2 ps to drive a reference bank's read clock over 25 fF of wire in run R10, which
# put that pin at 354.5 ps in shift mode
set macro_clock_buffer BUFx16f_ASAP7_75t_SL
set clock_delay_buffer BUFx2_ASAP7_75t_SL
set clock_delay_step 16
set clock_delay_rounds 3

# Macro clock pins take a buffer of their own, fed this many levels above the nearest register leaf
# of their tree, though never from a tree's root net. Fed two levels above, the macro buffers loaded
# nets near the top of the trees, and run R14 reached its clk_core registers up to 338.1 ps at global
# route, against 306.2 ps in R11 with one level.
set macro_clock_levels 1

# Planned skew (ps at SS) of clk_core groups, as pairs of a clock gate pattern and an offset. None is
# planned. Run R17 clocked the LMS accumulators 24 ps late, since on R11's first extracted route the
# paths into them missed by 19.5 ps and those out of them had 108.9 ps to spare. Hold repair after the
# tree then added 151 buffers, and setup at global route fell from -32.7 to -121.3 ps on the same
# accumulate paths (TNS -22,491 against -1,081 ps).
set planned_skew {}

# Timing repair after the tree. The hold margin covers the 6 ps by which the flow's fast corner read
# better than sign-off's on earlier blocks.
set hold_margin 8
set hold_buffer_percent 8

# Routing
set routing_adjustment 0.15
set detailed_route_iterations 64

# Repair on the extracted routes. Its setup margin covers what the repair loses once its changes are
# routed and extracted again: 14 ps in run R3, and 26 ps in run R7, where a clock gate's enable behind
# the reset fanout went from +15.1 ps on the estimate to -10.8 ps on the routes.
set eco_setup_margin 30

# Slew margin (%) of the electrical repair on the routes. Without one, run R3 kept a pin 0.3 ps over
# the 320 ps limit once the repair's changes were routed. With 5%, run R8 kept four scan enable pins
# at 326.6 ps, 7% above what the repair had estimated.
set eco_slew_margin 15

# Fill after routing takes no decap, whose M1 shapes can break spacing to the wires already there
set fill_cells [concat {*}[lmap flavour {L R SL} { list FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour }]]
