# ----------------------------------------------------------------------------
# scan_link_skip.tcl
# Deliberate test bug: a scan link skips a flip-flop
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set stage [flow_env FAULT_STAGE 6_place]
read_db [stage_file $stage odb]
set block [ord::get_db_block]

# Flip-flops 100 to 102 of chain 3, from the chain list
set names {}
set channel [open [file join $build_dir scan_chains.tsv]]
foreach line [split [read $channel] \n] {
    lassign [split $line \t] chain position name
    if {$chain eq "3" && $position in {100 101 102}} {
        lappend names $name
    }
}
close $channel
lassign [lmap name $names {$block findInst $name}] first - third

# The third takes its scan input from the first, past the second
set link [[$first findITerm QN] getNet]
set scan_in [$third findITerm SI]
$scan_in disconnect
$scan_in connect $link
puts "[$third getName]/SI now on [$link getName]"

write_db [stage_file $stage odb]
