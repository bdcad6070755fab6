# ----------------------------------------------------------------------------
# layout_image.tcl
# Small picture of the final layout
# ----------------------------------------------------------------------------

# Runs in openroad with QT_QPA_PLATFORM=offscreen. The router's database is
# not readable there, so the final DEF is read with the LEFs.

source [file join [file dirname [info script]] settings.tcl]

set def_file   [file normalize [flow_env IMAGE_DEF [file join $build_dir final $design_name.def]]]
set image_file [file normalize [flow_env IMAGE_FILE [file join $build_dir final $design_name.png]]]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $def_file

# The M8 and M9 mesh covers the whole die, so supplies are left out
set hidden {
    Nets/Power
    Nets/Ground
    Misc/Instances/Names
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}

save_image -width [flow_env IMAGE_WIDTH 480] {*}$options $image_file
puts "wrote $image_file"
