# -----------------------------------------------------------------------------
# eco_hold.tcl: drive sizes for setup and slew, delay cells for hold
# -----------------------------------------------------------------------------

# The threshold ECO makes cells slower for hold only where setup has room,
# and the resizer cannot work on the routed database in a session of its own
# (a segmentation fault in the global router's callback on its first cell
# swap, and RSZ-0074 with the incremental route open). This stage times the
# ECO's database on its extracted wires at SS and FF, gives larger drives to
# cells of the paths that miss setup at SS and to the drivers of pins over
# the slew limit, and puts delay cells ahead of each register pin that
# misses hold at FF, while the pin's setup slack at SS keeps a guard. It
# legalizes the new and larger cells alone and routes their nets again with
# every other wire kept, in the sessions of the eco-route stage; signal nets
# that its route leaves beside the trunk take the trunk-spacing rule of
# eco_common.tcl and are routed again with it.

source flow/backend_common.tcl
source flow/eco_common.tcl

set step [expr {[info exists ::env(FLOW_ECO_HOLD_STEP)] ? $::env(FLOW_ECO_HOLD_STEP) : "prepare"}]
set prepared     $build/5_4_eco_hold_prep
set nets_file    $build/5_4_eco_hold_nets.txt
set blocked_file $build/5_4_eco_hold_blocked.txt
set new_report   $reports/5_4_eco_hold_drc.rpt
set spef         $build/5_4_eco_hold_in.spef

# Margin in ps over sign-off's limit, for the new nets timed without wires
# and the nets routed again: run 26's stage read 0.0 ps at FF with a margin
# of 5 ps, and sign-off read -1.3 ps on its final layout.
set eco_hold(hold_margin)  10

proc route_session {stage} {
    read_stage $stage
    set ::clock_tree_built 1
    read_flow_constraints
    set_backend_rc
}

proc read_lines {file} {
    if {![file exists $file]} {
        error "eco_hold: $file is missing"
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
    read_stage 5_3_eco
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/$finish(rcx_rules)
    write_spef $spef
    puts "eco_hold: parasitics of 5_3_eco written in [expr {[clock seconds] - $session_start}] s"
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
            error "eco_hold: detailed route stopped: $message"
        }
        set pins_found [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $output]
        if {[llength $pins_found] == 0} {
            error "eco_hold: DRT-1231 and no pin of it in the route's output"
        }
        set handle [open $blocked_file w]
        foreach {line pin} $pins_found {
            puts $handle $pin
        }
        close $handle
        puts "eco_hold: DRT-1231 on [expr {[llength $pins_found] / 2}] pins, written to $blocked_file"
        exit 3
    }
    if {![design_is_routed]} {
        error "eco_hold: nets remain unrouted"
    }
    set near [keep_round eco_hold $prepared $nets_file]
    set handle [open $new_report]
    set left [regexp -all {violation type:} [read $handle]]
    close $handle
    estimate_parasitics -global_routing
    stage_status eco_hold "drc $left nets_rerouted [llength [read_lines $nets_file]] near_trunk $near keep_nets [kept_nets]"
    write_stage 5_4_eco_hold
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
            error "eco_hold: DRT-1231 names pin $pin, which the block does not have"
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] ni $again} {
            lappend again [$net getName]
        }
    }
    if {[llength $again] == 0} {
        error "eco_hold: the pins of $blocked_file are on no net"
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
        puts "eco_hold: DRT-1231, wires of $name removed"
    }
    global_route -end_incremental
    set handle [open $nets_file w]
    puts $handle [join $names \n]
    close $handle
    write_stage [file tail $prepared]
    exit
}

if {$step ne "prepare"} {
    error "FLOW_ECO_HOLD_STEP must be extract, prepare, route or release, not $step"
}

# =============================================================================
# Prepare session: both repair corners on the extracted wires
# =============================================================================

read_corner_stage 5_3_eco $backend(repair_corners)
set ::clock_tree_built 1
set_backend_rc
file delete -force $prepared.odb $blocked_file
if {![file exists $spef]} {
    error "eco_hold: $spef is missing"
}
# The SPEF is read before the SDC, whose port budgets measure the clock
# arrival, as in the ECO stage.
foreach corner $backend(repair_corners) {
    read_spef -corner $corner $spef
}
read_flow_constraints

# The incremental global route is opened before any edit, so that it routes
# every net that the edits create or change.
set_global_route_adjustments
global_route -start_incremental

proc instance_snapshot {} {
    set snapshot [dict create]
    foreach inst [[block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $snapshot
}

proc report_slack {label} {
    puts [format "eco_hold: %-7s setup SS %.1f ps, hold FF %.1f ps, hold SS %.1f ps" $label \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] min]]]
}

