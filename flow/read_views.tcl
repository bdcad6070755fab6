# ----------------------------------------------------------------------------
# read_views.tcl
# Committed hand-off views read back into the timer
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set views_dir [flow_env VIEWS_DIR [file join $repo_dir views]]
if {[file pathtype $views_dir] ne "absolute"} {
    set views_dir [file join $repo_dir $views_dir]
}
set view_netlist [flow_env VIEW_NETLIST [file join $build_dir final $design_name.v]]
set view_lef     [file join $views_dir $design_name.lef]
set view_sdc     [file join $views_dir $design_name.sdc]
set corner_codes {slow SS typical TT fast FF}

set fails  0
set checks 0

proc verdict {name ok figure} {
    puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $figure]
    incr ::checks
    if {!$ok} {
        incr ::fails
    }
}

# ", 3 missing: a b c" for a non-empty list, with its first five names
proc listed {label items} {
    if {[llength $items] == 0} {
        return ""
    }
    return ", [llength $items] $label: [lrange [lsort $items] 0 4]"
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# ----------------------------------------------------------------------------
# Views as the parent reads them
# ----------------------------------------------------------------------------

# Each timing view goes to its own corner, beside the cells of that corner.
# The SRAM has a typical view only, which serves every corner.
define_corners {*}[dict keys $corner_codes]
dict for {corner code} $corner_codes {
    foreach lib $lib_files {
        read_liberty -corner $corner [string map [list _SS_ _${code}_] $lib]
    }
    read_liberty -corner $corner [file join $views_dir ${design_name}_$corner.lib]
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_lef $view_lef

# The integration constraints name the routed netlist's own pins, so they are
# read against it. Any object that they miss stops the session.
read_verilog $view_netlist
link_design $design_name
read_sdc $view_sdc

set db  [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Ports of the RTL and the interface
# ----------------------------------------------------------------------------

# Port bits of the RTL top, in or out
set rtl_ports [dict create]
set rtl_text [read_text [file join $repo_dir rtl $design_name.sv]]
foreach {-> direction msb name} [regexp -all -inline -line \
        {^\s*(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)\s*,?\s*$} $rtl_text] {
    if {$msb eq ""} {
        dict set rtl_ports $name [string range $direction 0 end-3]
    } else {
        for {set bit 0} {$bit <= $msb} {incr bit} {
            dict set rtl_ports $name\[$bit\] [string range $direction 0 end-3]
        }
    }
}

# Direction and edge of each row of the interface's port table
set port_rows {}
set interface_text [read_text [file join $repo_dir doc interface.rst]]
foreach {-> pattern direction edge} [regexp -all -inline -line \
        {^(\S+)\s+(in|out|in/out)\s+\S+\s+(North|South|East|West)\s} $interface_text] {
    lappend port_rows $pattern $direction [string tolower $edge]
}

proc port_row {name} {
    regsub {\[\d+\]$} $name {} base
    foreach {pattern direction edge} $::port_rows {
        if {[string match $pattern $base]} {
            return [list $direction $edge]
        }
    }
    return {}
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set master [$db findMaster $design_name]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
verdict "abstract size" [expr {[$master getType] eq "BLOCK"
    && round($width * $dbu) == round($die_width * $dbu) && round($height * $dbu) == round($die_height * $dbu)}] \
    [format "%s %.2f x %.2f um, die %.2f x %.2f um" [$master getType] $width $height $die_width $die_height]

set lef_ports [dict create]
set supply_layers {}
set off_edge {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                lappend supply_layers $name:[[$shape getTechLayer] getName]
            }
        }
        continue
    }
    dict set lef_ports $name [string map {input in output out} [string tolower [$mterm getIoType]]]

    # Every shape of the pin touches the interface's edge and no other
    set edges {}
    foreach mpin [$mterm getMPins] {
        set box [$mpin getBBox]
        if {[$box xMin] == 0} { lappend edges west }
        if {[$box xMax] == [$master getWidth]} { lappend edges east }
        if {[$box yMin] == 0} { lappend edges south }
        if {[$box yMax] == [$master getHeight]} { lappend edges north }
    }
    set row [port_row $name]
    if {$row eq {} || [lsort -unique $edges] ne [lindex $row 1]} {
        lappend off_edge "$name:[join [lsort -unique $edges] +]"
    }
}
set supply_layers [lsort -unique $supply_layers]
verdict "supply pins" [expr {$supply_layers eq [list VDD:$supply_pin_layer VSS:$supply_pin_layer]}] \
    "[join $supply_layers {, }]"

# ----------------------------------------------------------------------------
# Pins and directions
# ----------------------------------------------------------------------------

proc compare_ports {label ports} {
    set missing {}
    set extra {}
    set turned {}
    dict for {name direction} $::rtl_ports {
        if {![dict exists $ports $name]} {
            lappend missing $name
        } elseif {[dict get $ports $name] ne $direction} {
            lappend turned $name
        }
    }
    foreach name [dict keys $ports] {
        if {![dict exists $::rtl_ports $name]} {
            lappend extra $name
        }
    }
    verdict "$label pins" [expr {[llength $missing] + [llength $extra] + [llength $turned] == 0}] \
        "[dict size $ports] pins for [dict size $::rtl_ports] RTL ports[listed missing $missing][listed extra $extra][listed turned $turned]"
}

# The interface gives one direction for a whole group of AXI4-Lite ports, so
# only its single-direction rows are compared.
set interface_faults {}
dict for {name direction} $rtl_ports {
    set row [port_row $name]
    if {$row eq {} || ([lindex $row 0] ne "in/out" && [lindex $row 0] ne $direction)} {
        lappend interface_faults $name
    }
}
verdict "interface ports" [expr {[llength $interface_faults] == 0}] \
    "[dict size $rtl_ports] RTL ports against the interface's table[listed {unlisted or turned} $interface_faults]"

compare_ports "LEF" $lef_ports
verdict "pin sides" [expr {[llength $off_edge] == 0}] \
    "[dict size $lef_ports] pins against the interface's edges[listed {off their edge} $off_edge]"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Ports that the SDC delays or holds by case analysis
set sdc_text [read_text $view_sdc]
set delayed [dict create]
foreach {-> command port} [regexp -all -inline -line \
        {^(set_input_delay|set_output_delay|set_case_analysis)\s.*\[get_ports \{([^\}]+)\}\]\s*$} $sdc_text] {
    dict set delayed $port $command
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[dict exists $rtl_ports [get_full_name $source]]} {
            lappend clock_ports [get_full_name $source]
        }
    }
}
set undelayed {}
foreach name [dict keys $rtl_ports] {
    if {![dict exists $delayed $name] && $name ni $clock_ports} {
        lappend undelayed $name
    }
}
verdict "constraints" [expr {[llength [all_clocks]] > 0 && [llength $undelayed] == 0}] \
    "clocks [join [lsort [lmap clock [all_clocks] {get_name $clock}]] {, }] from port [join $clock_ports {, }], other ports delayed or held[listed {without delay} $undelayed]"

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# Inputs that no logic reads and outputs tied to a constant, as the interface
# gives them (protection ignored, every response OKAY), carry no arc
set pathless {s_axi_awprot* s_axi_arprot* s_axi_bresp* s_axi_rresp*}

