# ----------------------------------------------------------------------------
# views.tcl
# LEF abstract, timing views and integration constraints
# ----------------------------------------------------------------------------

# VIEW_CORNER is slow, typical or fast. VIEW_KIND is timing for that corner's
# Liberty, or abstract for the LEF and the integration SDC.

source [file join [file dirname [info script]] settings.tcl]

set view_kind   [flow_env VIEW_KIND timing]
set view_corner [flow_env VIEW_CORNER slow]
set corner_codes {slow SS typical TT fast FF}
if {![dict exists $corner_codes $view_corner] || $view_kind ni {timing abstract}} {
    error "views.tcl: VIEW_CORNER must be slow, typical or fast, VIEW_KIND timing or abstract"
}

set views_dir [file join $build_dir views]
set spef_file [file join $build_dir final $design_name.spef]
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

# One corner a session, because with two corners loaded the fast view took
# the slow corner's minimum period. The SRAM has a typical view only, which
# serves every corner.
set code [dict get $corner_codes $view_corner]
foreach lib $lib_files {
    read_liberty [string map [list _SS_ _${code}_] $lib]
}
read_db [stage_file 9_final odb]
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The timing views read a copy of the functional constraints without the
# set_driving_cell lines, because the parent times the inputs with its own
# drivers and no arc may carry the block's. The abstract session reads the
# constraints as signed off and writes them out for integration.
if {$view_kind eq "timing"} {
    set model_sdc_dir [file join $build_dir views_sdc $view_corner]
    file mkdir $model_sdc_dir
    foreach name {func.sdc clocks.sdc} {
        set channel [open [file join $repo_dir constraints $name]]
        set lines [split [read $channel] \n]
        close $channel
        set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
        puts "views: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of $name"
        set channel [open [file join $model_sdc_dir $name] w]
        puts -nonewline $channel [join $kept \n]
        close $channel
    }
    set ::flow_scan_free 0
    read_sdc [file join $model_sdc_dir func.sdc]
} else {
    read_constraints
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {![file exists $spef_file]} {
    error "views.tcl: no parasitics at $spef_file"
}
set_wire_parasitics
read_spef $spef_file

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

if {$view_kind eq "timing"} {
    write_timing_model -library_name ${design_name}_$view_corner -cell_name $design_name \
        [file join $views_dir ${design_name}_$view_corner.lib]
}

# ----------------------------------------------------------------------------
# Abstract and integration constraints
# ----------------------------------------------------------------------------

# Signal layers are closed beyond 10 um from the edge, so the parent routes
# nothing over the block, while the pins and the M8 and M9 straps keep their
# shapes for the parent's wires and supply mesh.
if {$view_kind eq "abstract"} {
    write_abstract_lef -bloat_factor 10 -edge_detail 10 [file join $views_dir $design_name.lef]
    write_sdc [file join $views_dir $design_name.sdc]
}
