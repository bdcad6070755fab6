# ----------------------------------------------------------------------------
# release_1_4.tcl
# Layout settings of release 1.4, after flow/settings.tcl
# ----------------------------------------------------------------------------

# Release 1.3's settings, SRAM gates and spare cells
source [file join $repo_dir flow/release_1_3.tcl]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin as in release 1.3's abstract
set pin_reference views/1_3/yushan_est.lef

# ----------------------------------------------------------------------------
# Unit clock gates
# ----------------------------------------------------------------------------

# Each unit gate's clock pin is tapped from the ungated tree so that its
# registers arrive with the ungated ones (flow/unit_gates.tcl)
set unit_gates 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The tree stage's and the routed repair aim further, for the 40 ps of setup
# at SS that release 1.4 keeps
set repair_setup_margin 25
set route_setup_margin  20

# Hold repair may take the HB delay cells in LVT, one of which does the work
# of several buffers on a scan link. Every other weak cell stays barred, by
# patterns that each match some library cell, as the layout tool wants (the
# filler, which has no timing view, is left out).
set weak_cells [list *xp*_ASAP7_75t_SL]
set channel [open [lindex $cell_lefs 0]]
set text [read $channel]
close $channel
foreach {- name} [regexp -all -inline -line {^MACRO (\S+)} $text] {
    if {[string match *xp*_ASAP7_75t_L $name] && ![string match HB* $name] && ![string match FILLER* $name]} {
        set prefix [string index $name 0]
        if {$prefix eq "H"} {
            set prefix [string range $name 0 1]
        }
        lappend weak_cells ${prefix}*xp*_ASAP7_75t_L
    }
}
set dont_use_cells [concat [lsearch -all -inline -not -exact $dont_use_cells *xp*_ASAP7*] [lsort -unique $weak_cells]]
