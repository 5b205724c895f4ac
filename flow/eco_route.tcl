# -----------------------------------------------------------------------------
# eco_route.tcl: clock buffer sizes and a branch split, routed again
# -----------------------------------------------------------------------------

# The tree stage balances the clock groups on a global-route estimate. On the
# routed layout the registers of one zone read up to 30 ps later than the
# rest at SS, behind a balance cell that the estimate had given them, and
# they set the skew, the clk_half to clk_core pairs and the worst hold path.
# This stage times the routed layout on its extracted wires at SS, sizes up
# the buffers on the way to the latest clk_core sink while the skew exceeds
# the specification's target, then splits the branch that drives the latest
# sink's leaf buffer where the skew still exceeds it, and routes the changed
# nets again with every other wire kept. It repairs no slew: repair_design here timed
# its new nets without wires, and in run 24 its three buffers took the worst
# slew from 431 to 723 ps and put 33 ps on the worst setup path.
#
# The route-fix stage's route kept the trunk nets' wires and laid new signal
# wires on M6 at the default spacing from their wide wires, where the wide
# wire needs cts(trunk_spacing_rule). This stage routes such signal nets
# again together with the trunk nets beside them; the signal nets that its
# route leaves beside the trunk take the trunk-spacing rule of
# eco_common.tcl and are routed again in the route session.
#
# Sessions: extract writes the SPEF of the route-fix database; prepare edits
# and routes globally, and writes 5_2_eco_route_prep; route routes it in
# detail in a session of its own, and one that stops with DRT-1231 (exit
# code 3) has the named pins' nets released by a release session, as in the
# route-fix stage.

source flow/backend_common.tcl
source flow/eco_common.tcl

set step [expr {[info exists ::env(FLOW_ECO_ROUTE_STEP)] ? $::env(FLOW_ECO_ROUTE_STEP) : "prepare"}]
set prepared     $build/5_2_eco_route_prep
set nets_file    $build/5_2_eco_route_nets.txt
set blocked_file $build/5_2_eco_route_blocked.txt
set new_report   $reports/5_2_eco_route_drc.rpt
set spef         $build/5_2_eco_route_in.spef

proc route_session {stage} {
    read_stage $stage
    set ::clock_tree_built 1
    read_flow_constraints
    set_backend_rc
}

proc read_lines {file} {
    if {![file exists $file]} {
        error "eco_route: $file is missing"
    }
    set handle [open $file]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    return $lines
}

# =============================================================================
# Extract session
# =============================================================================

if {$step eq "extract"} {
    read_stage 5_2_route_fix
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/$finish(rcx_rules)
    write_spef $spef
    puts "eco_route: parasitics of 5_2_route_fix written in [expr {[clock seconds] - $session_start}] s"
    exit
}

# =============================================================================
# Route session
# =============================================================================

if {$step eq "route"} {
    route_session [file tail $prepared]
    file delete -force $blocked_file
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $new_report -droute_end_iter $route(end_iteration) -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {$failed} {
        if {![string match *DRT-1231* $message]} {
            error "eco_route: detailed route stopped: $message"
        }
        set pins_found [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $output]
        if {[llength $pins_found] == 0} {
            error "eco_route: DRT-1231 and no pin of it in the route's output"
        }
        set handle [open $blocked_file w]
        foreach {line pin} $pins_found {
            puts $handle $pin
        }
        close $handle
        puts "eco_route: DRT-1231 on [expr {[llength $pins_found] / 2}] pins, written to $blocked_file"
        exit 3
    }
    if {![design_is_routed]} {
        error "eco_route: nets remain unrouted"
    }
    set near [keep_round eco_route $prepared $nets_file]
    set handle [open $new_report]
    set left [regexp -all {violation type:} [read $handle]]
    close $handle
    estimate_parasitics -global_routing
    stage_status eco_route "drc $left nets_rerouted [llength [read_lines $nets_file]] near_trunk $near keep_nets [kept_nets]"
    write_stage 5_2_eco_route
    exit
}

# =============================================================================
# Release session
# =============================================================================

