# -----------------------------------------------------------------------------
# eco_hold.tcl: delay cells for the hold misses on extracted wires
# -----------------------------------------------------------------------------

# The threshold ECO makes cells slower for hold only where setup has room,
# and the resizer cannot work on the routed database in a session of its own
# (a segmentation fault in the global router's callback on its first cell
# swap, and RSZ-0074 with the incremental route open). This stage times the
# ECO's database on its extracted wires at SS and FF and puts delay cells
# ahead of each register pin that misses hold at FF, while the pin's setup
# slack at SS keeps a guard. It legalizes the new cells alone and routes
# their nets and the SE nets again with every other wire kept, in the
# sessions of the eco-route stage.

source flow/backend_common.tcl

set step [expr {[info exists ::env(FLOW_ECO_HOLD_STEP)] ? $::env(FLOW_ECO_HOLD_STEP) : "prepare"}]
set prepared     $build/5_4_eco_hold_prep
set nets_file    $build/5_4_eco_hold_nets.txt
set blocked_file $build/5_4_eco_hold_blocked.txt
set new_report   $reports/5_4_eco_hold_drc.rpt
set spef         $build/5_4_eco_hold_in.spef

# Margin in ps over sign-off's limit, for the new nets timed without wires
set eco_hold(hold_margin)  5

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

proc is_signal {net} {
    return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}]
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
    set handle [open $new_report]
    set left [regexp -all {violation type:} [read $handle]]
    close $handle
    estimate_parasitics -global_routing
    stage_status eco_hold "drc $left nets_rerouted [llength [read_lines $nets_file]]"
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

set master [[ord::get_db] findMaster $eco_hold(cell)]
if {$master eq "NULL"} {
    error "eco_hold: no master $eco_hold(cell)"
}
set before [instance_snapshot]
report_slack before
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