# Each pass puts one delay cell ahead of every register or SRAM pin still
# under the hold margin at FF, and takes it out again where the pin's setup
# slack at SS falls under the guard and under what it was. Cells stack over
# the passes. The new nets are timed without wires.
set eco_hold(cell)        HB1xp67_ASAP7_75t_R
set eco_hold(passes)      6
set eco_hold(setup_guard) 10

proc pin_slack {pin kind scene} {
    set path [lindex [find_timing_paths -to $pin -path_delay $kind -scenes $scene \
        -group_path_count 1 -endpoint_path_count 1] 0]
    return [expr {$path eq "" ? 1e9 : [sta::time_sta_ui [$path slack]]}]
}

# =============================================================================
# Drive sizes for setup and slew
# =============================================================================

# The threshold ECO makes each cell of the worst setup paths and each driver
# of a pin near the slew limit as fast as its flavour allows; runs 26 and 27
# kept 19 and 21 endpoints under 0 at SS and 17 pins over the slew limit
# whose drivers had no faster flavour. Here such a cell takes a larger drive
# of the same function and flavour where that helps without making the worst
# setup slack at SS worse. The larger cells are legalized and their nets
# routed again with the delay cells below, and every net keeps its extracted
# wire in the timing until then.
set eco_hold(setup_margin) 5
set eco_hold(size_rounds)  3
set eco_hold(slew_margin)  16
set eco_hold(fixed_cells)  {DFF* SDF* DHL* DLL* ICG* TIE* FILL* TAP* DECAP* HB*}
set eco_hold(drive)        {^(\w+?)(?:xp\d+|x\d+[a-z]*)_(ASAP7_75t_\w+)$}

# Masters of each size family (function and flavour, any drive) that
# synthesis may use.
set size_family [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
        set name [$candidate getName]
        if {[matches_any $name $synth(dont_use)]} continue
        if {[regexp $eco_hold(drive) $name -> function suffix]} {
            dict lappend size_family ${function}_$suffix $candidate
        }
    }
}

proc signal_pins {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend names [$mterm getName]
        }
    }
    return [lsort $names]
}

# Wider masters of a cell's family with the same pins that fit in its row's
# free sites, narrowest first
proc larger_sizes {inst} {
    set master [$inst getMaster]
    if {![regexp $::eco_hold(drive) [$master getName] -> function suffix] ||
        ![dict exists $::size_family ${function}_$suffix]} {
        return {}
    }
    set pins [signal_pins $master]
    set room [row_room $inst]
    set sizes {}
    foreach candidate [dict get $::size_family ${function}_$suffix] {
        if {[$candidate getWidth] <= [$master getWidth] || [signal_pins $candidate] ne $pins} continue
        if {[$candidate getWidth] > $room} {
            incr ::sizes_without_room
            continue
        }
        lappend sizes [list [$candidate getWidth] $candidate]
    }
    return [lmap size [lsort -integer -index 0 $sizes] {lindex $size 1}]
}

# A larger size is tried only where it fits in the free sites between the
# cell's neighbours in its row, so that the legalization below leaves it
# where the timing read it. In run 28 every size was tried, the setup and
# slew sizes took a BUFx6f on the worst path to BUFx24, and the final stage
# read that path 82.7 ps worse than this stage had; whether the cell moved
# was not read there, so this keeps to the sizes that need no move. The
# index lists, for each row's lower edge, every instance that overlaps the
# row; the neighbours' boxes are read when a size is tried, so a larger
# neighbour counts at its new width.
set row_members [dict create]
set row_spans [dict create]
set row_height 0
set row_bottom ""
foreach row [[block] getRows] {
    set box [$row getBBox]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    if {$row_bottom eq "" || [$box yMin] < $row_bottom} {
        set row_bottom [$box yMin]
    }
}
if {!$row_height} {
    error "eco_hold: the block has no rows"
}
foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    set first [expr {max(0, ([$box yMin] - $row_bottom) / $row_height)}]
    set last [expr {([$box yMax] - 1 - $row_bottom) / $row_height}]
    for {set k $first} {$k <= $last} {incr k} {
        set y [expr {$row_bottom + $k * $row_height}]
        if {[dict exists $row_spans $y]} {
            dict lappend row_members $y $inst
        }
    }
}

