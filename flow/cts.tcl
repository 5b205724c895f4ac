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
    set root_buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $cts(entry_buffer)] ${clock}_root_buffer]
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
# Trunk zones
# =============================================================================

# The strip is cut into cts(trunk_zones) zones of equal width over the span of
# the clk_core registers, each with a local tree fed from the trunk.
set core_tree [[block] findNet clk_core_tree]
set gate_master [[ord::get_db] findMaster $cts(gate_cell)]
set macro_gate_master [[ord::get_db] findMaster $cts(macro_gate_cell)]

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc gate_loads {gate} {
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_macro_gate {gate} {
    set loads [gate_loads $gate]
    return [expr {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]}]
}

set gates {}
set register_xs {}
set divider_names [lmap inst [matching_insts $cts(dividers)] {$inst getName}]
foreach iterm [$core_tree getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
        if {![is_macro_gate $inst]} {
            foreach load [gate_loads $inst] {
                lappend register_xs [lindex [iterm_center $load] 0]
            }
        }
    } elseif {[$inst getName] ni $divider_names} {
        lappend register_xs [lindex [iterm_center $iterm] 0]
    }
}
set zone_x0 [tcl::mathfunc::min {*}$register_xs]
set zone_width [expr {double([tcl::mathfunc::max {*}$register_xs] - $zone_x0) / $cts(trunk_zones)}]

proc zone_of {x} {
    set zone [expr {int(($x - $::zone_x0) / $::zone_width)}]
    return [expr {max(0, min($::cts(trunk_zones) - 1, $zone))}]
}

