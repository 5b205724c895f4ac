# -----------------------------------------------------------------------------
# estimate_correlation.tcl: clk_core timing on one parasitic source at SS
# -----------------------------------------------------------------------------

# CORRELATION_ODB names a global-routed database with its guides,
# CORRELATION_SOURCE the parasitics (placement, groute or extracted),
# CORRELATION_SPEF the extracted SPEF of the same wires and CORRELATION_OUT
# the folder. The estimates use the flow's own set_backend_rc. The func SDC
# is read as sign-off reads it, with scan_en held at 0.

source flow/backend_common.tcl

set odb    $::env(CORRELATION_ODB)
set source $::env(CORRELATION_SOURCE)
set out    $::env(CORRELATION_OUT)/$source

proc fail_session {message} {
    puts "estimate_correlation: FAIL: $message"
    exit 1
}

if {$source ni {placement groute extracted}} {
    fail_session "CORRELATION_SOURCE must be placement, groute or extracted, not $source"
}
foreach input [list $odb $::env(CORRELATION_SPEF)] {
    if {![file exists $input]} {
        fail_session "missing input $input"
    }
}
file mkdir $out
file delete -force {*}[glob -nocomplain $out/*.txt $out/*.json $out/*.spef]

read_corner_views SS
read_db $odb
set ::clock_tree_built 1
read_checked_sdc constraints/$design(top)_func.sdc
set_backend_rc

# =============================================================================
# Parasitics
# =============================================================================

switch $source {
    placement {
        estimate_parasitics -placement -spef_file $out/nets.spef
    }
    groute {
        estimate_parasitics -global_routing -spef_file $out/nets.spef
    }
    extracted {
        read_spef $::env(CORRELATION_SPEF)
    }
}

# =============================================================================
# Setup endpoints
# =============================================================================

# Every clk_core endpoint with its slack, data arrival and required time, in
# ps, worst first.
set handle [open $out/endpoints.txt w]
puts $handle "# source $source, corner SS, func: endpoint slack_ps arrival_ps required_ps"
set count 0
foreach end [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
        -sort_by_slack] {
    if {[get_name [$end target_clk]] ne "clk_core"} continue
    puts $handle [format "%s %.2f %.2f %.2f" [get_full_name [$end pin]] \
        [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end data_arrival_time]] \
        [sta::time_sta_ui [$end data_required_time]]]
    incr count
}
close $handle
if {!$count} {
    fail_session "no clk_core endpoint"
}

report_checks -path_delay max -path_group clk_core -group_path_count 1000 -endpoint_path_count 1 \
    -format json > $out/paths.json

# =============================================================================
# Clock insertion
# =============================================================================

# The clk_core tree is walked from its mux output through buffers, inverters
# and gates to the register and SRAM clock pins, as in check_clocks.tcl. The
# divider registers on the root are left out.
proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set mux [[block] findInst u_clock_reset.u_mux_core.u_mux]
if {$mux eq "NULL"} {
    fail_session "no clk_core mux"
}
set handle [open $out/sinks.txt w]
puts $handle "# source $source, corner SS, func: sink late_rise_arrival_ps"
set waiting [list [[$mux findITerm Y] getNet]]
set count 0
while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[matches_any $master $scan(tree_cells)]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend waiting [$output getNet]
                }
            }
            continue
        }
        set pin [get_pins [string map {\\[ [ \\] ]} [$inst getName]]/[[$iterm getMTerm] getName]]
        if {![get_property $pin is_register_clock]} continue
        if {[matches_any [$inst getName] $cts(dividers)]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {abs($arrival) > 1e6} {
            fail_session "no clock arrives at [get_full_name $pin]"
        }
        puts $handle [format "%s %.2f" [get_full_name $pin] $arrival]
        incr count
    }
}
close $handle
if {!$count} {
    fail_session "the clk_core tree has no sinks"
}

report_wns -digits 2 > $out/summary.txt
report_tns -digits 2 >> $out/summary.txt
puts "estimate_correlation: $source written to $out"
