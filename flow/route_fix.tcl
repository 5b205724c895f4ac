# -----------------------------------------------------------------------------
# route_fix.tcl: route again the nets of the detailed router's last violations
# -----------------------------------------------------------------------------

# The detailed route stops after its last pass with whatever it has left. Run
# 15 left one M3 spacing violation between a signal wire and a VDD via pad
# after its fourteenth pass. This stage takes the signal nets named in the
# router's report, and the nets of the SE pins, removes their
# wires, gives them new global-route guides and routes them again, with
# every other wire kept. With no violation left
# the database passes through unchanged.
#
# Routing the net again alone left run 15's violation where it was: the
# wire has to come down on an M1 pin that stands beside the power grid's via
# pad, and the pad and the pin stay where they are. Where a violation names a
# supply net, the stage therefore first moves one cell of the signal net by
# the fewest sites that put its pin at least two track pitches of the layer
# away from the violation, into free sites of its own row, and routes every
# signal net of that cell again. It takes the cell whose pin lies nearest to
# the violation, and a cell without a clock pin first, so that no clock net
# is routed again.

source flow/backend_common.tcl

set report     $reports/5_2_route_drc.rpt
set new_report $reports/5_2_route_fix_drc.rpt

# Every violation in the router's report is read, and one that names no
# source or no box stops the stage: an unread line is no pass.
proc report_violations {file} {
    if {![file exists $file]} {
        error "route_fix: the detailed router's report $file is missing"
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set chunks [split [string map [list "violation type:" \x01] $text] \x01]
    if {[string trim [lindex $chunks 0]] ne ""} {
        error "route_fix: unread lines in $file: [string trim [lindex $chunks 0]]"
    }
    set violations {}
    foreach chunk [lrange $chunks 1 end] {
        set lines [split [string trim $chunk] \n]
        set type [string trim [lindex $lines 0]]
        set sources ""
        set box ""
        foreach line [lrange $lines 1 end] {
            if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            } elseif {[regexp {^\s*bbox = (.*)$} $line -> box]} {
            } elseif {![regexp {^\s*comment:} $line]} {
                error "route_fix: unread line in $file: $line"
            }
        }
        if {$type eq "" || $sources eq "" || $box eq ""} {
            error "route_fix: incomplete violation in $file: [string trim $chunk]"
        }
        lappend violations [list $type $sources $box]
    }
    return $violations
}

proc count_violations {file} {
    return [llength [report_violations $file]]
}

# The stage runs in up to three kinds of session. The first plans the moves,
# removes the wires and routes globally again, and writes 5_2_route_fix_prep.
# A route session routes that database in detail. The detailed router can
# stop with DRT-1231 (a pin without an access point) on a net that the stage
# did not touch: in run 21, the SE pin of a tracker line-buffer flop 70 um
# from every moved cell. A second detailed route in the same session then
# read 29,832 violations at 80% of its first pass, against none before the
# stop, so each route runs in a fresh session. It writes the pins that it
# names to 5_2_route_fix_blocked.txt and exits with code 3, a release
# session removes the wires of their nets from the prepared database, and
# make routes again, three times at most.
set step [expr {[info exists ::env(FLOW_ROUTE_FIX_STEP)] ? $::env(FLOW_ROUTE_FIX_STEP) : "prepare"}]
set prepared $build/5_2_route_fix_prep
set blocked_file $build/5_2_route_fix_blocked.txt

proc route_session {stage} {
    read_stage $stage
    set ::clock_tree_built 1
    read_flow_constraints
    set_backend_rc
    set_thread_count $::route(threads)
}

# =============================================================================
# Route session
# =============================================================================

if {$step eq "route"} {
    route_session 5_2_route_fix_prep
    file delete -force $blocked_file
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $new_report \
            -droute_end_iter $route(end_iteration) \
            -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {$failed} {
        if {![string match *DRT-1231* $message]} {
            error "route_fix: detailed route stopped: $message"
        }
        # The error carries only its number, so the pins are read from the
        # route's own output.
        set pins_found [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $output]
        if {[llength $pins_found] == 0} {
            error "route_fix: DRT-1231 and no pin of it in the route's output"
        }
        set handle [open $blocked_file w]
        foreach {line pin} $pins_found {
            puts $handle $pin
        }
        close $handle
        puts "route_fix: DRT-1231 on [expr {[llength $pins_found] / 2}] pins, written to $blocked_file"
        exit 3
    }
    if {![design_is_routed]} {
        error "route_fix: nets remain unrouted"
    }
    set left [count_violations $new_report]
    set names [split [string trim [read [open $build/5_2_route_fix_nets.txt]]] \n]
    set moves [split [string trim [read [open $build/5_2_route_fix_moves.txt]]] \n]
    estimate_parasitics -global_routing
    stage_status route_fix "drc $left cells_moved [llength $moves] nets_rerouted [llength $names]"
    write_stage 5_2_route_fix
    exit
}

