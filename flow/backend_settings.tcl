# -----------------------------------------------------------------------------
# backend_settings.tcl: scan, clock tree, routing and finishing settings
# -----------------------------------------------------------------------------

# Plain Tcl only, read after flow/settings.tcl.

# =============================================================================
# Corners
# =============================================================================

# Repair sees both corners in one session, the clock check one at a time.
set backend(repair_corners)  {SS FF}
set backend(check_corners)   {SS FF TT}
set backend(modes)           {func shift}

# =============================================================================
# Scan
# =============================================================================

set scan(flop_map)           {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan(lockup_cell)        DLLx1
set scan(port_buffer)        BUFx2
set scan(trees)              {clk_core u_clock_reset.u_mux_core clk_half u_clock_reset.u_mux_half clk_fab u_clock_reset.u_mux_fab}
set scan(tree_cells)         {BUF* INV* HB* ICG*}
set scan(non_scan)           {u_clock_reset.half_divider* u_clock_reset.fab_divider*}
set scan(first_stages)       {u_clock_reset.*reset*.stage1*}

# =============================================================================
# Clock tree
# =============================================================================

# Clock buffers, gates and muxes are SLVT: at SS an LVT tree of 14,000
# sinks reached 570 ps of insertion against the specification's 350 (run 8).
set cts(root_buffer)         BUFx16f_ASAP7_75t_SL
set cts(entry_buffer)        BUFx24_ASAP7_75t_SL
set cts(buffers)             {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts(entry_vt)            SL
set cts(dividers)            {u_clock_reset.half_divider* u_clock_reset.fab_divider*}
set cts(cluster_offset)      3.0
set cts(gate_cell)           ICGx4_ASAP7_75t_SL
# An SRAM clock pin takes 25 fF, and an ICGx4 took 47 ps to drive it at SS.
set cts(macro_gate_cell)     ICGx8DC_ASAP7_75t_SL
# A gate's share of a zone under this many registers joins a neighbour.
set cts(gate_min_loads)      12
set cts(gate_buffers)        2
# The trunk runs at mid-height from the clock entry. Each tap feeds
# tap_zones zones, and every branch over trunk_spacing um gets a repeater.
# The spacing is set so that the 150 um from the entry to the top node, and
# the 75 um from there to each tap, go without one (run 14).
set cts(trunk_zones)         8
set cts(tap_zones)           4
set cts(trunk_spacing)       160
# M6 and M7 take no double width: their width table steps from 0.032 to
# 0.16 um, and a wire wider than 0.033 um needs 0.072 um of spacing. The
# extraction rules hold one width a layer, so the wide wire reads as a
# narrow one in the SPEF.
set cts(trunk_width)         {M6:M7 0.16}
set cts(trunk_spacing_rule)  {M6:M7 0.072}
set cts(trunk_buffer)        BUFx24_ASAP7_75t_SL
set cts(zone_buffer)         BUFx16f_ASAP7_75t_SL
set cts(delay_cell)          BUFx4f_ASAP7_75t_R
# The gate balance steps by about 19 ps at SS, against 28 for the delay cell,
# so that the tolerance below is half a step.
set cts(balance_cell)        BUFx2_ASAP7_75t_SL
set cts(delay_limit)         16
set cts(balance_tolerance)   10
set cts(balance_passes)      10
# Run 16's bank read setup was +34.9 ps with a lead of 30 ps and about +4.9
# ps without one, so 15 ps leaves some 20 ps and takes half the lead out of
# the skew.
set cts(sram_lead)           15
# Leaf clusters of 50 sinks within 60 um left the 524 flops behind the D2H
# data gate on 12 leaf buffers, with 230 um of wire a sink on average and a
# clock slew of 253 ps at TT against 60 (a whole signoff run on a trial-routed
# database of run 6).
set cts(cluster_size)        20
set cts(cluster_diameter)    30

# =============================================================================
# Timing repair
# =============================================================================

# HB delay cells are freed for hold repair; the synthesis list bars every xp cell.
set repair(hold_cells)       {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}
# The corrected global-route estimate still reads the worst path about 30
# ps faster than sign-off's extraction (run 14a), so repair aims that far
# beyond the slack it reads.
set repair(setup_margin)     30
set repair(tns_end_pct)      0
set repair(setup_iterations) 100
set repair(hold_margin)      15
set repair(max_buffer_pct)   20
set repair(groute_hold_buffer_pct) 5
set repair(max_utilization)  80
# Global-route parasitics read low on long nets: run 8 left 30 nets of 90 to
# 190 um, or of 26 to 91 loads, over the slew limit once extracted, the worst
# at 0.473 ns against 0.32.
set repair(slew_margin)      30
set repair(cap_margin)       20

# =============================================================================
# Routing
# =============================================================================

set route(signal_layers)     M2-M7
set route(clock_layers)      M4-M7
set route(adjustment)        {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.0 M7 0.0}
set route(congestion_iterations) 20
set route(threads)           8
# Detailed routing stops after its fifteenth pass with whatever it has left,
# which the stage reports as its DRC count: run 9 still lost 12 to 19% of its
# violations a pass at the tenth (1,151, 1,002, 811), at 3.5 to 7.5 minutes
# a pass from the fifth on, and the router stops by itself at none.
set route(end_iteration)     14

# =============================================================================
# Finishing
# =============================================================================

set finish(fill_cells)       {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set finish(rcx_rules)        rcx_patterns.rules
set finish(empty_gds_cells)  {fakeram*}
