# -----------------------------------------------------------------------------
# check_sdc_views.tcl: stand-alone SDC read against the final netlist
# -----------------------------------------------------------------------------

# Runs in OpenSTA. SDC_VIEW names the SDC, SDC_NETLIST the netlist, and
# FLOW_LIB_DIR the Liberty copies. With SDC_SPEF set, the worst slacks at SS
# are printed too, so that two SDCs of one mode can be compared.

source flow/settings.tcl
source flow/libs.tcl

set sdc      $::env(SDC_VIEW)
set netlist  $::env(SDC_NETLIST)
set platform $::env(FLOW_HOME)/platforms/asap7

proc fail_check {message} {
    puts "check_sdc_views: FAIL: $message"
    exit 1
}

foreach input [list $sdc $netlist] {
    if {![file exists $input]} {
        fail_check "missing input $input"
    }
}

# =============================================================================
# Netlist at SS
# =============================================================================

foreach lib [cell_libraries $::env(FLOW_LIB_DIR) $libs(vt) SS] {
    read_liberty $lib
}
foreach macro $libs(macros) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $netlist
link_design $design(top)
if {[info exists ::env(SDC_SPEF)]} {
    read_spef $::env(SDC_SPEF)
}

# =============================================================================
# SDC
# =============================================================================

# OpenSTA only warns about a query that matches nothing, so every warning
# while the SDC is read fails the check.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
    fail_check "$sdc does not read: $message"
}
set warnings [lsearch -all -inline -regexp [split $text \n] {WARNING|Warning|ERROR|Error}]
if {[llength $warnings]} {
    fail_check "$sdc gives [llength $warnings] warnings: [lindex $warnings 0]"
}
puts "check_sdc_views: PASS: [file tail $sdc] reads against [file tail $netlist] without a warning"

if {[info exists ::env(SDC_SPEF)]} {
    foreach side {max min} {
        set end [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
        puts [format "check_sdc_views: %s worst slack %.1f ps at %s" $side \
            [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
    }
}
