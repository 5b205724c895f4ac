# -----------------------------------------------------------------------------
# check_slvt_share.tcl: SLVT share of the final layout's cells
# -----------------------------------------------------------------------------

# SLVT_ODB names the layout. Fill and tap cells are no logic, so they are
# left out of the count.
set limit_pct 28.0

proc fail_check {message} {
    puts "check_slvt_share: FAIL: $message"
    exit 1
}

if {![info exists ::env(SLVT_ODB)] || ![file exists $::env(SLVT_ODB)]} {
    fail_check "missing input [expr {[info exists ::env(SLVT_ODB)] ? $::env(SLVT_ODB) : {(SLVT_ODB unset)}}]"
}
if {[catch {read_db $::env(SLVT_ODB)} message]} {
    fail_check "cannot read $::env(SLVT_ODB): $message"
}

# =============================================================================
# Cells by threshold flavour
# =============================================================================

set counts {R 0 L 0 SL 0}
set areas  {R 0.0 L 0.0 SL 0.0}
set block [ord::get_db_block]
set per_micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        fail_check "cell [$inst getName] is a [$master getName], of no known flavour"
    }
    dict incr counts $flavour
    set area [expr {double([$master getWidth]) * [$master getHeight] / $per_micron / $per_micron}]
    dict set areas $flavour [expr {[dict get $areas $flavour] + $area}]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
    fail_check "no standard cells in $::env(SLVT_ODB)"
}
set total_area [tcl::mathop::+ {*}[dict values $areas]]

# =============================================================================
# Report
# =============================================================================

puts [format "%-8s %8s %8s %10s %8s" flavour cells share_pct area_um2 area_pct]
foreach flavour {R L SL} {
    puts [format "%-8s %8d %8.1f %10.1f %8.1f" $flavour [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / $total}] [dict get $areas $flavour] \
        [expr {100.0 * [dict get $areas $flavour] / $total_area}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set result [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "slvt_share_pct %.1f limit_pct %.1f cells %d %s" $share $limit_pct $total $result]
if {$result ne "PASS"} {
    fail_check [format "SLVT share %.1f%% is over the limit of %.1f%%" $share $limit_pct]
}
puts "check_slvt_share: PASS"