# =============================================================================
# Release session
# =============================================================================

if {$step eq "release"} {
    route_session 5_2_route_fix_prep
    set names [split [string trim [read [open $build/5_2_route_fix_nets.txt]]] \n]
    set again {}
    foreach pin [split [string trim [read [open $blocked_file]]] \n] {
        set iterm [[block] findITerm $pin]
        if {$iterm eq "NULL"} {
            error "route_fix: DRT-1231 names pin $pin, which the block does not have"
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] ni $again} {
            lappend again [$net getName]
        }
    }
    if {[llength $again] == 0} {
        error "route_fix: the pins of $blocked_file are on no net"
    }
    foreach {layer adjustment} $route(adjustment) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_global_routing_layer_adjustment M4 0.15
    global_route -start_incremental
    foreach name $again {
        set wire [[[block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        if {$name ni $names} {
            lappend names $name
        }
        puts "route_fix: DRT-1231, wires of $name removed"
    }
    global_route -end_incremental
    set handle [open $build/5_2_route_fix_nets.txt w]
    puts $handle [join $names \n]
    close $handle
    write_stage 5_2_route_fix_prep
    exit
}

if {$step ne "prepare"} {
    error "FLOW_ROUTE_FIX_STEP must be prepare, route or release, not $step"
}

# =============================================================================
# Prepare session
# =============================================================================

route_session 5_2_route
file delete -force $prepared.odb $blocked_file
set violations [report_violations $report]
set names {}
foreach violation $violations {
    lassign $violation type sources box
    puts "route_fix: $type at $box: $sources"
    # The report writes bus bits with escaped brackets, as the database
    # names them, so the sources are split on spaces and not read as a list.
    foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.*)$} $source -> name]} {
            set net [[block] findNet $name]
            if {$net eq "NULL"} {
                error "route_fix: net $name of the report is not in the database"
            }
            if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
                continue
            }
            if {$name ni $names} {
                lappend names $name
            }
        }
    }
}

# -----------------------------------------------------------------------------
# One-cell moves for violations against a supply net
# -----------------------------------------------------------------------------

proc box_microns {text} {
    if {![regexp {^\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
            [string trim $text] -> x0 y0 x1 y1 layer]} {
        error "route_fix: unread box '$text'"
    }
    return [list $x0 $y0 $x1 $y1 $layer]
}

# True when the cell's library view has a clock pin (USE CLOCK).
proc has_clock_pin {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# True when the sites from x0 to x1 (database units) of the row at y are
# inside a row and free of every other instance.
proc sites_free {inst x0 x1 y0 y1} {
    set inside 0
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y0 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        return 0
    }
    foreach other [[block] getInsts] {
        if {$other eq $inst} continue
        set box [$other getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        return 0
    }
    return 1
}

# Finds the move for one violation: {instance dx} in database units, or {}.
proc plan_move {net_name box_text} {
    lassign [box_microns $box_text] x0 y0 x1 y1 layer_name
    set tech_layer [[[block] getTech] findLayer $layer_name]
    if {$tech_layer eq "NULL"} {
        error "route_fix: layer $layer_name of the report is not in the technology"
    }
    set pitch [$tech_layer getPitch]
    set bx0 [dbu $x0]
    set bx1 [dbu $x1]
    set by [expr {([dbu $y0] + [dbu $y1]) / 2}]
    set candidates {}
    foreach iterm [[[block] findNet $net_name] getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] ni {PLACED}} continue
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set pin [$iterm getBBox]
        set gap [expr {max([$pin xMin] - $bx1, $bx0 - [$pin xMax], 0)}]
        set rise [expr {max([$pin yMin] - $by, $by - [$pin yMax], 0)}]
        set clocked [has_clock_pin $inst]
        lappend candidates [list $clocked [expr {$gap + $rise}] $inst $pin]
    }
    # lsort is stable: by distance first, then cells without a clock pin first.
    foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] {
        lassign $candidate clocked distance inst pin
        set site [[[lindex [[block] getRows] 0] getSite] getWidth]
        set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set away [expr {$centre >= ($bx0 + $bx1) / 2 ? 1 : -1}]
        set bbox [$inst getBBox]
        foreach direction [list $away [expr {-$away}]] {
            for {set sites 1} {$sites <= 8} {incr sites} {
                set dx [expr {$direction * $sites * $site}]
                set gap [expr {$direction > 0 ? [$pin xMin] + $dx - $bx1 : $bx0 - [$pin xMax] - $dx}]
                if {$gap < 2 * $pitch} continue
                if {[sites_free $inst [expr {[$bbox xMin] + $dx}] [expr {[$bbox xMax] + $dx}] \
                        [$bbox yMin] [$bbox yMax]]} {
                    return [list $inst $dx]
                }
            }
        }
    }
    return {}
}

