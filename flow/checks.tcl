# -----------------------------------------------------------------------------
# checks.tcl: checks that stop the flow
# -----------------------------------------------------------------------------

# Each check prints what it found and stops the stage with an error.
proc flow_fail {check lines} {
    foreach line [lrange $lines 0 49] {
        puts "  $line"
    }
    if {[llength $lines] > 50} {
        puts "  ... [expr {[llength $lines] - 50}] more"
    }
    error "FLOW CHECK FAILED: $check ([llength $lines])"
}

# =============================================================================
# Constraints
# =============================================================================

# A constraint whose query matches nothing is only a warning in OpenSTA, so
# every warning while the SDC is read stops the flow.
proc read_checked_sdc {sdc} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        flow_fail "constraints in $sdc do not read" [list $message]
    }
    set warnings [lsearch -all -inline -regexp [split $text \n] {WARNING|Warning|ERROR|Error}]
    if {[llength $warnings]} {
        flow_fail "constraints in $sdc match nothing or do not apply" $warnings
    }
    puts "check: every constraint in $sdc matches"
}

# Clock sinks behind a clock gate whose test enable is held at 1 in this mode.
# OpenSTA passes no edge through such a gate, so their paths are untimed in
# the flow while sign-off times them.
proc gated_sinks {} {
    set sinks {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![string match ICG* [$master getName]]} continue
        set test_pin [get_pins -quiet [$inst getName]/SE]
        if {[sta::pin_sim_logic_value $test_pin] ne "1"} continue
        set waiting [list [[$inst findITerm GCLK] getNet]]
        while {[llength $waiting]} {
            set waiting [lassign $waiting net]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set name [[$load getMaster] getName]
                if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
                    foreach out [$load getITerms] {
                        if {[$out isOutputSignal]} { lappend waiting [$out getNet] }
                    }
                } else {
                    dict set sinks [$load getName] 1
                }
            }
        }
    }
    return $sinks
}

proc unconstrained_findings {} {
    set found {}
    foreach {kind flags} {
        "register clock pins without a clock"  {0 0 0 1 0 0 0}
        "unconstrained endpoints"              {0 0 0 0 1 0 0}
        "combinational loops"                  {0 0 0 0 0 1 0}
        "generated clocks without a source"    {0 0 0 0 0 0 1}
    } {
        foreach finding [sta::check_timing_cmd {*}$flags] {
            foreach item [lrange $finding 1 end] {
                lappend found [list $kind $item]
            }
        }
    }
    return $found
}

# Every endpoint is timed (check_setup). An endpoint that OpenSTA lists only
# because its sole path starts at an asynchronous input is timed by that
# input's set_max_delay. In shift mode, endpoints that only a gated sink
# launches or captures are left to sign-off and counted.
proc check_constrained {mode} {
    set bounded 0
    set excused 0
    set sinks [expr {$mode eq "func" ? {} : [gated_sinks]}]
    set lines {}
    foreach finding [unconstrained_findings] {
        lassign $finding kind item
        set pin [get_pins -quiet $item]
        if {$kind eq "unconstrained endpoints" && $pin ne "" &&
            [llength [find_timing_paths -to $pin -path_delay max]]} {
            incr bounded
        } elseif {$mode ne "func" && [behind_gated_sink $item $sinks]} {
            incr excused
        } else {
            lappend lines "$kind: $item"
        }
    }
    if {[llength $lines]} {
        flow_fail "unconstrained in mode $mode" $lines
    }
    puts "check: no unconstrained endpoint in mode $mode ($bounded bounded by set_max_delay,\
        $excused behind test-enabled clock gates left to sign-off)"
}

proc behind_gated_sink {item sinks} {
    set pin [get_pins -quiet $item]
    if {$pin eq ""} {
        return 0
    }
    if {[dict exists $sinks [get_full_name [get_cells -of_objects $pin]]]} {
        return 1
    }
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[get_property $start is_port]} continue
        if {[dict exists $sinks [get_full_name [get_cells -of_objects $start]]]} {
            return 1
        }
    }
    return 0
}