proc place_at {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

set macro_boxes {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}

# A point inside a macro or its halo moves east or west to the nearer edge.
proc clear_of_macros {x y} {
    set halo [dbu $::macros(halo)]
    foreach box $::macro_boxes {
        set x0 [expr {[$box xMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        if {$x > $x0 && $x < $x1 && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
            set x [expr {$x - $x0 < $x1 - $x ? $x0 - [dbu 1.0] : $x1 + [dbu 0.5]}]
        }
    }
    return $x
}

# =============================================================================
# Clock gates beside their sinks
# =============================================================================

# The placer puts each gate beside its enable logic and leaves its clock net
# out. Each gate is upsized, cloned once for every zone that holds its
# registers, and each copy is moved to the middle of its registers. A zone
# share under cts(gate_min_loads) registers joins the nearest other share.
# An SRAM's gate is a larger one beside the macro's clock pin.
set clone_count 0
foreach gate $gates {
    set loads [gate_loads $gate]
    if {[is_macro_gate $gate]} {
        $gate swapMaster $macro_gate_master
        set first [lindex $loads 0]
        set macro_box [[$first getInst] getBBox]
        lassign [iterm_center $first] pin_x pin_y
        if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
            set x [expr {[$macro_box xMin] - [$macro_gate_master getWidth] - [dbu 0.5]}]
        } else {
            set x [expr {[$macro_box xMax] + [dbu 0.5]}]
        }
        place_at $gate $x $pin_y
        continue
    }
    $gate swapMaster $gate_master

    set shares [dict create]
    foreach iterm $loads {
        lassign [iterm_center $iterm] x y
        dict lappend shares [zone_of $x] [list $iterm $x $y]
    }
    while {[dict size $shares] > 1} {
        set smallest [lindex [lsort -integer -index 1 [lmap {zone members} $shares {list $zone [llength $members]}]] 0 0]
        if {[llength [dict get $shares $smallest]] >= $cts(gate_min_loads)} break
        set others [lmap zone [dict keys $shares] {expr {$zone == $smallest ? [continue] : [list $zone [expr {abs($zone - $smallest)}]]}}]
        set nearest [lindex [lsort -integer -index 1 $others] 0 0]
        dict lappend shares $nearest {*}[dict get $shares $smallest]
        dict unset shares $smallest
    }

    set group 0
    foreach zone [lsort -integer [dict keys $shares]] {
        set members [dict get $shares $zone]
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
        incr group
    }
}
puts "clock gates: [llength $gates] placed, $clone_count clones"

# =============================================================================
# Divider registers
# =============================================================================

# The divider registers are clocked at the root, ahead of the clk_core tree.
set dividers [matching_insts $cts(dividers)]
foreach inst $dividers {
    [$inst findITerm CLK] disconnect
}

# =============================================================================
# Clock trunk
# =============================================================================

# Each zone gets a register buffer, whose net the tree builder takes, and
# gate buffers that drive the zone's clock gates, the SRAM gates among them.
set buffer_master [[ord::get_db] findMaster $cts(zone_buffer)]
set node_master [[ord::get_db] findMaster $cts(trunk_buffer)]
set trunk_y [expr {([[[block] getCoreArea] yMin] + [[[block] getCoreArea] yMax]) / 2}]
set trunk_cells {}
set trunk_nets {}

proc new_clock_net {name} {
    set net [odb::dbNet_create [block] $name]
    $net setSigType CLOCK
    lappend ::trunk_nets $net
    return $net
}

proc new_clock_buffer {name x y {master {}}} {
    if {$master eq ""} {
        set master $::buffer_master
    }
    set inst [odb::dbInst_create [block] $master $name]
    place_at $inst [clear_of_macros $x $y] $y
    lappend ::trunk_cells $inst
    return $inst
}

proc centroid {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [iterm_center $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# The gates of a zone split into cts(gate_buffers) bands by height, each
# with its own buffer: one buffer for all of a zone's gates took 49 ps.
set zone_loads [dict create]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set band_height [expr {[dbu [expr {$core_y1 - $core_y0}]] / double($cts(gate_buffers))}]
foreach iterm [$core_tree getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [iterm_center $iterm] x y
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set band [expr {min($cts(gate_buffers) - 1, int(($y - [dbu $core_y0]) / $band_height))}]
        set kind gates_$band
    } else {
        set kind registers
    }
    dict lappend zone_loads [list [zone_of $x] $kind] $iterm
}

set zone_inputs [dict create]
set zone_nets {}
foreach key [lsort -index 0 -integer [dict keys $zone_loads]] {
    lassign $key zone kind
    set loads [dict get $zone_loads $key]
    set net [odb::dbNet_create [block] clock_${kind}_$zone]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    # Zone buffers stand on the trunk line, so that the way to their loads
    # hangs on them and not on the trunk node.
    set buffer [new_clock_buffer clock_${kind}_buffer_$zone [lindex [centroid $loads] 0] $trunk_y]
    [$buffer findITerm Y] connect $net
    dict lappend zone_inputs $zone [$buffer findITerm A]
    if {$kind eq "registers"} {
        lappend zone_nets $net
    }
}

# Connects a load to a net driven at x along the trunk, through repeaters
# if the branch is longer than cts(trunk_spacing).
proc connect_through {net x iterm name} {
    set load_x [lindex [iterm_center $iterm] 0]
    set length [microns [expr {abs($load_x - $x)}]]
    set repeaters [expr {max(0, int(ceil($length / $::cts(trunk_spacing))) - 1)}]
    for {set step 1} {$step <= $repeaters} {incr step} {
        set repeater_x [expr {$x + ($load_x - $x) * $step / ($repeaters + 1)}]
        set repeater [new_clock_buffer ${name}_$step $repeater_x $::trunk_y $::node_master]
        [$repeater findITerm A] connect $net
        set net [new_clock_net ${name}_${step}_net]
        [$repeater findITerm Y] connect $net
    }
    $iterm connect $net
}

# Drives input pins from a new trunk buffer at their middle along the trunk.
# Returns the buffer's input pin.
proc trunk_node {name loads} {
    set xs [lmap iterm $loads {lindex [iterm_center $iterm] 0}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set node [new_clock_buffer $name $x $::trunk_y $::node_master]
    set net [new_clock_net ${name}_net]
    [$node findITerm Y] connect $net
    set index 0
    foreach iterm $loads {
        connect_through $net $x $iterm ${name}_repeater_$index
        incr index
    }
    return [$node findITerm A]
}

# Each tap drives the zone buffers of cts(tap_zones) neighbouring zones, and
# the taps pair up level by level, so that every zone is the same number of
# trunk buffers and about the same length of wire from the root.
set zones [lsort -integer [dict keys $zone_inputs]]
set level {}
for {set first 0} {$first < [llength $zones]} {incr first $cts(tap_zones)} {
    set loads {}
    foreach zone [lrange $zones $first [expr {$first + $cts(tap_zones) - 1}]] {
        lappend loads {*}[dict get $zone_inputs $zone]
    }
    lappend level [trunk_node clock_tap_[llength $level] $loads]
}
set depth 1
while {[llength $level] > 1} {
    set next {}
    foreach {first second} $level {
        lappend next [trunk_node clock_trunk_${depth}_[llength $next] [concat $first $second]]
    }
    set level $next
    incr depth
}

# The root buffer at the clock entry drives the top of the trunk.
set root_x [lindex [[[block] findInst clk_core_root_buffer] getLocation] 0]
connect_through $core_tree $root_x [lindex $level 0] clock_trunk_entry
lappend trunk_nets $core_tree
puts "clock trunk: [llength $trunk_cells] buffers, $depth levels over $cts(trunk_zones) zones of [format %.1f [microns $zone_width]] um"

# Trunk nets take a wide rule on the upper layers.
create_ndr -name clock_trunk -width $cts(trunk_width) -spacing $cts(trunk_spacing_rule)
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

detailed_placement
foreach inst [concat $cluster $trunk_cells] {
    $inst setPlacementStatus FIRM
}
foreach inst $cluster {
    puts [format "cluster %-44s %8.3f %8.3f" [$inst getName] \
        [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]]
}

# =============================================================================
# Clock tree synthesis
# =============================================================================

# Given its nets, the builder leaves the trunk alone and builds a tree below
# each zone's register buffer, each register clock gate and each divided
# tree's root buffer.
set tree_nets [lmap net $zone_nets {$net getName}]
foreach inst [[block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![is_macro_gate $inst]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
foreach {clock prefix} [lrange $scan(trees) 2 end] {
    lappend tree_nets ${clock}_tree
}

clock_tree_synthesis \
    -root_buf $cts(root_buffer) \
    -buf_list $cts(buffers) \
    -clk_nets [join $tree_nets] \
    -sink_clustering_enable \
    -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter) \
    -apply_ndr none

# The builder repairs no wires: its repair put a BUFx12f on run 16's root
# net, whose M4 net after it took 67 ps to the top node against 42 ps for
# the unrepeated net, and the resizer's repair once put a repeater on the
# tap net of the eastern zones that made them 30 ps late.
set core_root [[[mux_cell [lindex $scan(trees) 1]] findITerm Y] getNet]
foreach inst $dividers {
    [$inst findITerm CLK] connect $core_root
}

# The builder starts each tree with a buffer at the middle of its sinks,
# where the zone buffer already stands. That buffer is taken out, so that the
# zone buffer drives its loads. A clock gate keeps it, because an ICGx4 took
# 83 ps to drive the loads of the builder's top buffer.
proc collapse_top {net} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
        return 0
    }
    set top [[lindex $loads 0] getInst]
    if {![string match clkbuf_0_* [$top getName]]} {
        return 0
    }
    set below [[$top findITerm Y] getNet]
    foreach iterm [$below getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    odb::dbInst_destroy $top
    odb::dbNet_destroy $below
    return 1
}

set collapsed 0
foreach net $zone_nets {
    incr collapsed [collapse_top $net]
}
puts "clock trunk: $collapsed tree top buffers taken out"

# =============================================================================
# Clock estimate on a global route
# =============================================================================

# The balances below time the tree on a global route of the whole block,
# kept open so that each pass reroutes only the nets it changed. On run 16's
# layout that estimate read the groups' means within 2.4 ps of extraction
# (standard deviation), against 12 ps for the placement estimate, which also
# prices the unrepeated trunk at the clock wire's resistance. The tree and
# each pass's delay cells are legalized before they are timed, since a BUFx2
# that the last legalization left 22 um from its gate took 58 ps.
detailed_placement
set_global_route_adjustments
global_route -congestion_iterations $route(congestion_iterations) -allow_congestion
global_route -start_incremental -allow_congestion
estimate_parasitics -global_routing
set_propagated_clock [all_clocks]

# An incremental route that ends with overflow left no routes to estimate in
# run 18 (EST-0005 after the first gate balance pass, at 125 delay cells), so
# the route is opened with -allow_congestion too, and a pass whose estimate
# still finds no route is routed again in full.
proc clock_estimate {} {
    detailed_placement
    global_route -end_incremental -allow_congestion
    global_route -start_incremental -allow_congestion
    if {[catch {estimate_parasitics -global_routing} message]} {
        puts "clock estimate: $message, routed again in full"
        global_route -end_incremental -allow_congestion
        global_route -congestion_iterations $::route(congestion_iterations) -allow_congestion
        global_route -start_incremental -allow_congestion
        estimate_parasitics -global_routing
    }
}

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

# Puts delay cells ahead of a pin, all at its cell's place. Their nets are
# too short to need extraction before they are timed.
proc delay_ahead {iterm count name {master_name {}}} {
    if {$master_name eq ""} {
        set master_name $::cts(delay_cell)
    }
    set inst [$iterm getInst]
    for {set index 0} {$index < $count} {incr index} {
        set number [incr ::delay_cells]
        set cell [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] ${name}_$number]
        set delayed [odb::dbNet_create [block] ${name}_net_$number]
        [$cell findITerm A] connect [$iterm getNet]
        [$cell findITerm Y] connect $delayed
        $iterm disconnect
        $iterm connect $delayed
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
    }
}
set delay_cells 0

# =============================================================================
# Gate balance
# =============================================================================

# The builder balances none of the trees below the trunk against another.
# Each zone's registers and each clock gate's registers form a group, and
# every group earlier than the target by more than the tolerance gets
# one delay cell at its input in each pass. The nets are estimated again
# after each pass, because an edited net is otherwise timed without its
# wire, which made every group read 10 to 20 ps early. The SRAM gates are
# held cts(sram_lead) ps ahead of the target, which gives the bank read paths
# time and keeps the SRAMs within the skew.
set groups {}
foreach net $zone_nets {
    lappend groups [list [[driver_of $net] findITerm A] $net 0.0]
}
foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set lead [expr {[is_macro_gate $inst] ? $cts(sram_lead) : 0.0}]
    lappend groups [list [$inst findITerm CLK] [[$inst findITerm GCLK] getNet] $lead]
}

proc group_means {groups} {
    return [lmap group $groups {mean_arrival [lindex $group 1]}]
}

proc balance_cells {iterm} {
    set count 0
    set net [$iterm getNet]
    while {[set driver [driver_of $net]] ne "NULL" && [string match clock_balance_* [$driver getName]]} {
        incr count
        set net [[$driver findITerm A] getNet]
    }
    return $count
}

# Takes out the balance cell right ahead of a pin.
proc delay_out {iterm} {
    set cell [driver_of [$iterm getNet]]
    set delayed [$iterm getNet]
    set upstream [[$cell findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upstream
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $delayed
}

# The target is the latest group that carries no balance cell, taken again
# after each pass: a balance cell takes load off the gate buffers, so that a
# target read once before the first pass left every group padded.
for {set pass 0} {$pass < $cts(balance_passes)} {incr pass} {
    set means [group_means $groups]
    set counts [lmap group $groups {balance_cells [lindex $group 0]}]
    set free {}
    foreach group $groups mean $means count $counts {
        if {!$count} {
            lappend free [expr {$mean + [lindex $group 2]}]
        }
    }
    set added 0
    set removed 0
    if {![llength $free]} {
        # A cell that every group carries only adds delay.
        foreach group $groups {
            delay_out [lindex $group 0]
            incr removed
        }
    } else {
        set target [tcl::mathfunc::max {*}$free]
        foreach group $groups mean $means count $counts {
            set gap [expr {$target - [lindex $group 2] - $mean}]
            if {$gap > $cts(balance_tolerance)} {
                delay_ahead [lindex $group 0] 1 clock_balance $cts(balance_cell)
                incr added
            } elseif {$count > 1 && -$gap > $cts(balance_tolerance)} {
                delay_out [lindex $group 0]
                incr removed
            }
        }
    }
    puts [format "gate balance: pass %d, target %.1f ps, %d delay cells in, %d out" \
        $pass [expr {[llength $free] ? $target : 0.0}] $added $removed]
    if {!$added && !$removed} break
    clock_estimate
}
set means [group_means $groups]
puts [format "gate balance: group means %.1f to %.1f ps over %d groups" \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [llength $groups]]

# =============================================================================
# Crossing balance
# =============================================================================

# The divided trees have a fraction of the sinks and start closer to their
# registers, so each gets delay cells between its mux and its root buffer
# until its mean arrival, through the divider, meets that of clk_core. One
# cell is timed first, and the rest follow in one step.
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
clock_estimate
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
