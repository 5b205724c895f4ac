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
# The entry cells take the clock flavour.
foreach inst $cluster {
    set name [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_$cts(entry_vt)]
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL"} {
        $inst swapMaster $master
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
}
# =============================================================================
# Clock gates beside their sinks
# =============================================================================

# The placer puts each gate beside its enable logic and leaves its clock net
# out, so that run 8's bank row gates stood 40 um from the middle of their
# registers and the D2H data gate fed 524 registers over 222 um. Each gate
# is upsized, moved to the middle of its registers and cloned once for each
# stretch of cts(gate_span) um that they cover. An SRAM's gate goes beside
# the macro's clock pin.
proc gate_loads {gate} {
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc place_at {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set gate_master [[ord::get_db] findMaster $cts(gate_cell)]
set gates {}
foreach inst [[block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set clone_count 0
foreach gate $gates {
    $gate swapMaster $gate_master
    set loads [gate_loads $gate]
    set first [lindex $loads 0]
    if {[llength $loads] == 1 && [[[$first getInst] getMaster] isBlock]} {
        set macro_box [[$first getInst] getBBox]
        lassign [iterm_center $first] pin_x pin_y
        if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
            set x [expr {[$macro_box xMin] - [$gate_master getWidth] - [dbu 0.5]}]
        } else {
            set x [expr {[$macro_box xMax] + [dbu 0.5]}]
        }
        place_at $gate $x $pin_y
        continue
    }

    set ordered [lsort -integer -index 1 [lmap iterm $loads {list $iterm {*}[iterm_center $iterm]}]]
    set span [microns [expr {[lindex $ordered end 1] - [lindex $ordered 0 1]}]]
    set groups [expr {max(1, int(ceil($span / $cts(gate_span))))}]
    set count [llength $ordered]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $ordered [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
        if {$group == 0} {
            set inst $gate
        } else {
            set inst [odb::dbInst_create [block] $gate_master [$gate getName]_clone$group]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$inst findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            set net [odb::dbNet_create [block] [[[$gate findITerm GCLK] getNet] getName]_clone$group]
            [$inst findITerm GCLK] connect $net
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr clone_count
        }
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 1]
            incr sum_y [lindex $member 2]
        }
        place_at $inst [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    }
}
puts "clock gates: [llength $gates] placed, $clone_count clones"

detailed_placement
foreach inst $cluster {
    $inst setPlacementStatus FIRM
    puts [format "cluster %-44s %8.3f %8.3f" [$inst getName] \
        [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]]
}

# =============================================================================
# Clock gates and divider registers
# =============================================================================

# The divider registers are clocked at the root, ahead of the clk_core tree.
set dividers [matching_insts $cts(dividers)]
foreach inst $dividers {
    [$inst findITerm CLK] disconnect
}

# =============================================================================
# Clock tree synthesis
# =============================================================================

clock_tree_synthesis \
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

estimate_parasitics -placement
set_propagated_clock [all_clocks]

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# Mean late arrival at the register and SRAM clock pins below a net
proc mean_arrival {net} {
    set total 0.0
    set count 0
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[matches_any [[$inst getMaster] getName] $::scan(tree_cells)]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend waiting [$output getNet]
                    }
                }
                continue
            }
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "" && [get_property $pin is_register_clock] && [$inst getName] ni $::divider_names} {
                set total [expr {$total + [get_property $pin arrival_max_rise]}]
                incr count
            }
        }
    }
    if {!$count} {
        error "no register clock pin below net [$net getName]"
    }
    return [expr {$total / $count}]
}
set divider_names [lmap inst $dividers {$inst getName}]

# =============================================================================
# Crossing balance
# =============================================================================

# Puts delay cells ahead of a pin, all at its cell's place. Their nets are
# too short to need extraction before they are timed.
proc delay_ahead {iterm count name} {
    set inst [$iterm getInst]
    for {set index 0} {$index < $count} {incr index} {
        set number [incr ::delay_cells]
        set cell [odb::dbInst_create [block] [[ord::get_db] findMaster $::cts(delay_cell)] ${name}_$number]
        set delayed [odb::dbNet_create [block] ${name}_net_$number]
        [$cell findITerm A] connect [$iterm getNet]
        [$cell findITerm Y] connect $delayed
        $iterm disconnect
        $iterm connect $delayed
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
    }
}

# The divided trees have a fraction of the sinks and start closer to their
# registers, so each gets delay cells between its mux and its root buffer
# until its mean arrival, through the divider, meets that of clk_core. One
# cell is timed first, and the rest follow in one step.
set delay_cells 0
set core_mean [mean_arrival $core_root]
foreach {clock prefix} [lrange $scan(trees) 2 end] {
    set input [[[block] findInst ${clock}_root_buffer] findITerm A]
    set root [[[mux_cell $prefix] findITerm Y] getNet]
    set mean [mean_arrival $root]
    set added 0
    set step 0.0
    while {$mean < $core_mean - $cts(balance_tolerance)} {
        set count [expr {$added ? max(1, int(($core_mean - $mean) / $step)) : 1}]
        if {[incr added $count] > $cts(delay_limit)} {
            error "$clock needs more than $cts(delay_limit) delay cells to meet clk_core"
        }
        delay_ahead $input $count ${clock}_delay
        set later [mean_arrival $root]
        set step [expr {max(($later - $mean) / $count, 1.0)}]
        set mean $later
    }
    puts [format "crossing balance: %s %d delay cells, mean %.1f ps against clk_core %.1f ps" \
        $clock $added $mean $core_mean]
}