if {$step eq "release"} {
    route_session [file tail $prepared]
    set names [read_lines $nets_file]
    set again {}
    foreach pin [read_lines $blocked_file] {
        set iterm [[block] findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco_route: DRT-1231 names pin $pin, which the block does not have"
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] ni $again} {
            lappend again [$net getName]
        }
    }
    if {[llength $again] == 0} {
        error "eco_route: the pins of $blocked_file are on no net"
    }
    set_global_route_adjustments
    global_route -start_incremental
    foreach name $again {
        set wire [[[block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        if {$name ni $names} {
            lappend names $name
        }
        puts "eco_route: DRT-1231, wires of $name removed"
    }
    global_route -end_incremental
    set handle [open $nets_file w]
    puts $handle [join $names \n]
    close $handle
    write_stage [file tail $prepared]
    exit
}

if {$step ne "prepare"} {
    error "FLOW_ECO_ROUTE_STEP must be extract, prepare, route or release, not $step"
}

# =============================================================================
# Prepare session: timing on the extracted wires at SS
# =============================================================================

route_session 5_2_route_fix
file delete -force $prepared.odb $blocked_file
if {![file exists $spef]} {
    error "eco_route: $spef is missing"
}
# The SPEF is read before the SDC, whose port budgets measure the clock
# arrival, as in the ECO stage.
read_spef $spef
read_flow_constraints

# The incremental global route is opened before any edit, so that it routes
# every net that the edits change: in a trial, nets made before it was
# opened got no guides and stayed unrouted.
set_global_route_adjustments
global_route -start_incremental

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Register and SRAM clock pins below a net, through buffers, inverters and
# gates, each with its late rising arrival in ps; the divider registers are
# left out, as in the tree stage and the clock check.
proc sink_arrivals {net} {
    set arrivals {}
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
            if {[matches_any [$inst getName] $::cts(dividers)]} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "" && [get_property $pin is_register_clock]} {
                set value [get_property $pin arrival_max_rise]
                if {abs($value) > 1e6} {
                    error "eco_route: no clock arrives at [get_full_name $pin]"
                }
                lappend arrivals [list $iterm $value]
            }
        }
    }
    if {![llength $arrivals]} {
        error "eco_route: no register clock pin below net [$net getName]"
    }
    return [lsort -real -index 1 $arrivals]
}

proc pin_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# =============================================================================
# Clock buffer sizes on the extracted wires
# =============================================================================

# On run 23's extracted wires the latest clk_core sinks (397.0 ps at SS,
# against 300.1 ps for the earliest) hang on the far leaves of one zone's
# tree, behind a BUFx2 balance cell and buffers whose wires the tree stage's
# estimate read short. Taking the balance cell out (run 24) left the zone
# buffer on the long tap net with a slow input, and the latest sink read
# 399.4 ps. Here each buffer on the way from the latest sink up to its tap
# is tried at every larger buffer of its flavour, the timer reading the
# swapped cell on the extracted wires, and the size that lowers the skew
# within clk_core most is kept. Passes repeat while the skew exceeds the
# specification's 80 ps and a swap lowers it by at least the step below.
# The trunk buffers, which are fixed, stay.
set eco_route(skew_target)   80
set eco_route(size_passes)   8
set eco_route(size_step)     0.5
set eco_route(size_choices)  4

set core_mux [[block] findInst [lindex $scan(trees) 1].u_mux]
if {$core_mux eq "NULL"} {
    error "eco_route: no clock mux [lindex $scan(trees) 1].u_mux"
}
set core_root [[$core_mux findITerm Y] getNet]

proc core_skew {} {
    set sinks [sink_arrivals $::core_root]
    lassign [lindex $sinks 0] earliest low
    lassign [lindex $sinks end] latest high
    return [list [expr {$high - $low}] $low $high $latest]
}

# The next larger buffers of a cell's flavour, by width
proc larger_buffers {master} {
    if {![regexp {^BUFx[0-9]+f?_(ASAP7_75t_[A-Z]+)$} [$master getName] -> suffix]} {
        return {}
    }
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            if {[regexp "^BUFx\[0-9\]+f?_$suffix\$" [$other getName]] &&
                [$other getWidth] > [$master getWidth]} {
                lappend found [list $other [$other getWidth]]
            }
        }
    }
    return [lrange [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}] 0 $::eco_route(size_choices)-1]
}

