# ----------------------------------------------------------------------------
# hold_buffers_added.tcl
# Deliberate test bug: a thousand more hold buffers
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set stage [flow_env FAULT_STAGE 9_final]
read_libraries
read_db [stage_file $stage odb]
set block [ord::get_db_block]

# A buffer ahead of the data pin of each of the first thousand scan
# flip-flops by name, named as the layout tool's hold repair names its own
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [$inst getName]
    }
}
set added 0
foreach name [lrange [lsort $flops] 0 999] {
    set pin [[$block findInst $name] findITerm D]
    if {[$pin getNet] eq "NULL"} {
        continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [sta::db_to_sta $pin] -buffer_name hold -net_name hold_net
    incr added
}
puts "hold buffers added: $added"

write_db [stage_file $stage odb]
