# ----------------------------------------------------------------------------
# yushan_est.faults.toml
# Faults planted to show the own checks failing
# ----------------------------------------------------------------------------
