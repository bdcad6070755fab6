# ----------------------------------------------------------------------------
# yushan_est_1_3.sram.toml
# SRAM model of release 1.3
# ----------------------------------------------------------------------------

# A gated SRAM sees no edge without a read, so this model also turns its read
# data unknown one clock period after each read unless another read came
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/fakeram7_256x256_timed.sv"]
