# -----------------------------------------------------------------------------
# cts.tcl: clock trees per mux, then timing repair at both corners
# -----------------------------------------------------------------------------

source flow/backend_common.tcl

read_corner_stage 4_1_scan $backend(repair_corners)
read_flow_constraints
set_backend_rc
set_dont_use $synth(dont_use)

proc matching_insts {patterns} {
    set found {}
    foreach inst [[block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc mux_cell {prefix} {
    set inst [[block] findInst $prefix.u_mux]
    if {$inst eq "NULL"} {
        error "no clock mux cell $prefix.u_mux"
    }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# =============================================================================
# Clock entry cluster
# =============================================================================

# The three muxes, both divider registers and the cells between a divider and
# its mux sit at the west edge beside the clock pins, and stay there.
set cluster [matching_insts $cts(dividers)]
foreach {clock prefix} $scan(trees) {
    set mux [mux_cell $prefix]
    lappend cluster $mux [[block] findInst $prefix.u_inv]
    set feeder [driver_of [[$mux findITerm A1] getNet]]
    if {$feeder ne "NULL" && $feeder ni $cluster && ![string match *_reset* [$feeder getName]]} {
        lappend cluster $feeder
    }
}
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [[[block] findBTerm clk_core] getFirstPinLocation] placed pin_x pin_y
set x [dbu [expr {$core_x0 + $cts(cluster_offset)}]]
foreach inst $cluster {
    $inst setLocation $x $pin_y
    $inst setPlacementStatus PLACED
}

# A root buffer beside each mux drives its tree, so that the mux itself
# drives only that buffer and, for clk_core, the divider registers.
set tree_nets {}
foreach {clock prefix} $scan(trees) {
    set root [[[mux_cell $prefix] findITerm Y] getNet]
    set root_buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $cts(root_buffer)] ${clock}_root_buffer]
    set tree_net [odb::dbNet_create [block] ${clock}_tree]
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $tree_net
        }
    }
    [$root_buffer findITerm A] connect $root
    [$root_buffer findITerm Y] connect $tree_net
    $root_buffer setLocation $x $pin_y
    $root_buffer setPlacementStatus PLACED
    lappend cluster $root_buffer
    lappend tree_nets [$tree_net getName]
}
detailed_placement
foreach inst $cluster {
    $inst setPlacementStatus FIRM
    puts [format "cluster %-44s %8.3f %8.3f" [$inst getName] \
        [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]]
}

# =============================================================================
# Sinks kept off the tree builder
# =============================================================================

# The builder would give the SRAMs' clock gates a macro tree of their own,
# clocked apart from the flops, so the gates leave the nets until the trees
# stand and are then hung on the register tree.
set gates {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate [driver_of [[$inst findITerm $cts(sram_clock_pin)] getNet]]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "SRAM [$inst getName] is not clocked through a clock gate"
    }
    lappend gates $gate
    [$gate findITerm CLK] disconnect
}

# Every other clock gate keeps its place on the tree, and the net that it
# drives is named to the builder, which otherwise leaves it unbuffered.
foreach inst [[block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $gates} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend tree_nets [$gated getName]
        }
    }
}

# The divider registers are clocked at the root, ahead of the clk_core tree.
set dividers [matching_insts $cts(dividers)]
foreach inst $dividers {
    [$inst findITerm CLK] disconnect
}

# =============================================================================
# Clock tree synthesis
# =============================================================================

clock_tree_synthesis \
    -clk_nets $tree_nets \
    -root_buf $cts(root_buffer) \
    -buf_list $cts(buffers) \
    -sink_clustering_enable \
    -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter) \
    -repair_clock_nets \
    -apply_ndr none

# The builder puts each tree's top buffer at the middle of its sinks, some
# 200 um from the clock entry on the west edge, so that wire gets repeaters.
# Only the trunk buffer is offered, since the resizer would pick small ones.
set_dont_use [get_lib_cells */BUF*]
unset_dont_use [get_lib_cells */$cts(trunk_buffer)]
repair_clock_nets -max_wire_length $cts(trunk_segment)
unset_dont_use [get_lib_cells */BUF*]
set_dont_use $synth(dont_use)

set core_root [[[mux_cell [lindex $scan(trees) 1]] findITerm Y] getNet]
foreach inst $dividers {
    [$inst findITerm CLK] connect $core_root
}

