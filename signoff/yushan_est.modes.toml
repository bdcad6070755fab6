# ----------------------------------------------------------------------------
# yushan_est.modes.toml
# Modes of the 1.0625 GHz implementation: releases 1.0, 1.1 and 1.2
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
