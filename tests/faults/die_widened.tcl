# ----------------------------------------------------------------------------
# die_widened.tcl
# Deliberate test bug: die one site wider than the frozen outline
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set stage [flow_env FAULT_STAGE 6_place]
read_db [stage_file $stage odb]
set block [ord::get_db_block]
set die   [$block getDieArea]

# 0.216 um more on the east edge
set width [expr {round(0.216 * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $width}] [$die yMax]]
puts "die now [[$block getDieArea] dx] by [[$block getDieArea] dy] database units"

write_db [stage_file $stage odb]
