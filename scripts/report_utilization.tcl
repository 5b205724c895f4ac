# -----------------------------------------------------------------------------
# report_utilization.tcl: core utilization of the final layout
# -----------------------------------------------------------------------------

# UTILIZATION_ODB names the layout. The figure counts standard cells, taps
# and SRAMs over the core, without fill. The 53% of the specification is a
# starting figure for the synthesized netlist, so the final figure is only
# reported. A layout that is not wholly placed gives no figure and fails.
set starting_target_pct 53.0

proc fail_check {message} {
    puts "report_utilization: FAIL: $message"
    exit 1
}

if {![info exists ::env(UTILIZATION_ODB)] || ![file exists $::env(UTILIZATION_ODB)]} {
    fail_check "missing input [expr {[info exists ::env(UTILIZATION_ODB)] ? $::env(UTILIZATION_ODB) : {(UTILIZATION_ODB unset)}}]"
}
if {[catch {read_db $::env(UTILIZATION_ODB)} message]} {
    fail_check "cannot read $::env(UTILIZATION_ODB): $message"
}

set block [ord::get_db_block]
set per_micron [$block getDbUnitsPerMicron]
proc area_of {box} {
    return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::per_micron / $::per_micron}]
}

set core_area [area_of [$block getCoreArea]]
if {$core_area <= 0.0} {
    fail_check "the layout has no core area"
}

# =============================================================================
# Areas by kind
# =============================================================================

set areas  {logic 0.0 tap 0.0 sram 0.0 fill 0.0}
set counts {logic 0 tap 0 sram 0 fill 0}
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
    if {[$master isBlock]} {
        set kind sram
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set kind fill
    } else {
        set kind logic
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [area_of [$inst getBBox]]}]
}
if {[llength $unplaced]} {
    fail_check "[llength $unplaced] instances are not placed, first [lindex $unplaced 0]"
}
if {![dict get $counts logic]} {
    fail_check "no standard cells in $::env(UTILIZATION_ODB)"
}

# =============================================================================
# Report
# =============================================================================

puts [format "%-8s %8s %10s %8s" kind cells area_um2 core_pct]
foreach kind {logic tap sram fill} {
    puts [format "%-8s %8d %10.1f %8.1f" $kind [dict get $counts $kind] [dict get $areas $kind] \
        [expr {100.0 * [dict get $areas $kind] / $core_area}]]
}
set used [expr {[dict get $areas logic] + [dict get $areas tap] + [dict get $areas sram]}]
set utilization [expr {100.0 * $used / $core_area}]
if {$utilization > 100.0} {
    fail_check [format "utilization %.1f%% is over 100%%, the layout overlaps" $utilization]
}
puts [format "core_area_um2 %.1f final_utilization_pct %.1f starting_target_pct %.1f" \
    $core_area $utilization $starting_target_pct]
puts "report_utilization: PASS"
