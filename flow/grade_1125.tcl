# ----------------------------------------------------------------------------
# grade_1125.tcl
# Layout settings of the 1.125 GHz grade, after flow/settings.tcl
# ----------------------------------------------------------------------------

# The floorplan, grid and scan are release 1.0's. Only what the grade
# changes inside the outline is set here.

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin as in release 1.2's abstract, so that the parent takes
# either grade without a change
set pin_reference views/1_2/yushan_est.lef

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Release 1.1's groups and mix, read from its own spare stage and created
# after global placement by flow/spares.tcl. Units are found by the prefix of
# their register names, and larger units get a group at each of their
# densest spots.
set channel [open [file join $repo_dir flow/eco_spares.tcl]]
set spare_source [read $channel]
close $channel
if {![regexp {\nset units \{\n(.*?)\n\}\n} $spare_source -> spare_units]
    || ![regexp {\nset mix \{\n(.*?)\n\}\n} $spare_source -> spare_mix]} {
    error "grade_1125.tcl: no spare table in flow/eco_spares.tcl"
}