set moves {}
foreach violation $violations {
    lassign $violation type sources box
    set supply 0
    set signals {}
    foreach source [split [string trim $sources]] {
        if {![regexp {^net:(.*)$} $source -> name]} continue
        set net [[block] findNet $name]
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            set supply 1
        } else {
            lappend signals $name
        }
    }
    if {!$supply} continue
    foreach name $signals {
        set move [plan_move $name $box]
        if {$move eq {}} {
            error "route_fix: no free site moves a pin of $name away from $box"
        }
        # Each move is planned from the cell's place before any move, so a
        # second violation at the same pin would move the cell again, into
        # sites that the plan did not check. Run 21 left two violations at
        # one pin, the cell moved two sites, and the router stopped on a
        # neighbour's pin without an access point (DRT-1231).
        set inst [lindex $move 0]
        if {[lsearch -exact [lmap planned $moves {lindex $planned 0}] $inst] >= 0} {
            puts "route_fix: [$inst getName] already moves for an earlier violation"
            continue
        }
        lappend moves $move
    }
}

if {[llength $violations] == 0} {
    puts "route_fix: no violation left by the detailed router"
} elseif {[llength $names] == 0} {
    error "route_fix: [llength $violations] violations name no signal net to route again"
} else {
    # Every route session of this stage in runs 21 and 22 stopped with
    # DRT-1231 at the SE pin of a scan flop whose net had kept its wires, a
    # different flop in each session. It stopped in the same way with no
    # cell moved, and with the detailed route's own access points kept
    # (detailed_route -no_pin_access), so neither the moves nor the pin
    # access analysis is the cause. With the wires of every net that
    # reaches an SE pin (scan flops and clock gates) removed as well, and
    # those nets routed again from new global-route guides, run 22's
    # database routed with no violation left.
    set scan_enable_nets 0
    foreach inst [[block] getInsts] {
        set iterm [$inst findITerm SE]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] in $names} continue
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        lappend names [$net getName]
        incr scan_enable_nets
    }
    if {$scan_enable_nets == 0} {
        error "route_fix: no SE pin is on a net"
    }
    puts "route_fix: $scan_enable_nets nets of SE pins routed again"

    foreach {layer adjustment} $route(adjustment) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_global_routing_layer_adjustment M4 0.15
    global_route -start_incremental
    foreach move $moves {
        lassign $move inst dx
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $dx}] $y
        puts "route_fix: [$inst getName] moved by [microns $dx] um to [microns [expr {$x + $dx}]] [microns $y]"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
            if {[$net getName] ni $names} {
                lappend names [$net getName]
            }
        }
    }
    foreach name $names {
        set net [[block] findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "route_fix: wires of $name removed"
    }
    global_route -end_incremental

    set handle [open $build/5_2_route_fix_nets.txt w]
    puts $handle [join $names \n]
    close $handle
    set handle [open $build/5_2_route_fix_moves.txt w]
    puts $handle [join [lmap move $moves {list [[lindex $move 0] getName] [lindex $move 1]}] \n]
    close $handle
    write_stage 5_2_route_fix_prep
    exit
}

estimate_parasitics -global_routing
stage_status route_fix "drc 0 cells_moved 0 nets_rerouted 0"
write_stage 5_2_route_fix
