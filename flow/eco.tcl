# -----------------------------------------------------------------------------
# eco.tcl: hold repair on the routed database
# -----------------------------------------------------------------------------

# The routed database is extracted, the hold misses that its parasitics show
# at SS and FF are repaired, and only the nets whose pins changed or moved
# are routed again. The routed stage itself stays as it is, so make rebuilds
# it unchanged and this stage alone follows a change here.

source flow/backend_common.tcl

# Bounds of this stage: the share of new buffers and the detailed router's
# passes over the touched nets.
set eco(hold_buffer_pct)  3
set eco(end_iteration)    4

read_corner_stage 5_2_route $backend(repair_corners)
set ::clock_tree_built 1
read_flow_constraints
set_backend_rc
set_repair_cells

# =============================================================================
# Parasitics of the routed wires
# =============================================================================

# The kit has one extraction model, so one SPEF serves both corners, as it
# does in the final stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/$finish(rcx_rules)
write_spef $build/5_3_eco_in.spef
foreach corner $backend(repair_corners) {
    read_spef -corner $corner $build/5_3_eco_in.spef
}
stage_status eco_in

# =============================================================================
# Repair
# =============================================================================

# Every instance that exists now is remembered with its place, so that the
# nets of new, resized or moved cells can be found after legalization.
set before [dict create]
foreach inst [[block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Hold alone is repaired here, with delay buffers within a bounded share.
# Setup repair on the routed database stopped in trials with RSZ-0074 (no
# route tree from the global route for a net whose driver it had changed),
# with buffering and with sizing alone, so setup is left to the global-route
# stage.
# The layer adjustments of the global-route stage hold here too. Congestion
# left by the incremental route is passed on to the detailed router, whose
# violations the stage reports.
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment M4 0.15
global_route -start_incremental
repair_timing -hold \
    -setup_margin $repair(setup_margin) \
    -hold_margin $repair(hold_margin) \
    -max_buffer_percent $eco(hold_buffer_pct) \
    -max_utilization $repair(max_utilization) \
    -verbose
detailed_placement
check_placement -verbose

# The wires of every net on a new, resized or moved cell are taken up, so
# that the incremental global route and the detailed router lay them again.
set touched [dict create]
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"

global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/5_3_eco_congestion.rpt

global_connect
check_supplies

set_thread_count $route(threads)
detailed_route \
    -output_drc $reports/5_3_eco_drc.rpt \
    -droute_end_iter $eco(end_iteration) \
    -verbose 1

set violations 0
if {[file exists $reports/5_3_eco_drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type:} [read [open $reports/5_3_eco_drc.rpt]]]
}
if {![design_is_routed]} {
    error "nets remain unrouted after the ECO's detailed routing"
}

estimate_parasitics -global_routing
stage_status eco "drc $violations nets [dict size $touched]"
write_stage 5_3_eco
