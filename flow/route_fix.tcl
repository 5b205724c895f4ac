# -----------------------------------------------------------------------------
# route_fix.tcl: route again the nets of the detailed router's last violations
# -----------------------------------------------------------------------------

# The detailed route stops after its last pass with whatever it has left. Run
# 15 left one M3 spacing violation between a signal wire and a VDD via pad
# after its fourteenth pass. This stage takes the signal nets named in the
# router's report, removes their wires, gives them new global-route guides
# and routes them again, with every other wire kept. With no violation left
# the database passes through unchanged.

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

read_stage 5_2_route
set ::clock_tree_built 1
read_flow_constraints
set_backend_rc
set_thread_count $route(threads)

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

if {[llength $violations] == 0} {
    puts "route_fix: no violation left by the detailed router"
    set left 0
} elseif {[llength $names] == 0} {
    error "route_fix: [llength $violations] violations name no signal net to route again"
} else {
    foreach {layer adjustment} $route(adjustment) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_global_routing_layer_adjustment M4 0.15
    global_route -start_incremental
    foreach name $names {
        set net [[block] findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "route_fix: wires of $name removed"
    }
    global_route -end_incremental
    detailed_route \
        -output_drc $new_report \
        -droute_end_iter $route(end_iteration) \
        -verbose 1
    if {![design_is_routed]} {
        error "route_fix: nets remain unrouted"
    }
    set left [count_violations $new_report]
}

estimate_parasitics -global_routing
stage_status route_fix "drc $left nets_rerouted [llength $names]"
write_stage 5_2_route_fix
