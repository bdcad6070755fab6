# ----------------------------------------------------------------------------
# slvt_share.tcl
# Share of SLVT cells in the final database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# Database, the final stage's unless named
set database [flow_env SLVT_DB [stage_file 9_final odb]]
set limit_pct 28.0

if {![file exists $database]} {
    puts "FAIL slvt_share: no database $database"
    exit 1
}
read_db $database

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# Fill, taps, decap and macros are no cells here. The flavour is the suffix
# of the master's name.
set flavours {L LVT SL SLVT R RVT}
set counts   [dict create L 0 SL 0 R 0]
set skipped  [dict create fill 0 tap 0 decap 0 macro 0]
set unknown  {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set type   [$master getType]
    if {[$master isBlock]} {
        dict incr skipped macro
    } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        dict incr skipped tap
    } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
        dict incr skipped fill
    } elseif {[string match DECAP* $name]} {
        dict incr skipped decap
    } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> suffix]} {
        dict incr counts $suffix
    } else {
        lappend unknown $name
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set total [tcl::mathop::+ {*}[dict values $counts]]
puts "Cells by flavour in $database"
foreach {suffix flavour} $flavours {
    set count [dict get $counts $suffix]
    puts [format "  %-6s %7d  %5.1f%%" $flavour $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts [format "  %-6s %7d" total $total]
puts [format "Not counted: %d fill, %d tap, %d decap, %d macro" \
    [dict get $skipped fill] [dict get $skipped tap] [dict get $skipped decap] [dict get $skipped macro]]

if {[llength $unknown]} {
    puts "FAIL slvt_share: [llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
    exit 1
}
if {$total == 0} {
    puts "FAIL slvt_share: no cells in $database"
    exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit_pct} {
    puts [format "FAIL slvt_share: %.1f%% of cells are SLVT, over the limit of %.0f%%" $share $limit_pct]
    exit 1
}
puts [format "pass slvt_share: %.1f%% of cells are SLVT, limit %.0f%%" $share $limit_pct]
