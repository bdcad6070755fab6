# ----------------------------------------------------------------------------
# power_by_unit.tcl
# Per-instance power of a routed database from simulated activity
# ----------------------------------------------------------------------------

proc power_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        puts "FAIL power_by_unit: $name is not set"
        exit 1
    }
    return $default
}

set database     [power_env POWER_DB]
set spef         [power_env POWER_SPEF]
set activity     [power_env POWER_SAIF]
set scope        [power_env POWER_SCOPE yushan_est_tb/dut]
set out_dir      [power_env POWER_OUT]
set platform_dir [power_env PLATFORM_DIR]
set sdc_files    [power_env POWER_SDC]

foreach input [list $database $spef $activity {*}$sdc_files] {
    if {![file exists $input] || [file size $input] == 0} {
        puts "FAIL power_by_unit: missing or empty input $input"
        exit 1
    }
}
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Typical corner
# ----------------------------------------------------------------------------

# Power is judged at TT. Every flavour is read, RVT for the clock-gate
# wrapper's cell.
set lib_dir [file join $platform_dir lib NLDM]
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set files [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]]
        if {[llength $files] != 1} {
            puts "FAIL power_by_unit: no single TT view of $group $vt: $files"
            exit 1
        }
        read_liberty [lindex $files 0]
    }
}
set macro_lib [file join $lib_dir fakeram7_256x256.lib]
read_liberty $macro_lib

read_db $database
foreach sdc $sdc_files {
    read_sdc $sdc
}

read_spef $spef

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

read_saif -scope $scope $activity

# The simulator's file holds the DUT's nets, not the cells' pins, so only
# the ports match above. In a zero-delay run every pin on a net carries the
# net's waveform, so each net's counts go to all of its pins, as read_vcd
# -nets does for a dump. Toggles count over the whole run, and the duty over
# the time the net is known. A net that is unknown for a long time (an SRAM's
# read data between reads) toggles only between known values.
set_cmd_units -time ns
set block     [ord::get_db_block]
set handle    [open $activity]
set path      {}
set in_net    0
set duration  ""
set scale     ""
set nets_read 0
set nets_missed {}
set nets_unknown 0
set net_counts  [dict create]
set check_pin ""
while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(DURATION\s+(\d+)\)} $line -> duration]} continue
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)} $line -> number unit]} {
        set scale [expr {$number * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
        continue
    }
    if {[regexp {^\(INSTANCE\s+(\S+)} $line -> instance]} {
        lappend path [string map {\\ {}} $instance]
        continue
    }
    if {$line in {"(NET" "(PORT"}} {
        set in_net 1
        continue
    }
    if {$line eq ")"} {
        if {$in_net} {
            set in_net 0
        } else {
            set path [lrange $path 0 end-1]
        }
        continue
    }
    if {!$in_net || [join $path /] ne $scope} continue

    if {![regexp {^\((\S+)\s+(\(.*\))\)$} $line -> name durations]} {
        puts "FAIL power_by_unit: line of $activity cannot be parsed: $line"
        exit 1
    }
    set counts [dict create]
    foreach {-> key value} [regexp -all -inline {\((T0|T1|TX|TZ|TB|TC|IG)\s+(\d+)\)} $durations] {
        dict set counts $key $value
    }
    if {![dict exists $counts T0] || ![dict exists $counts T1] || ![dict exists $counts TC]} {
        puts "FAIL power_by_unit: line of $activity has no T0, T1 or TC: $line"
        exit 1
    }
    if {$duration eq "" || $scale eq ""} {
        puts "FAIL power_by_unit: no DURATION or TIMESCALE ahead of the nets in $activity"
        exit 1
    }

    set name [string map {\\ {}} $name]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        lappend nets_missed $name
        continue
    }
    incr nets_read
    dict set net_counts [$net getName] $counts
    set known [expr {[dict get $counts T0] + [dict get $counts T1]}]
    if {$known < 0.9 * $duration} {
        incr nets_unknown
    }
    if {$known == 0} continue
    set density [expr {double([dict get $counts TC]) / ($duration * $scale)}]
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    if {$pins eq {}} continue
    set_power_activity -pins $pins -density $density -duty [expr {double([dict get $counts T1]) / $known}]
    if {$check_pin eq "" && $density > 0 && [lindex [get_property [lindex $pins 0] activity] 2] eq "user"} {
        set check_pin [list [lindex $pins 0] [expr {$density * 1e9}]]
    }
}
close $handle
puts "Nets from $activity: $nets_read, [llength $nets_missed] not in the database,\
      $nets_unknown unknown for over a tenth of the run"
if {$nets_read == 0 || $check_pin eq ""} {
    puts "FAIL power_by_unit: no net of $scope in $activity"
    exit 1
}

# The timer reports transitions per second, so a pin set above reads back
# its net's rate per second
lassign $check_pin pin expected
set reported [lindex [get_property $pin activity] 0]
if {abs($reported - $expected) > 1e-3 * $expected} {
    puts "FAIL power_by_unit: [get_full_name $pin] reads $reported per second against $expected"
    exit 1
}

report_power -digits 6 > [file join $out_dir report_power.txt]

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

# One row an instance: power, whether an output drives a clock net, and its
# signal pins as pin=net for the summariser's connectivity. Fillers have no
# logic view and no power, so they are only counted.
set scene  [sta::cmd_scene]
set table  [open [file join $out_dir instances.tsv] w]
set missed [open [file join $out_dir unannotated.txt] w]
puts $table "instance\tmaster\ttype\tsequential\tclock_out\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tinputs\toutputs"

set pins      0
set annotated 0
set skipped   [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {$type eq "CORE_SPACER"} {
        dict incr skipped [$master getName]
        continue
    }

    set name [$inst getName]
    set cell [sta::find_instance $name]
    if {$cell eq "NULL" || $cell eq ""} {
        puts "FAIL power_by_unit: instance $name not found by the timer"
        exit 1
    }
    set inputs    {}
    set outputs   {}
    set clock_out 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin_name [[$iterm getMTerm] getName]
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend outputs "$pin_name=[$net getName]"
            if {[$net getSigType] eq "CLOCK"} {
                set clock_out 1
            }
        } else {
            lappend inputs "$pin_name=[$net getName]"
        }
        incr pins
        set pin [sta::find_pin "$name/$pin_name"]
        if {[lindex [get_property $pin activity] 2] in {saif user}} {
            incr annotated
        } else {
            puts $missed "$name/$pin_name [get_property $pin activity]"
        }
    }
    set power [sta::instance_power $cell $scene]
    puts $table [join [list $name [$master getName] $type [$master isSequential] $clock_out {*}$power \
                      [join $inputs " "] [join $outputs " "]] \t]
}
close $table
close $missed

