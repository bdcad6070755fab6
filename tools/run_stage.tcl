# ----------------------------------------------------------------------------
# run_stage.tcl
# One layout stage and the checks that end it
# ----------------------------------------------------------------------------

# The run record fails the stage on an unclocked register, an untimed
# endpoint, an illegal placement or an unconnected supply, as each stage names
# them. Under --no-guess a constraint that matches nothing stops it too.
if {$::env(STAGE_CHECKS) ne ""} {
    check_run $::env(STAGE_CHECKS)
}
source $::env(STAGE_SCRIPT)
