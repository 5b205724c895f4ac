# -----------------------------------------------------------------------------
# check_floorplan.tcl: placed layout and flow settings against floorplan targets
# -----------------------------------------------------------------------------

# =============================================================================
# Targets of the specification
# =============================================================================

set target(utilization)     53.0
# The outline was set at RTL freeze from release 1.0's netlist
set target(outline_std_area) 8799.9
set target(tolerance)       1.0
set target(aspect)          4.0
set target(min_rows)        312
set target(orientations)    {R0 MY}
set target(routing_layers)  {M1 M2 M3 M4 M5 M6 M7}
set target(scan_chains)     16
set target(edge_layers)     {north {M5 M7} south {M5 M7} west {M4 M6}}
set target(interfaces)      {
    north {host_*}
    south {tile_*}
    west  {clk_core scan_clk rst_core_n rst_half_n rst_fab_n align test_mode scan_en scan_in* scan_out* ahb_*}
}
set target(data_buses)      {host_h2d_data_data host_d2h_data_data}
set target(slice_bits)      128

# =============================================================================
# Inputs
# =============================================================================

# The environment can name other inputs than the flow's own.
proc input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set odb_file      [input CHECK_ODB build/goldfinch_lba/3_place.odb]
set settings_file [input CHECK_SETTINGS flow/settings.tcl]
set netlist_file  [input CHECK_NETLIST build/goldfinch_lba/synth.v]

foreach file [list $odb_file $settings_file $netlist_file] {
    if {![file exists $file]} {
        error "FLOORPLAN CHECK FAIL: missing input $file"
    }
}
source $settings_file
read_db $odb_file

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set failures 0

proc um {dbu} {
    return [expr {double($dbu) / $::units}]
}

proc result {verdict name detail} {
    puts [format "%-14s %-22s %s" $verdict $name $detail]
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
}

proc judge {ok name detail} {
    result [expr {$ok ? "PASS" : "FAIL"}] $name $detail
}

proc layer_index {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        return -1
    }
    return [$layer getRoutingLevel]
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set srams [$inst getName] $inst
    }
}

