# -----------------------------------------------------------------------------
# eco_common.tcl: signal wires beside the clock trunk, for the ECO stages
# -----------------------------------------------------------------------------

# Sourced by the eco-route and eco-hold stages after backend_common.tcl.

# The rule that the tree stage gives the trunk nets, and the rule that the
# ECO stages give the signal nets that they route again.
set cts(trunk_rule) clock_trunk
set cts(keep_rule)  trunk_keep

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc is_signal {net} {
    return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}]
}

# The routing layers of the trunk's rule, from the first to the last named.
proc trunk_layers {} {
    lassign [split [lindex $::cts(trunk_spacing_rule) 0] :] first last
    set layers {}
    set inside 0
    foreach layer [[[block] getTech] getLayers] {
        if {[$layer getName] eq $first} {
            set inside 1
        }
        if {$inside && [$layer getType] eq "ROUTING"} {
            lappend layers [$layer getName]
        }
        if {[$layer getName] eq $last} break
    }
    return $layers
}

# Every shape of a net's wire on the given layers, as {layer x0 y0 x1 y1}.
proc wire_shapes {net layers} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} continue
            set layer [[$item cget -layer] getName]
            if {$layer in $layers} {
                lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

# Signal shapes on the trunk's layers whose gap to a shape of a net under
# the trunk's rule (cts(trunk_rule)) is under the rule's spacing, measured
# edge to edge: the count of such shapes and the names of both nets of each.
proc near_trunk {} {
    set layers [trunk_layers]
    set keep [dbu [lindex $::cts(trunk_spacing_rule) 1]]
    set trunk_shapes {}
    foreach net [[block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq $::cts(trunk_rule)} {
            foreach shape [wire_shapes $net $layers] {
                lappend trunk_shapes [list [$net getName] {*}$shape]
            }
        }
    }
    if {![llength $trunk_shapes]} {
        error "near_trunk: no wire of a net with rule $::cts(trunk_rule) on $layers"
    }
    set near 0
    set names {}
    foreach net [[block] getNets] {
        if {![is_signal $net]} continue
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq $::cts(trunk_rule)} continue
        foreach shape [wire_shapes $net $layers] {
            lassign $shape layer x0 y0 x1 y1
            foreach trunk $trunk_shapes {
                lassign $trunk trunk_name trunk_layer tx0 ty0 tx1 ty1
                if {$trunk_layer ne $layer} continue
                set dx [expr {max($tx0 - $x1, $x0 - $tx1, 0)}]
                set dy [expr {max($ty0 - $y1, $y0 - $ty1, 0)}]
                if {$dx >= $keep || $dy >= $keep || ($dx > 0 && $dy > 0)} continue
                foreach name [list [$net getName] $trunk_name] {
                    if {$name ni $names} {
                        lappend names $name
                    }
                }
                incr near
            }
        }
    }
    return [list $near $names]
}

# The detailed router keeps a net under a non-default rule at the rule's
# spacing from its neighbours when it routes that net, but a signal net
# routed again beside a trunk wire got only the default spacing from it
# (runs 23 and 26: ten and fourteen M6 markers against the 0.072 um that a
# wire wider than 0.033 um needs). Each signal net found beside the trunk
# takes the trunk's spacing on the trunk's layers at the default width
# (rule cts(keep_rule)), so that the router keeps it from the wide wires
# itself. Given to all 362 nets that run 28's eco-route stage routed again,
# SE nets included, the rule crowded M6: the route still had 21 violations
# there after eight passes of up to nine minutes. Returns the number of nets
# given the rule.
proc keep_from_trunk {names} {
    set rule [[block] findNonDefaultRule $::cts(keep_rule)]
    if {$rule eq "NULL"} {
        set widths {}
        set spacings {}
        foreach name [trunk_layers] {
            set layer [[[block] getTech] findLayer $name]
            lappend widths $name [microns [$layer getWidth]]
            lappend spacings $name [lindex $::cts(trunk_spacing_rule) 1]
        }
        create_ndr -name $::cts(keep_rule) -width $widths -spacing $spacings
    }
    set given 0
    foreach name $names {
        set net [[block] findNet $name]
        if {![is_signal $net] || [$net getNonDefaultRule] ne "NULL"} continue
        assign_ndr -ndr $::cts(keep_rule) -net $name
        incr given
    }
    return $given
}

# After a stage's detailed route, the signal nets that it left with a shape
# beside the trunk take the trunk-spacing rule and lose their wires, the
# database goes back to the stage's prepared file, and the session exits
# with code 4, so that make runs the route session again; this repeats for
# up to cts(keep_rounds) rounds (FLOW_KEEP_ROUND counts them). Clock nets
# are left as they are, so that the clock figures keep their routes. Routed
# again without the rule, nets land beside the trunk again (run 28's
# eco-hold stage: 29 shapes after its route); given the rule before the
# route, one net crowded the strip at the tag macro's north edge (run 28's
# eco-route stage: 11 violations there after 15 passes). The nets keep the
# guides of the stage's global route. Returns the count of shapes left
# beside the trunk when no round follows.
set cts(keep_rounds) 2

proc keep_round {tag prepared nets_file} {
    set round [expr {[info exists ::env(FLOW_KEEP_ROUND)] ? $::env(FLOW_KEEP_ROUND) : 0}]
    lassign [near_trunk] near names
    puts "$tag: $near signal shapes within [lindex $::cts(trunk_spacing_rule) 1] um of a trunk shape after the route, $round rounds beside the trunk before it"
    set again {}
    foreach name $names {
        set net [[block] findNet $name]
        if {![is_signal $net] || [$net getSigType] eq "CLOCK"} continue
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] ne $::cts(keep_rule)} continue
        lappend again $name
    }
    if {![llength $again] || $round >= $::cts(keep_rounds)} {
        return $near
    }
    set given [keep_from_trunk $again]
    set without_guides {}
    foreach name $again {
        set net [[block] findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        if {[llength [$net getGuides]] == 0} {
            lappend without_guides $name
        }
    }
    if {[llength $without_guides]} {
        error "$tag: nets beside the trunk without guides: [lrange $without_guides 0 9]"
    }
    set handle [open $nets_file]
    set listed [split [string trim [read $handle]] \n]
    close $handle
    set handle [open $nets_file a]
    foreach name $again {
        if {$name ni $listed} {
            puts $handle $name
        }
    }
    close $handle
    write_stage [file tail $prepared]
    puts "$tag: round [expr {$round + 1}] beside the trunk, $given signal nets take rule $::cts(keep_rule), [llength $again] lose their wires: [lrange $again 0 9]"
    exit 4
}

# Signal nets under the trunk-spacing rule
proc kept_nets {} {
    set count 0
    foreach net [[block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq $::cts(keep_rule)} {
            incr count
        }
    }
    return $count
}