proc pathless_port {name} {
    if {[dict exists $::delayed $name] && [dict get $::delayed $name] eq "set_case_analysis"} {
        return 1
    }
    foreach pattern $::pathless {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set reference_arcs {}
dict for {corner code} $corner_codes {
    set library ${design_name}_$corner
    set cell [get_lib_cells $library/$design_name]

    # Each file's operating point is its corner's, as the cells give it
    set cell_lib [string map [list _SS_ _${code}_] [lindex [lsearch -all -inline $lib_files *SEQ_LVT*] 0]]
    set view_text [read_text [file join $views_dir $library.lib]]
    set point_ok 1
    set point {}
    foreach key {nom_voltage nom_temperature} {
        regexp "$key\\s*:\\s*(\[-0-9.\]+)" $view_text -> view_value
        regexp "$key\\s*:\\s*(\[-0-9.\]+)" [read_text $cell_lib] -> cell_value
        set point_ok [expr {$point_ok && $view_value == $cell_value}]
        lappend point $view_value
    }
    verdict "$corner corner" [expr {$point_ok && [llength $cell] == 1}] \
        "library $library, [lindex $point 0] V, [lindex $point 1] C"

    set lib_ports [dict create]
    foreach pin [get_lib_pins -of_objects $cell] {
        dict set lib_ports [get_name $pin] [string map {input in output out} [get_property $pin direction]]
    }
    compare_ports "$corner Liberty" $lib_ports

    # Arcs by port: checks on inputs, clock-to-output arcs on outputs and the
    # tree's delays on clocks
    set arcs {}
    set roles [dict create]
    foreach edge [get_timing_edges -of_objects $cell] {
        regexp {^\S+ (\S+) -> (\S+)$} [get_full_name $edge] -> from to
        set role [$edge role]
        lappend arcs "$from -> $to $role"
        dict lappend roles $to $role
    }
    set arcs [lsort -unique $arcs]
    set unarced {}
    dict for {name direction} $rtl_ports {
        set have [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
        if {$name in $clock_ports} {
            set ok [expr {"max clock tree path" in $have && "min clock tree path" in $have}]
        } elseif {[pathless_port $name]} {
            set ok 1
        } elseif {$direction eq "in"} {
            set ok [expr {"setup" in $have}]
        } else {
            set ok [expr {"Reg Clk to Q" in $have}]
        }
        if {!$ok} {
            lappend unarced $name
        }
    }
    if {$reference_arcs eq {}} {
        set reference_arcs $arcs
    }
    set differ 0
    foreach arc $arcs {
        incr differ [expr {$arc ni $reference_arcs}]
    }
    foreach arc $reference_arcs {
        incr differ [expr {$arc ni $arcs}]
    }
    verdict "$corner arcs" [expr {[llength $unarced] == 0 && $differ == 0}] \
        "[llength $arcs] arcs, $differ unlike the slow corner's[listed {ports without their arc} $unarced]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$fails > 0} {
    puts "VIEWS FAIL: $fails of $checks checks failed on $views_dir"
    exit 1
}
puts "VIEWS PASS: $checks checks, [dict size $rtl_ports] ports at [dict size $corner_codes] corners"
