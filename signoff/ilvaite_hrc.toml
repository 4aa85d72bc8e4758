# Ilvaite-HRC sign-off, 1.0 GHz grade, the specification's

include = ["signoff/ilvaite_hrc.limits.toml", "signoff/ilvaite_hrc_common.toml"]

# Both modes read the clock and port figures of this grade
[[mode]]
name = "func"
sdc = ["constraints/ilvaite_hrc_func.sdc"]
vars = { GRADE = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/ilvaite_hrc_shift.sdc"]
vars = { GRADE = "1000" }

# Port constraints of this grade, committed by make handoff
[[rebuilt]]
committed = "handoff/ilvaite_hrc_1000_func.sdc"
built = "$flow/views/ilvaite_hrc_1000_func.sdc"

[[rebuilt]]
committed = "handoff/ilvaite_hrc_1000_shift.sdc"
built = "$flow/views/ilvaite_hrc_1000_shift.sdc"