# Each SRAM gate takes the input of the nearest leaf buffer of the clk_core
# tree, so that the gate stands in for the leaf buffer's delay. The gate is
# upsized, because the SRAM's clock pin alone is 25 fF.
set leaves {}
set waiting [list $core_root]
while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![matches_any [[$inst getMaster] getName] {BUF* HB*}]} {
            if {[$net getName] ne [$core_root getName]} {
                dict set leaves [driver_of $net] 1
            }
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
            lappend waiting $output
        }
    }
}
foreach gate $gates {
    $gate swapMaster [[ord::get_db] findMaster $cts(sram_gate)]
    set nearest ""
    foreach leaf [dict keys $leaves] {
        set gap [distance $gate $leaf]
        if {$nearest eq "" || $gap < $nearest_gap} {
            set nearest $leaf
            set nearest_gap $gap
        }
    }
    [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]
    puts [format "gate %-40s on %-28s %6.1f um away" [$gate getName] [$nearest getName] [microns $nearest_gap]]
}

# =============================================================================
# Shift-mode balance
# =============================================================================

# In shift, scan_clk reaches the divided trees straight through their muxes,
# which would clock them ahead of clk_core by the dividers' delay and leave
# hold misses on the functional crossings that sign-off times in shift. The
# scan_clk branch to those muxes gets delay cells until it matches the
# divider path, measured at the slow corner with a probe clock on scan_clk.
estimate_parasitics -placement
create_clock -name shift_probe -period 5000 [get_ports scan_clk]
set_propagated_clock [all_clocks]

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

set core_prefix [lindex $scan(trees) 1]
set divided {}
foreach {clock prefix} [lrange $scan(trees) 2 end] {
    lappend divided [mux_cell $prefix]
}
set first [lindex $divided 0]
set target [expr {[arrival [$first getName]/A1] - [arrival $core_prefix.u_mux/A1]}]
set shift_net [[$first findITerm B1] getNet]
set added 0
while {[arrival [$first getName]/B1] - [arrival $core_prefix.u_mux/B1] < $target - $cts(shift_tolerance)} {
    if {[incr added] > $cts(shift_delay_limit)} {
        error "the scan_clk branch needs more than $cts(shift_delay_limit) delay cells"
    }
    set cell [odb::dbInst_create [block] [[ord::get_db] findMaster $cts(shift_delay_cell)] scan_clk_delay_$added]
    set delayed [odb::dbNet_create [block] scan_clk_delayed_$added]
    [$cell findITerm A] connect $shift_net
    [$cell findITerm Y] connect $delayed
    foreach mux $divided {
        [$mux findITerm B1] disconnect
        [$mux findITerm B1] connect $delayed
    }
    $cell setLocation $x $pin_y
    $cell setPlacementStatus PLACED
    set shift_net $delayed
    estimate_parasitics -placement
}
puts [format "shift balance: %d delay cells, divider path %.1f ps, scan_clk branch %.1f ps" $added $target \
    [expr {[arrival [$first getName]/B1] - [arrival $core_prefix.u_mux/B1]}]]
delete_clock [get_clocks shift_probe]

foreach inst $cluster {
    $inst setPlacementStatus PLACED
}
detailed_placement
report_cts -out_file $reports/4_2_cts.txt

# =============================================================================
# Timing repair at both corners
# =============================================================================

set ::clock_tree_built 1
read_flow_constraints
set_repair_cells
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement
stage_status cts_built

# Setup repair is held to the worst endpoints, so that a block that misses
# by far still reaches hold repair in bounded time.
repair_timing -setup \
    -setup_margin $repair(setup_margin) \
    -repair_tns $repair(tns_end_pct) \
    -max_passes $repair(setup_passes) \
    -max_utilization $repair(max_utilization) \
    -verbose
repair_timing -hold \
    -setup_margin $repair(setup_margin) \
    -hold_margin $repair(hold_margin) \
    -max_buffer_percent $repair(max_buffer_pct) \
    -max_utilization $repair(max_utilization) \
    -verbose

detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 \
    > $reports/4_2_cts_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 \
    > $reports/4_2_cts_hold.rpt
stage_status cts
write_stage 4_2_cts
