# -----------------------------------------------------------------------------
# route.tcl: global route with repair, or detailed route
# -----------------------------------------------------------------------------

source flow/backend_common.tcl

set step $::env(FLOW_ROUTE_STEP)

# =============================================================================
# Global route
# =============================================================================

# Congested global-route cells listed in a congestion report. The router
# writes the report only when congestion is left, so any old report is
# deleted before each route and a missing one counts as none.
proc congested_cells {report} {
    if {![file exists $report]} {
        puts "route: no congestion report, so no congested cell"
        return 0
    }
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

if {$step eq "global"} {
    read_corner_stage 4_2_cts $backend(repair_corners)
    set ::clock_tree_built 1
    read_flow_constraints
    set_backend_rc
    set_repair_cells

    set_global_route_adjustments

    # The tracker's line buffers south of the tag macros keep fewer M2 to M4
    # tracks for the router's guides. With the resistance-aware layer
    # assignment below, run 20 left 1,123 of the 1,186 violations of its
    # tenth detailed-routing pass in x = 155 to 180 um, y = 30 to 60 um,
    # mostly end-of-line keep-outs and shorts on M2 to M4. A trial with 0.5
    # on those layers over x = 150 to 180 um, y = 35 to 57 um left 226, 203
    # of them just south of that box, so the box reaches y = 15 um.
    foreach {layer adjustment} {M2 0.4 M3 0.4 M4 0.3} {
        set_global_routing_region_adjustment {150 15 185 60} \
            -layer $layer -adjustment $adjustment
    }

    # Layer assignment weighs each layer's resistance for the worst tenth of
    # the nets, and every route of the stage asks for it. M2 and M3 carry
    # three to five times the resistance of M4 to M7 (flow/parasitics.tcl),
    # and without it the router put long nets of the worst paths on them: on
    # run 19's tree-stage database one 180 um net into the line buffer's row
    # logic took 194 ps, the built route read -115.9 ps, and the electrical
    # repair's buffers on such nets took it to -222.8 ps before the setup
    # repair. With it the same database read -10.8 ps built and +30.0 ps after
    # the setup repair.
    set global_args {-resistance_aware -critical_nets_percentage 10}

    # Overflow that the extra iterations leave is passed on to the detailed
    # router, and the stage reports the congested cells that it counted: run 7
    # kept 2 overflows on M6 after 20 iterations.
    file delete -force $reports/5_1_congestion.rpt $reports/5_1_congestion_repair.rpt
    global_route \
        -congestion_iterations $route(congestion_iterations) \
        -congestion_report_file $reports/5_1_congestion.rpt \
        -allow_congestion \
        -verbose {*}$global_args
    set congested [congested_cells $reports/5_1_congestion.rpt]
    estimate_parasitics -global_routing
    stage_status groute_built

    # Electrical, setup and hold repair on global-route parasitics.
    global_route -start_incremental -allow_congestion
    repair_design -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin)
    repair_timing -setup \
        -setup_margin $repair(setup_margin) \
        -repair_tns $repair(tns_end_pct) \
        -max_iterations $repair(setup_iterations) \
        -skip_last_gasp \
        -max_utilization $repair(max_utilization) \
        -verbose

    # Hold is repaired again on global-route parasitics, where the clock
    # nets' real detours show: run 6 met hold after the tree (-11.4 ps) and
    # missed it here by 101.5 ps on scan shift paths into the gated D2H data
    # subtree. The buffer share is bounded, so the stage keeps its time.
    repair_timing -hold \
        -setup_margin $repair(setup_margin) \
        -hold_margin $repair(hold_margin) \
        -max_buffer_percent $repair(groute_hold_buffer_pct) \
        -max_utilization $repair(max_utilization) \
        -verbose
    detailed_placement
    global_route -end_incremental -allow_congestion {*}$global_args \
        -congestion_report_file $reports/5_1_congestion_repair.rpt

    # Electrical repair on the final global route
    # The incremental route after legalization takes some nets again, and
    # the first repair never sees those routes. In run 10 four nets of 2 to
    # 5 loads over 97 to 133 um read 118 to 187 ps before the first repair
    # and 303 to 326 ps on the final route, and three of them missed the
    # slew limit at sign-off. Only the nets that this repair changes are
    # routed again.
    estimate_parasitics -global_routing
    global_route -start_incremental -allow_congestion
    repair_design -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin)
    detailed_placement
    file delete -force $reports/5_1_congestion_repair.rpt
    global_route -end_incremental -allow_congestion {*}$global_args \
        -congestion_report_file $reports/5_1_congestion_repair.rpt
    set congested [congested_cells $reports/5_1_congestion_repair.rpt]

    check_placement -verbose
    global_connect
    check_supplies

    estimate_parasitics -global_routing
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 \
        > $reports/5_1_groute_setup.rpt
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 \
        > $reports/5_1_groute_hold.rpt
    stage_status groute "congested_cells $congested"
    write_stage 5_1_groute
    exit
}

# =============================================================================
# Detailed route
# =============================================================================

if {$step ne "detailed"} {
    error "FLOW_ROUTE_STEP must be global or detailed, not $step"
}

read_stage 5_1_groute
set ::clock_tree_built 1
read_flow_constraints
set_backend_rc
set_thread_count $route(threads)

detailed_route \
    -output_drc $reports/5_2_route_drc.rpt \
    -output_maze $build/5_2_route_maze.log \
    -droute_end_iter $route(end_iteration) \
    -drc_report_iter_step 10 \
    -verbose 1

# The kit's technology LEF has no antenna rules, so check_antennas finds
# nothing by construction and no diode is inserted.
check_antennas -report_file $reports/5_2_antennas.rpt

set violations 0
if {[file exists $reports/5_2_route_drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type:} [read [open $reports/5_2_route_drc.rpt]]]
}
if {![design_is_routed]} {
    error "nets remain unrouted after detailed routing"
}

estimate_parasitics -global_routing
stage_status route "drc $violations"
write_stage 5_2_route