# =============================================================================
# Shift-mode balance
# =============================================================================

# In shift, scan_clk reaches the divided trees straight through their muxes,
# which would clock them ahead of clk_core by the dividers' delay and leave
# hold misses on the functional crossings that sign-off times in shift. The
# scan_clk branch to those muxes gets delay cells until it matches the
# divider path, measured at the slow corner with a probe clock on scan_clk.
create_clock -name shift_probe -period 5000 [get_ports scan_clk]
set_propagated_clock [all_clocks]

set core_prefix [lindex $scan(trees) 1]
set divided {}
foreach {clock prefix} [lrange $scan(trees) 2 end] {
    lappend divided [mux_cell $prefix]
}
set first [lindex $divided 0]
set target [expr {[arrival [$first getName]/A1] - [arrival $core_prefix.u_mux/A1]}]

# Both divided muxes share one delay chain on their scan_clk input.
foreach mux [lrange $divided 1 end] {
    [$mux findITerm B1] disconnect
}
set added 0
while {[set branch [expr {[arrival [$first getName]/B1] - [arrival $core_prefix.u_mux/B1]}]] < $target - $cts(balance_tolerance)} {
    if {[incr added] > $cts(delay_limit)} {
        error "the scan_clk branch needs more than $cts(delay_limit) delay cells"
    }
    delay_ahead [$first findITerm B1] 1 scan_clk_delay
}
foreach mux [lrange $divided 1 end] {
    [$mux findITerm B1] connect [[$first findITerm B1] getNet]
}
estimate_parasitics -placement
puts [format "shift balance: %d delay cells, divider path %.1f ps, scan_clk branch %.1f ps" $added $target $branch]
delete_clock [get_clocks shift_probe]

# =============================================================================
# Scan chain order by leaf
# =============================================================================

# Run 8's tree repair put 8,657 of its 10,676 hold buffers on scan hops, most
# of them between flops on different leaf buffers. Each chain keeps its flops
# and ends, and takes them leaf by leaf: the leaves in the order in which the
# chain first met them, and each leaf's flops in their former order.
proc scan_load {net} {
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {HB*} [[$inst getMaster] getName]]} {
                lappend waiting [[$inst findITerm Y] getNet]
            }
        }
    }
    return NULL
}

proc scan_out_load {net} {
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match scan_out_buffer_* [$inst getName]]} {
                return $iterm
            }
            if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {HB*} [[$inst getMaster] getName]]} {
                lappend waiting [[$inst findITerm Y] getNet]
            }
        }
    }
    return NULL
}

proc reorder_chains {chain_count} {
    set moved 0
    set hops 0
    for {set index 0} {$index < $chain_count} {incr index} {
        set head [[[[block] findInst scan_in_buffer_$index] findITerm Y] getNet]
        set flops {}
        set net $head
        while {[set iterm [scan_load $net]] ne "NULL"} {
            lappend flops [$iterm getInst]
            set net [[[$iterm getInst] findITerm QN] getNet]
        }
        set tail [scan_out_load $net]
        if {$tail eq "NULL"} {
            error "scan chain $index does not reach its output buffer"
        }

        set groups [dict create]
        foreach flop $flops {
            dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
        }
        set order [concat {*}[dict values $groups]]

        set previous $head
        foreach flop $order {
            set si [$flop findITerm SI]
            if {[$si getNet] ne $previous} {
                $si disconnect
                $si connect $previous
                incr moved
            }
            set previous [[$flop findITerm QN] getNet]
        }
        if {[$tail getNet] ne $previous} {
            $tail disconnect
            $tail connect $previous
        }
        incr hops [expr {[dict size $groups] - 1}]
    }

    # Buffers that fed only a former scan hop
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [[block] getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]]} continue
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
                set again 1
            }
        }
    }
    return [list $moved $hops $removed]
}

lassign [reorder_chains $scan(chains)] moved hops removed
puts "scan reorder: $moved scan inputs moved, $hops hops between leaves, $removed buffers removed"
estimate_parasitics -placement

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
stage_status cts_built

# Setup repair works on the worst endpoint for a bounded number of moves, so
# that a block that misses by far still leaves the stage in bounded time.
repair_timing -setup \
    -setup_margin $repair(setup_margin) \
    -repair_tns $repair(tns_end_pct) \
    -max_iterations $repair(setup_iterations) \
    -skip_last_gasp \
    -max_utilization $repair(max_utilization) \
    -verbose

# Hold is repaired once, here. On global-route parasitics each inserted
# buffer reroutes its nets, and the 9,000 endpoints of the scan shift and
# functional paths took some 100 minutes there, against 10 here.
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
write_stage 4_2_cts_func