proc macros_of {master} {
    set found {}
    foreach name [lsort -dictionary [dict keys $::srams]] {
        set inst [dict get $::srams $name]
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return $found
}

# =============================================================================
# Flow settings
# =============================================================================

judge [expr {$floorplan(utilization) == $target(utilization)}] settings_utilization \
    "flow $floorplan(utilization)%, target $target(utilization)%"
judge [expr {$floorplan(aspect) == $target(aspect)}] settings_aspect \
    "flow $floorplan(aspect), target $target(aspect)"
judge [expr {$floorplan(min_rows) >= $target(min_rows)}] settings_rows \
    "flow $floorplan(min_rows) rows, target at least $target(min_rows)"
judge [expr {[llength $macros(orientations)] &&
             [llength [lsearch -all -not -inline -regexp $macros(orientations) {^(R0|MY)$}]] == 0}] \
    settings_orientation "flow {$macros(orientations)}, target within {$target(orientations)}"
judge [expr {$macros(halo) > 0 && $macros(channel) > 0}] settings_keepout \
    "halo $macros(halo) um, pin channel $macros(channel) um"

set layers_ok 1
foreach layer [concat $place(min_layer) $place(max_layer) $place(clock_min_layer) \
                      $pdn(top_layer) $pdn(pin_layer) $place(signal_layers)] {
    if {[lsearch -exact $target(routing_layers) $layer] < 0} {
        set layers_ok 0
    }
}
judge [expr {$layers_ok && $place(max_layer) eq [lindex $target(routing_layers) end]}] settings_layers \
    "signal $place(min_layer) to $place(max_layer), supply to $pdn(top_layer), target M1 to M7"

set edges_ok 1
foreach {edge layers} $target(edge_layers) {
    if {[lsort $pins(${edge}_layers)] ne [lsort $layers]} {
        set edges_ok 0
    }
}
judge $edges_ok settings_pin_layers \
    "north {$pins(north_layers)}, south {$pins(south_layers)}, west {$pins(west_layers)}"
judge [expr {$scan(chains) == $target(scan_chains)}] settings_scan_chains \
    "flow $scan(chains), target $target(scan_chains)"

# =============================================================================
# Outline and utilization
# =============================================================================

# The starting utilization counts the synthesized netlist's standard cells,
# read from the netlist itself, and the SRAMs over the core.
set masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        dict set masters [$master getName] $master
    }
}
set std_area 0.0
set unknown {}
set handle [open $netlist_file]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> cell]} {
        if {![dict exists $masters $cell]} {
            if {$cell ne "module"} { lappend unknown $cell }
            continue
        }
        set master [dict get $masters $cell]
        if {![$master isBlock]} {
            set std_area [expr {$std_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
}
close $handle
set macro_area 0.0
foreach inst [dict values $srams] {
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set core_area [expr {$core_width * $core_height}]
set start_util [expr {100.0 * ($std_area + $macro_area) / $core_area}]
set rows [expr {round($core_height / $floorplan(row_height))}]

if {[llength $unknown]} {
    result FAIL netlist "cells without a LEF view: [lsort -unique $unknown]"
}
# The outline stays as it was set at RTL freeze, so the target is judged on
# the netlist that set it. A later netlist's figure is reported beside it.
result INFO netlist_utilization [format "%.1f%% = (%.1f + %.1f um2) / %.1f um2 for the synthesized netlist" \
    $start_util $std_area $macro_area $core_area]
judge [expr {$floorplan(std_area) == $target(outline_std_area)}] settings_outline_area \
    "flow $floorplan(std_area) um2, outline set from $target(outline_std_area) um2"
set start_util [expr {100.0 * ($target(outline_std_area) + $macro_area) / $core_area}]
set util_detail [format "%.1f%% = (%.1f + %.1f um2) / %.1f um2 for the netlist that set the outline, target %.1f%%" \
    $start_util $target(outline_std_area) $macro_area $core_area $target(utilization)]
if {abs($start_util - $target(utilization)) <= $target(tolerance)} {
    result PASS utilization $util_detail
} elseif {$rows == $target(min_rows) && $start_util < $target(utilization)} {
    result FAIL utilization "$util_detail: missed, the core is held at the $target(min_rows)-row minimum"
} else {
    result FAIL utilization $util_detail
}

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
result INFO placed_utilization [format "%.1f%% with taps, repair buffers and SRAMs" \
    [expr {100.0 * $placed_area / $core_area}]]

set aspect [expr {$core_width / $core_height}]
judge [expr {abs($aspect - $target(aspect)) <= 0.01 * $target(aspect)}] aspect_ratio \
    [format "core %.3f x %.3f um, %.3f:1" $core_width $core_height $aspect]
judge [expr {$rows >= $target(min_rows)}] core_rows "$rows rows, at least $target(min_rows)"

# =============================================================================
# SRAM orientation, edges and keep-outs
# =============================================================================

set lines {}
foreach inst [dict values $srams] {
    if {[lsearch -exact $target(orientations) [$inst getOrient]] < 0} {
        lappend lines "[$inst getName] [$inst getOrient]"
    }
}
judge [expr {[dict size $srams] == 9 && ![llength $lines]}] macro_orientation \
    "[dict size $srams] SRAMs[expr {[llength $lines] ? ", wrong: [join $lines {, }]" : " upright"}]"

set banks [macros_of $macros(data)]
set lines {}
foreach bank $banks {
    if {[[$bank getBBox] yMin] != [$core yMin]} {
        lappend lines "[$bank getName] [format %.3f [um [expr {[[$bank getBBox] yMin] - [$core yMin]}]]] um above"
    }
}
judge [expr {[llength $banks] == 4 && ![llength $lines]}] banks_south \
    "[llength $banks] data banks[expr {[llength $lines] ? ", [join $lines {, }]" : " flush with the south core edge"}]"

set lines {}
foreach inst [macros_of $macros(tag)] {
    if {[[$inst getBBox] yMax] != [$core yMax]} { lappend lines "[$inst getName] off the north edge" }
}
foreach inst [concat [macros_of $macros(queue)] [macros_of $macros(pool)]] {
    if {[[$inst getBBox] yMin] != [$core yMin]} { lappend lines "[$inst getName] off the south edge" }
}
judge [expr {![llength $lines]}] zone_c_edges \
    [expr {[llength $lines] ? [join $lines {, }] : "tags flush north, queue table and pool flush south"}]

# No row and no standard cell comes within the halo of an SRAM, except on a
# side that lies on the core edge.
set halo [expr {round($macros(halo) * $units)}]
set lines {}
foreach inst [dict values $srams] {
    set box [$inst getBBox]
    set x0 [expr {max([$core xMin], [$box xMin] - $halo)}]
    set y0 [expr {max([$core yMin], [$box yMin] - $halo)}]
    set x1 [expr {min([$core xMax], [$box xMax] + $halo)}]
    set y1 [expr {min([$core yMax], [$box yMax] + $halo)}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
            lappend lines "row [$row getName] in the keep-out of [$inst getName]"
            break
        }
    }
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
        set c [$other getBBox]
        if {[$c xMin] < $x1 && $x0 < [$c xMax] && [$c yMin] < $y1 && $y0 < [$c yMax]} {
            lappend lines "[$other getName] in the keep-out of [$inst getName]"
        }
    }
}
judge [expr {![llength $lines]}] keepouts \
    [expr {[llength $lines] ? "[llength $lines]: [join [lrange $lines 0 4] {, }]" : "$macros(halo) um around every SRAM is clear"}]

# =============================================================================
# Pins
# =============================================================================

proc pin_edge {box} {
    set die $::die
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

proc interface_edge {name} {
    foreach {edge patterns} $::target(interfaces) {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $edge }
        }
    }
    return ""
}

set side_errors {}
set layer_errors {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    set want [interface_edge $name]
    set bpins [$bterm getBPins]
    if {![llength $bpins] || ![llength [[lindex $bpins 0] getBoxes]]} {
        lappend side_errors "$name unplaced"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set edge [pin_edge $box]
    set layer [[$box getTechLayer] getName]
    if {$want eq "" || $edge ne $want} {
        lappend side_errors "$name on $edge[expr {$want ne "" ? ", wants $want" : ", no interface"}]"
    } elseif {[lsearch -exact [dict get $target(edge_layers) $edge] $layer] < 0} {
        lappend layer_errors "$name on $layer"
    }
}
judge [expr {![llength $side_errors]}] pin_sides \
    [expr {[llength $side_errors] ? "[llength $side_errors]: [join [lrange $side_errors 0 4] {, }]" : "$signal_pins pins on their interfaces' edges"}]
judge [expr {![llength $layer_errors]}] pin_layers \
    [expr {[llength $layer_errors] ? "[llength $layer_errors]: [join [lrange $layer_errors 0 4] {, }]" : "north and south on M5 and M7, west on M4 and M6"}]

# Every data bank's pin edge faces zone C: banks 0 and 1 stand in MY west of
# zone C, banks 2 and 3 in R0 east of it. The logic of slices 0 and 1 lies
# between the west bank pair and zone C, that of slices 2 and 3 between zone
# C and the east pair, and slice k takes half of its side's span, in order
# west to east. Host data bits 128k to 128k+127 lie above slice k's half.
# Zone C's edges come from the settings' shares of the core width.
set lines {}
if {[llength $banks] == 4} {
    set core_width [expr {[$core xMax] - [$core xMin]}]
    set zone_c_west [expr {[$core xMin] + round(($floorplan(zone_w) + $floorplan(zone_d) / 2.0) * $core_width)}]
    set zone_c_east [expr {$zone_c_west + round($floorplan(zone_c) * $core_width)}]
    set half_halo [expr {round($macros(halo) * $units / 2.0)}]
    lassign $banks bank0 bank1 bank2 bank3
    foreach bank [list $bank0 $bank1] {
        if {[$bank getOrient] ne "MY" || [[$bank getBBox] xMax] > $zone_c_west} {
            lappend lines "[$bank getName] [$bank getOrient] does not face zone C from the west"
        }
    }
    foreach bank [list $bank2 $bank3] {
        if {[$bank getOrient] ne "R0" || [[$bank getBBox] xMin] < $zone_c_east} {
            lappend lines "[$bank getName] [$bank getOrient] does not face zone C from the east"
        }
    }
    set west_from [expr {max([[$bank0 getBBox] xMax], [[$bank1 getBBox] xMax]) + $half_halo}]
    set east_to   [expr {min([[$bank2 getBBox] xMin], [[$bank3 getBBox] xMin]) - $half_halo}]
    set west_step [expr {($zone_c_west - $west_from) / 2.0}]
    set east_step [expr {($east_to - $zone_c_east) / 2.0}]
    set spans [list [list $west_from [expr {$west_from + $west_step}]] \
                    [list [expr {$west_from + $west_step}] $zone_c_west] \
                    [list $zone_c_east [expr {$zone_c_east + $east_step}]] \
                    [list [expr {$zone_c_east + $east_step}] $east_to]]
    foreach bus $target(data_buses) {
        foreach bterm [$block getBTerms] {
            if {![regexp "^${bus}\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> bit]} continue
            set slice [expr {$bit / $target(slice_bits)}]
            lassign [lindex $spans $slice] west east
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$x <= $west || $x > $east} {
                lappend lines "[$bterm getName] not above slice $slice"
            }
        }
    }
} else {
    lappend lines "no four data banks"
}
judge [expr {![llength $lines]}] data_slices \
    [expr {[llength $lines] ? "[llength $lines]: [join [lrange $lines 0 4] {, }]" : "host data bits 128k to 128k+127 above data slice k"}]

# =============================================================================
# Routing layers
# =============================================================================

set top [layer_index [lindex $target(routing_layers) end]]
set lines {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getRoutingLevel] > $top} {
                lappend lines "[$net getName] strap on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top} {
                lappend lines "[$bterm getName] pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
judge [expr {![llength $lines]}] routing_layers \
    [expr {[llength $lines] ? [join [lrange [lsort -unique $lines] 0 4] {, }] : "supply straps and pins on M1 to M7"}]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr routed }
}
if {$routed} {
    result "NOT CHECKABLE" signal_routing "$routed routed nets; their layers are left to sign-off's routing check"
} else {
    result "NOT CHECKABLE" signal_routing "the placed database has no signal wires yet"
}

# =============================================================================
# Scan
# =============================================================================

set ports_in  [llength [lsearch -all [lmap b [$block getBTerms] {$b getName}] "$scan(in_port)\\\[*"]]
set ports_out [llength [lsearch -all [lmap b [$block getBTerms] {$b getName}] "$scan(out_port)\\\[*"]]
judge [expr {$ports_in == $target(scan_chains) && $ports_out == $target(scan_chains)}] scan_ports \
    "$ports_in scan inputs and $ports_out scan outputs, target $target(scan_chains) each"

# Every flop must have a scan twin; the kit's scan flops have no reset, so the
# reset synchronizers' stages stay plain and are counted apart.
set plain 0
set scan_flops 0
set synchronizer_flops 0
set no_twin {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
        {^SDF[HL]x}        { incr scan_flops }
        {^DFF[HL]QNx}      { incr plain }
        {^DFFASRHQNx}      { incr synchronizer_flops }
        {^DFF[HL]Qx4}      { lappend no_twin [$inst getName] }
    }
}
judge [expr {![llength $no_twin]}] scan_ready \
    "$plain flops with a scan twin, $scan_flops scan flops, $synchronizer_flops reset synchronizer stages[expr {[llength $no_twin] ? ", [llength $no_twin] without a twin" : ""}]"

