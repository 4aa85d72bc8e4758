# Ilvaite-HRC sign-off, 1.1 GHz grade

include = ["signoff/ilvaite_hrc_1100.limits.toml", "signoff/ilvaite_hrc_common.toml"]

# Both modes read the clock and port figures of this grade
[[mode]]
name = "func"
sdc = ["constraints/ilvaite_hrc_func.sdc"]
vars = { GRADE = "1100" }

[[mode]]
name = "shift"
sdc = ["constraints/ilvaite_hrc_shift.sdc"]
vars = { GRADE = "1100" }

# The workload's activity at this grade's clock
[power]
workload = "test=workload +period_ns=0.909"

# Port constraints of this grade, committed by make handoff
[[rebuilt]]
committed = "handoff/ilvaite_hrc_1100_func.sdc"
built = "$flow/views/ilvaite_hrc_1100_func.sdc"

[[rebuilt]]
committed = "handoff/ilvaite_hrc_1100_shift.sdc"
built = "$flow/views/ilvaite_hrc_1100_shift.sdc"