# Width in dbu between the nearest neighbours left and right of a cell in
# its row, or the row's end
proc row_room {inst} {
    set box [$inst getBBox]
    set y [$box yMin]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set left ""
    set right ""
    if {[dict exists $::row_spans $y]} {
        foreach span [dict get $::row_spans $y] {
            lassign $span row_x0 row_x1
            if {$row_x0 <= [$box xMin] && $row_x1 >= [$box xMax]} {
                set left $row_x0
                set right $row_x1
                break
            }
        }
    }
    if {$left eq ""} {
        error "eco_hold: no row holds [$inst getName]"
    }
    foreach other [dict get $::row_members $y] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMax] <= $left || [$other_box xMin] >= $right} continue
        if {([$other_box xMin] + [$other_box xMax]) / 2.0 < $centre} {
            set left [expr {max($left, [$other_box xMax])}]
        } else {
            set right [expr {min($right, [$other_box xMin])}]
        }
    }
    return [expr {$right - $left}]
}

# Registers, clock gates, delay and physical cells, fixed cells and the
# drivers of clock nets keep their size.
proc sizable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED" ||
        [matches_any [$master getName] $::eco_hold(fixed_cells)]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

proc worst_setup {} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
}

proc end_object {name} {
    set pin [get_pins -quiet $name]
    return [expr {$pin ne "" ? $pin : [get_ports $name]}]
}

# The cells that drive the data part of a path, endpoint first
proc path_cell_names {end} {
    set names {}
    foreach pin [lreverse [[$end path] pins]] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[$inst getName] ni $names} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# Each round takes the worst path to every endpoint under the margin at SS
# and tries each larger size of each of its cells in turn, keeping the one
# that gains that endpoint most, by half a picosecond at least, with the
# worst setup slack no worse. A cell is tried once a round.
proc size_for_setup {} {
    set total 0
    for {set round 1} {$round <= $::eco_hold(size_rounds)} {incr round} {
        set ends [find_timing_paths -path_delay max -scenes SS -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max [sta::time_ui_sta $::eco_hold(setup_margin)] -sort_by_slack]
        set work {}
        foreach end $ends {
            lappend work [get_full_name [$end pin]] [path_cell_names $end]
        }
        set tried {}
        set changed 0
        foreach {endpoint cells} $work {
            foreach name $cells {
                if {$name in $tried} continue
                lappend tried $name
                set inst [[block] findInst $name]
                if {![sizable $inst]} continue
                set original [$inst getMaster]
                set best $original
                set best_slack [pin_slack [end_object $endpoint] max SS]
                set wns [worst_setup]
                foreach candidate [larger_sizes $inst] {
                    $inst swapMaster $candidate
                    set slack [pin_slack [end_object $endpoint] max SS]
                    if {$slack > $best_slack + 0.5 && [worst_setup] >= $wns - 0.01} {
                        set best $candidate
                        set best_slack $slack
                    }
                }
                $inst swapMaster $best
                if {$best ne $original} {
                    incr changed
                    puts [format "eco_hold: setup size %s %s to %s, %s at %.1f ps" $name \
                        [$original getName] [$best getName] $endpoint $best_slack]
                }
            }
        }
        incr total $changed
        puts [format "eco_hold: setup sizes round %d, %d endpoints under %s ps, %d cells larger, worst %.1f ps" \
            $round [expr {[llength $work] / 2}] $::eco_hold(setup_margin) $changed [worst_setup]]
        if {!$changed} break
    }
    return $total
}

# Pins within the margin of their slew limit at SS, with their slack, from
# the worst thousand slew checks
proc slew_pins {margin} {
    sta::redirect_string_begin
    report_check_types -scenes SS -max_slew -max_count 1000 -digits 1 -no_line_splits
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[llength $line] >= 4 && [string is double -strict [lindex $line 3]] &&
            [lindex $line 3] < $margin} {
            lappend pins [lindex $line 0] [lindex $line 3]
        }
    }
    return $pins
}

# The driver of each pin within the slew margin at SS tries each larger
# size, and keeps the one that leaves the fewest such pins, or the same
# number with the worst of them better by a picosecond, with the worst setup
# slack no worse.
proc size_for_slew {} {
    set drivers {}
    foreach {name slack} [slew_pins $::eco_hold(slew_margin)] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            if {[$inst getName] ni $drivers} {
                lappend drivers [$inst getName]
            }
        }
    }
    set changed 0
    foreach name $drivers {
        set inst [[block] findInst $name]
        if {![sizable $inst]} {
            puts "eco_hold: slew driver $name [[$inst getMaster] getName] keeps its size"
            continue
        }
        set original [$inst getMaster]
        set pins [slew_pins $::eco_hold(slew_margin)]
        set best $original
        set best_count [llength $pins]
        set best_worst [expr {[llength $pins] ? [tcl::mathfunc::min {*}[dict values $pins]] : 1e9}]
        set wns [worst_setup]
        foreach candidate [larger_sizes $inst] {
            $inst swapMaster $candidate
            set pins [slew_pins $::eco_hold(slew_margin)]
            set count [llength $pins]
            set worst [expr {$count ? [tcl::mathfunc::min {*}[dict values $pins]] : 1e9}]
            if {[worst_setup] >= $wns - 0.01 &&
                ($count < $best_count || ($count == $best_count && $worst > $best_worst + 1.0))} {
                set best $candidate
                set best_count $count
                set best_worst $worst
            }
        }
        $inst swapMaster $best
        if {$best ne $original} {
            incr changed
            puts [format "eco_hold: slew size %s %s to %s, %d pins within %s ps of the limit" $name \
                [$original getName] [$best getName] [expr {$best_count / 2}] $::eco_hold(slew_margin)]
        } else {
            puts "eco_hold: slew driver $name [$original getName] finds no larger size that helps"
        }
    }
    set left [slew_pins 0]
    puts "eco_hold: slew sizes, [llength $drivers] drivers, $changed larger, [expr {[llength $left] / 2}] pins over the limit at SS"
    return $changed
}

