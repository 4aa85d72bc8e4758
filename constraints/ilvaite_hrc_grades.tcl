# Ilvaite-HRC clock and port figures by grade

# Select the grade, 1000 or 1100 (MHz of clk_core)
if {![info exists ::env(GRADE)]} {
  error "GRADE is not set: give 1000 or 1100"
}
set grade $::env(GRADE)

# Clock periods (ps). clk_cfg is clk_core divided by two, and the observation receiver runs at half
# the sample rate.
switch -- $grade {
  1000 {
    set core_period 1000
  }
  1100 {
    set core_period 909
  }
  default {
    error "GRADE $grade is not 1000 or 1100"
  }
}
set cfg_period [expr {2 * $core_period}]
set obs_period [expr {2 * $core_period}]
set scan_period 10000

# Clock uncertainty (ps), equal in both grades
set core_setup_uncertainty 30
set cfg_setup_uncertainty 60
set obs_setup_uncertainty 60
set scan_setup_uncertainty 60
set hold_uncertainty 8

# Port budgets (ps). They are the neighbours' delays, so they keep their values in both grades.
set dfe_input_delay 400
set dac_output_delay 500
set obs_input_delay 800
set axi_delay 1100
set scan_delay 4000

# Bound on crossings and asynchronous inputs: one core period
set crossing_bound $core_period