# =============================================================================
# Macros
# =============================================================================

# Every SRAM is fixed inside the core, on the placement grid, in an upright
# orientation and clear of every other SRAM.
proc check_macro_placement {} {
    set block [block]
    set core [$block getCoreArea]
    set grid [expr {round([[$block getTech] getManufacturingGrid])}]
    set site [dbu $::floorplan(site_width)]
    set row [dbu $::floorplan(row_height)]
    set lines {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    if {![llength $macros]} {
        flow_fail "macro placement" [list "no SRAM instance in the design"]
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            lappend lines "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend lines "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend lines "$name is off the manufacturing grid"
        }
        if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
            lappend lines "$name is off the site and row grid"
        }
        if {[$inst getOrient] ni $::macros(orientations)} {
            lappend lines "$name has orientation [$inst getOrient]"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[string compare [$first getName] [$second getName]] >= 0} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend lines "[$first getName] overlaps [$second getName]"
            }
        }
    }
    if {[llength $lines]} {
        flow_fail "illegal macro placement" $lines
    }
    puts "check: [llength $macros] SRAMs legally placed"
}

# =============================================================================
# Supplies
# =============================================================================

# Every supply pin of every instance is on VDD or VSS, and each net reaches
# its block pins through the grid.
proc check_supplies {{grid 1}} {
    set lines {}
    foreach inst [[block] getInsts] {
        foreach mterm [[$inst getMaster] getMTerms] {
            set type [$mterm getSigType]
            if {$type ni {POWER GROUND}} continue
            set iterm [$inst getITerm $mterm]
            set net [$iterm getNet]
            set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL"} {
                lappend lines "[$inst getName]/[$mterm getName] is unconnected"
            } elseif {[$net getName] ne $want} {
                lappend lines "[$inst getName]/[$mterm getName] is on [$net getName]"
            }
        }
    }
    if {[llength $lines]} {
        flow_fail "unconnected supply pins" $lines
    }
    if {$grid} {
        foreach net {VDD VSS} {
            if {[catch {check_power_grid -net $net} message] || !$message} {
                flow_fail "power grid" [list "$net fails check_power_grid: $message"]
            }
        }
    }
    puts "check: every supply pin connected[expr {$grid ? ", grid complete" : ""}]"
}

# Every followpin rail on the layer reaches a via stack up to the straps at
# least once per reach (um), counted from each end of the rail and between
# stacks. pdngen drops a stack without a message where a keep-out touches
# it, and check_power_grid passes as long as the rail has a stack anywhere.
proc check_rail_vias {layer reach} {
    set limit [dbu $reach]
    set count 0
    set lines {}
    foreach name {VDD VSS} {
        set net [[block] findNet $name]
        set rails {}
        set stacks {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    if {[[$via getBottomLayer] getName] eq $layer} {
                        dict lappend stacks [expr {([$box yMin] + [$box yMax]) / 2}] \
                            [expr {([$box xMin] + [$box xMax]) / 2}]
                    }
                } elseif {[[$box getTechLayer] getName] eq $layer &&
                          [$box getWireShapeType] eq "FOLLOWPIN"} {
                    lappend rails [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMax]]
                }
            }
        }
        foreach rail $rails {
            lassign $rail x0 y x1
            incr count
            set points [list $x0]
            if {[dict exists $stacks $y]} {
                foreach x [lsort -integer [dict get $stacks $y]] {
                    if {$x >= $x0 && $x <= $x1} {
                        lappend points $x
                    }
                }
            }
            lappend points $x1
            foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
                if {$to - $from > $limit} {
                    lappend lines [format "%s rail on %s at y %.3f: %.3f um without a stack from x %.3f to %.3f" \
                        $name $layer [microns $y] [microns [expr {$to - $from}]] [microns $from] [microns $to]]
                }
            }
        }
    }
    if {[llength $lines]} {
        flow_fail "rails without via stacks" $lines
    }
    puts "check: each of $count $layer rails reaches a via stack every $reach um"
}
