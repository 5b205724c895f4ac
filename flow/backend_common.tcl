# -----------------------------------------------------------------------------
# backend_common.tcl: session setup shared by the backend stages
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/backend_settings.tcl

set session_start [clock seconds]

# =============================================================================
# Corners and stage databases
# =============================================================================

# Every corner gets the standard cells of each flavour and the SRAMs' single
# typical view. The SRAMs come after the cells, as in read_liberty_views.
proc read_corner_views {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [cell_libraries $::lib_dir $::libs(vt) $corner] {
            read_liberty -corner $corner $lib
        }
        foreach macro $::libs(macros) {
            read_liberty -corner $corner $::platform/lib/NLDM/$macro.lib
        }
    }
}

proc read_corner_stage {name corners} {
    read_corner_views $corners
    read_db $::build/$name.odb
}

# =============================================================================
# Constraints
# =============================================================================

# The functional SDC holds scan_en at 0. The flow frees it again, so that the
# shift paths between scan flops get hold repair in the same pass.
proc read_flow_constraints {} {
    read_checked_sdc constraints/$::design(top)_func.sdc
    unset_case_analysis [get_ports $::scan(enable_port)]
}

# The project's own wire and via values replace the kit's.
proc set_backend_rc {} {
    set_cell_padding
    source $::platform/setRC.tcl
    source flow/parasitics.tcl
    set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)
}

# M2 to M5 keep a quarter of their tracks back for the detailed router. M4
# keeps 15% only, because the pin edges of the data banks crowd it: a
# quarter left 10 overflows there after 20 extra iterations. M6 and M7 keep
# none, because their straps already take a tenth of each and M6 is the only
# layer that crosses the data banks east and west.
proc set_global_route_adjustments {} {
    foreach {layer adjustment} $::route(adjustment) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_global_routing_layer_adjustment M4 0.15
}

proc set_repair_cells {} {
    set_dont_use $::synth(dont_use)
    foreach pattern $::repair(hold_cells) {
        unset_dont_use [get_lib_cells */$pattern]
    }
}

# =============================================================================
# Stage figures
# =============================================================================

# Appends one line of figures for the stage to the status file, in ps, with
# the minutes since the session started.
proc stage_status {stage {extra {}}} {
    set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    set cells 0
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set minutes [expr {([clock seconds] - $::session_start) / 60.0}]
    set line [format "%s %-12s %-12s setup_wns_ps %8.1f setup_tns_ps %10.1f hold_wns_ps %7.1f hold_tns_ps %9.1f cells %d area_um2 %.1f minutes %.1f %s" \
        [clock format [clock seconds] -format {%Y-%m-%d %H:%M:%S}] [file tail $::build] $stage \
        $setup_wns $setup_tns $hold_wns $hold_tns $cells $area $minutes $extra]
    set file [expr {[info exists ::env(FLOW_STATUS)] ? $::env(FLOW_STATUS) : "$::reports/backend_status.txt"}]
    set handle [open $file a]
    puts $handle $line
    close $handle
    puts "status: $line"
}