# Fillers must carry no power, or leaving them out would lose it
set fillers [open [file join $out_dir fillers.tsv] w]
puts $fillers "master\tcount\ttotal_w_each"
dict for {master count} $skipped {
    set each  0.0
    foreach candidate [$block getInsts] {
        if {[[$candidate getMaster] getName] eq $master} {
            set each [lindex [sta::instance_power [sta::find_instance [$candidate getName]] $scene] 3]
            break
        }
    }
    puts $fillers "$master\t$count\t$each"
}
close $fillers

# ----------------------------------------------------------------------------
# SRAM pins
# ----------------------------------------------------------------------------

# Activity of each macro's clock as the timer takes it, in transitions per
# second, and its enable's share of the known time high, straight from the
# file's counts
set macros [open [file join $out_dir macros.tsv] w]
puts $macros "instance\tclk_density\tclk_origin\tce_net\tce_high_ns\tce_known_ns\tce_toggles"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set clock  [get_property [sta::find_pin "[$inst getName]/clk"] activity]
    set enable [[$inst findITerm ce_in] getNet]
    if {$enable eq "NULL" || ![dict exists $net_counts [$enable getName]]} {
        puts "FAIL power_by_unit: enable of [$inst getName] has no activity"
        exit 1
    }
    set counts [dict get $net_counts [$enable getName]]
    puts $macros [join [list [$inst getName] [lindex $clock 0] [lindex $clock 2] [$enable getName] \
                        [expr {[dict get $counts T1] * $scale}] \
                        [expr {([dict get $counts T0] + [dict get $counts T1]) * $scale}] \
                        [dict get $counts TC]] \t]
}
close $macros

set summary [open [file join $out_dir annotation.txt] w]
puts $summary "pins $pins"
puts $summary "annotated $annotated"
puts $summary "nets_read $nets_read"
puts $summary "nets_missed [llength $nets_missed]"
puts $summary "nets_unknown $nets_unknown"
puts $summary "macro_lib $macro_lib"
puts $summary "activity [file normalize $activity]"
puts $summary "database [file normalize $database]"
puts $summary "duration_ns [expr {$duration * $scale}]"
close $summary
puts "PINS $pins ANNOTATED $annotated"
puts "POWER TABLES WRITTEN"