set reroute {}
set sized {}
lassign [core_skew] skew low high latest
puts [format "clock sizes: clk_core sinks %.1f to %.1f ps at SS, skew %.1f ps" $low $high $skew]
for {set pass 0} {$pass < $eco_route(size_passes) && $skew > $eco_route(skew_target)} {incr pass} {
    set chain {}
    set net [$latest getNet]
    while {[set driver [driver_of $net]] ne "NULL" && $driver ne $core_mux} {
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {[$driver getPlacementStatus] eq "PLACED" && [string match BUF* [[$driver getMaster] getName]]} {
            lappend chain $driver
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    set best ""
    set best_skew $skew
    foreach cell $chain {
        set original [$cell getMaster]
        foreach master [larger_buffers $original] {
            $cell swapMaster $master
            set trial [lindex [core_skew] 0]
            if {$trial < $best_skew - $eco_route(size_step)} {
                set best [list $cell $master]
                set best_skew $trial
            }
        }
        $cell swapMaster $original
    }
    if {$best eq ""} {
        puts "clock sizes: no larger buffer on the way up from the latest sink lowers the skew"
        break
    }
    lassign $best cell master
    set from [[$cell getMaster] getName]
    $cell swapMaster $master
    lappend sized [$cell getName]
    lassign [core_skew] skew low high latest
    puts [format "clock sizes: %s %s to %s, clk_core sinks %.1f to %.1f ps, skew %.1f ps, latest %s/%s" \
        [$cell getName] $from [$master getName] $low $high $skew \
        [[$latest getInst] getName] [[$latest getMTerm] getName]]
}

# =============================================================================
# Split of the late branch
# =============================================================================

# Where the skew still exceeds the target, the branch buffer that drives
# the latest sink's leaf buffer gets a twin of its master when the wire of
# its branch net itself spreads the arrivals at its leaf buffers by more than
# the spread below: its leaf buffers are cut into two halves at the median
# of their places along the longer side, the twin drives the second half
# from the same input, and each buffer stands at the middle of its half. On
# run 26's detailed route the branch of the latest sinks drove 15 leaf
# buffers over 58 um upright from one BUFx16f, its output at 323.4 ps at SS
# and its leaf buffers' inputs at 330.8 to 355.3 ps, and the leaves below it
# held the 14 latest groups of clk_core. Cut by two means from the two loads
# farthest apart, the twin took the one far leaf buffer, and the other 14
# still spread by 18 ps once routed. The new nets have no extracted wires
# before the route, so the split is judged after it, by the clock check.
set eco_route(split_min_loads)  6
set eco_route(split_spread)     10

proc load_iterms {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc middle {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Two halves of the load pins by place, cut at the median along the axis of
# the larger extent: lists of indices into the loads, and their middles
proc two_groups {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lsort -real -indices [lmap point $points {lindex $point $axis}]]
    set half [expr {[llength $order] / 2}]
    set group_a [lrange $order 0 [expr {$half - 1}]]
    set group_b [lrange $order $half end]
    return [list $group_a $group_b \
        [middle [lmap i $group_a {lindex $points $i}]] [middle [lmap i $group_b {lindex $points $i}]]]
}

proc place_near {inst centre} {
    set x [expr {int([lindex $centre 0] - [[$inst getMaster] getWidth] / 2.0)}]
    set y [expr {int([lindex $centre 1] - [[$inst getMaster] getHeight] / 2.0)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set split {}
set timed_on "extracted wires"
lassign [core_skew] skew low high latest
if {$skew > $eco_route(skew_target)} {
    set leaf [driver_of [$latest getNet]]
    set branch NULL
    if {$leaf ne "NULL" && [string match BUF* [[$leaf getMaster] getName]]} {
        set branch_net [[$leaf findITerm A] getNet]
        set branch [driver_of $branch_net]
    }
    if {$branch eq "NULL" || $branch eq $core_mux || ![string match BUF* [[$branch getMaster] getName]]
        || [$branch getPlacementStatus] ne "PLACED"
        || [llength [load_iterms $branch_net]] < $eco_route(split_min_loads)} {
        puts "clock split: the latest sink's branch is no buffer with $eco_route(split_min_loads) loads or more, not split"
    } else {
        set loads [load_iterms $branch_net]
        set input_arrivals [lsort -real [lmap iterm $loads {pin_arrival $iterm}]]
        set first [lindex $input_arrivals 0]
        set last [lindex $input_arrivals end]
        lassign [two_groups [lmap iterm $loads {inst_center [$iterm getInst]}]] group_a group_b centre_a centre_b
        if {$last - $first <= $eco_route(split_spread)} {
            puts [format "clock split: the inputs of %s's leaf buffers spread %.1f ps, not split" [$branch getName] [expr {$last - $first}]]
        } elseif {![llength $group_a] || ![llength $group_b]} {
            puts "clock split: the loads of [$branch getName] form one group, not split"
        } else {
            set input_net [[$branch findITerm A] getNet]
            set twin [odb::dbInst_create [block] [$branch getMaster] clock_split_0]
            set twin_net [odb::dbNet_create [block] clock_split_net_0]
            $twin_net setSigType CLOCK
            [$twin findITerm A] connect $input_net
            [$twin findITerm Y] connect $twin_net
            foreach i $group_b {
                set iterm [lindex $loads $i]
                $iterm disconnect
                $iterm connect $twin_net
            }
            place_near $branch $centre_a
            place_near $twin $centre_b
            set split [list [$branch getName] [$twin getName]]
            set timed_on "extracted wires of the nets before the split"
            if {[$input_net getName] ni $reroute} {
                lappend reroute [$input_net getName]
            }
            puts [format "clock split: %s, leaf buffer inputs %.1f to %.1f ps at SS, %d leaf buffers stay and %d go to %s" \
                [$branch getName] $first $last [llength $group_a] [llength $group_b] [$twin getName]]
        }
    }
}

# The larger cells and the split buffers are legalized alone: the others
# are locked for the placer and get their status back after it. The nets
# of each of them are routed again.
set sized [concat $sized $split]
if {[llength $sized]} {
    set held {}
    foreach inst [[block] getInsts] {
        if {[$inst getName] ni $sized && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    lassign [core_skew] skew low high latest
    puts [format "clock sizes: placed, clk_core sinks %.1f to %.1f ps, skew %.1f ps on the %s" $low $high $skew $timed_on]
    foreach name $sized {
        foreach iterm [[[block] findInst $name] getITerms] {
            set net [$iterm getNet]
            if {[is_signal $net] && [$net getName] ni $reroute} {
                lappend reroute [$net getName]
            }
        }
    }
}

# =============================================================================
# Signal wires beside the trunk
# =============================================================================

# A signal shape closer to a trunk shape than the rule's spacing puts both
# nets on the list.
lassign [near_trunk] near names
foreach name $names {
    if {$name ni $reroute} {
        lappend reroute $name
    }
}
puts "eco_route: $near signal shapes within [lindex $cts(trunk_spacing_rule) 1] um of a trunk shape on [trunk_layers]"

# The route sessions of the route-fix stage stopped with DRT-1231 on SE pins
# whose nets kept their wires, so those nets are routed again here too.
foreach inst [[block] getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {[is_signal $net] && [$net getName] ni $reroute} {
        lappend reroute [$net getName]
    }
}

# =============================================================================
# Global route of the listed nets
# =============================================================================

foreach name $reroute {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: net $name is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# Every signal net of two pins or more needs a wire or guides, or the
# detailed route leaves it open and the route session fails at its end.
set open_nets {}
foreach net [[block] getNets] {
    if {![is_signal $net]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
        lappend open_nets [$net getName]
    }
}
if {[llength $open_nets]} {
    error "eco_route: [llength $open_nets] nets have neither wire nor guides: [lrange $open_nets 0 9]"
}

set handle [open $nets_file w]
puts $handle [join $reroute \n]
close $handle
puts "eco_route: [llength [lsort -unique $sized]] clock buffers sized or split, [llength $reroute] nets to route"
write_stage [file tail $prepared]
