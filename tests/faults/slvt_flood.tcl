# ----------------------------------------------------------------------------
# slvt_flood.tcl
# Deliberate test bug: LVT cells swapped for SLVT
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set stage [flow_env FAULT_STAGE 9_final]
read_db [stage_file $stage odb]
set db    [ord::get_db]
set count 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_L$} $name -> base] || [string match TAPCELL* $name]
        || [string match FILLER* $name] || [string match DECAP* $name] || [$inst isDoNotTouch]} {
        continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [incr count] % 3 == 0} {
        $inst swapMaster $twin
        incr swapped
    }
}
puts "swapped $swapped of $count LVT cells"

write_db [stage_file $stage odb]
