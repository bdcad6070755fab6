# ----------------------------------------------------------------------------
# yushan_est_1125.modes.toml
# Modes of the 1.125 GHz grade
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/1125/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/1125/shift.sdc"]
