# ----------------------------------------------------------------------------
# yushan_est.sram.toml
# SRAM model of releases 1.0 to 1.2 and the grade
# ----------------------------------------------------------------------------

# The bench's model gives unknown read data except in the cycle after a read
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.sv"]