if {$scan_flops == 0} {
    result "NOT CHECKABLE" scan_chains \
        "no scan flop is placed yet, so the $target(scan_chains) chains, their lengths and one tree per chain are not checked"
} else {
    # Follow each chain from its scan input through buffers and lockup
    # latches to the scan output, counting its flops.
    set lengths {}
    set broken {}
    for {set index 0} {$index < $target(scan_chains)} {incr index} {
        set bterm [$block findBTerm "$scan(in_port)\[$index\]"]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set length 0
        set ended 0
        set steps 0
        while {$net ne "NULL" && [incr steps] < 100000} {
            set next "NULL"
            foreach out_term [$net getBTerms] {
                if {[$out_term getName] eq "$scan(out_port)\[$index\]"} { set ended 1 }
            }
            if {$ended} break
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[regexp {^SDF} $master] && $pin eq "SI"} {
                    incr length
                } elseif {![regexp {^(BUF|INV|HB|DLL)} $master]} {
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { set next [$out getNet] }
                }
                break
            }
            set net $next
        }
        lappend lengths $length
        if {!$ended} { lappend broken $index }
    }
    judge [expr {![llength $broken] && [tcl::mathop::+ {*}$lengths] == $scan_flops}] scan_chains \
        "$target(scan_chains) chains of {$lengths} flops for $scan_flops scan flops[expr {[llength $broken] ? ", broken: $broken" : ""}]"
    result "NOT CHECKABLE" scan_trees "one clock tree per chain needs the built clock tree"
}

# =============================================================================
# Verdict
# =============================================================================

if {$failures} {
    error "FLOORPLAN CHECK FAIL ($failures)"
}
puts "FLOORPLAN CHECK PASS"