set master [[ord::get_db] findMaster $eco_hold(cell)]
if {$master eq "NULL"} {
    error "eco_hold: no master $eco_hold(cell)"
}
set before [instance_snapshot]
report_slack before
set sizes_without_room 0
size_for_setup
size_for_slew
puts "eco_hold: $sizes_without_room larger sizes not tried, wider than the free sites of their cell's row"
report_slack sized
set added 0
set delay_cells 0
set left {}
for {set pass 0} {$pass < $eco_hold(passes)} {incr pass} {
    set ends [find_timing_paths -path_delay min -scenes FF -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max [sta::time_ui_sta $eco_hold(hold_margin)] -sort_by_slack]
    set names {}
    foreach end $ends {
        if {![[$end pin] is_top_level_port]} {
            lappend names [get_full_name [$end pin]]
        }
    }
    set left {}
    set placed 0
    foreach name $names {
        set pin [get_pins $name]
        set hold [pin_slack $pin min FF]
        if {$hold >= $eco_hold(hold_margin)} continue
        set setup [pin_slack $pin max SS]
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set net [$iterm getNet]
        set cell [odb::dbInst_create [block] $master eco_hold_[incr delay_cells]]
        set delayed [odb::dbNet_create [block] eco_hold_net_$delay_cells]
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $delayed
        $iterm disconnect
        $iterm connect $delayed
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
        set new_setup [pin_slack [get_pins $name] max SS]
        if {$new_setup < $eco_hold(setup_guard) && $new_setup < $setup} {
            $iterm disconnect
            $iterm connect $net
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $delayed
            lappend left [format "%s hold %.1f setup %.1f" $name $hold $setup]
            continue
        }
        incr placed
        incr added
    }
    report_slack "pass $pass"
    puts "eco_hold: pass $pass, [llength $names] pins under $eco_hold(hold_margin) ps, $placed delay cells, [llength $left] without setup room"
    if {!$placed} break
}
foreach line [lrange $left 0 19] {
    puts "  $line"
}

# Only the new cells are legalized: the others are locked for the
# placer and get their status back after it.
set held {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set reroute {}
set changed 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[is_signal $net] && [$net getName] ni $reroute} {
            lappend reroute [$net getName]
        }
    }
}
puts "eco_hold: $added delay cells, $changed cells placed or changed"
report_slack placed

# The SE nets, which the eco-route stage routed again, keep their wires:
# routed again here too in run 28, they crossed the block beside the trunk
# again. Signal shapes left beside the trunk put their nets and the trunk
# nets on the list; the route session gives the signal nets that its route
# leaves beside the trunk the trunk-spacing rule and routes them again.
lassign [near_trunk] near names
foreach name $names {
    if {$name ni $reroute} {
        lappend reroute $name
    }
}
puts "eco_hold: $near signal shapes beside the trunk"

# The trunk nets are routed again with the stage's nets in every case. The
# detailed router keeps a net under a non-default rule at the rule's
# spacing from its neighbours when it routes that net: run 29's eco-route
# stage, which routed the trunk nets again, left no signal shape beside the
# trunk, where its eco-hold route, which kept their wires, left 34.
set trunk_nets 0
foreach net [[block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $cts(trunk_rule)} {
        incr trunk_nets
        if {[$net getName] ni $reroute} {
            lappend reroute [$net getName]
        }
    }
}
if {!$trunk_nets} {
    error "eco_hold: no net has rule $cts(trunk_rule)"
}
puts "eco_hold: $trunk_nets trunk nets routed again"
foreach name $reroute {
    set wire [[[block] findNet $name] getWire]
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
    error "eco_hold: [llength $open_nets] nets have neither wire nor guides: [lrange $open_nets 0 9]"
}

set handle [open $nets_file w]
puts $handle [join $reroute \n]
close $handle
puts "eco_hold: $changed cells placed, [llength $reroute] nets to route"
write_stage [file tail $prepared]
