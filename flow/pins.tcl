# -----------------------------------------------------------------------------
# pins.tcl: pin placement by interface and edge
# -----------------------------------------------------------------------------

source flow/common.tcl

read_stage 2_2_macros

lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [zone_edges] core_west zone_c_west zone_c_east core_east slice_width
set middle [expr {($zone_c_west + $zone_c_east) / 2.0}]

# Ports matching a pattern, bus bits in index order
proc ports {pattern {except {}}} {
    set names {}
    foreach bterm [[block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && ![string match $except $name]} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

# Track position nearest to a coordinate, on a layer's preferred grid
proc on_track {layer coordinate} {
    set tech_layer [[[block] getTech] findLayer $layer]
    set grid [[block] findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set index [expr {round(([dbu $coordinate] - $origin) / double($step))}]
    return [microns [expr {$origin + $index * $step}]]
}

# Spreads pins evenly over a span of one edge, alternating the edge's layers.
proc spread_pins {names edge from to layers} {
    global pins die_x1 die_y1
    set count [llength $names]
    if {!$count} {
        error "no pins for the $edge edge between $from and $to um"
    }
    set step [expr {($to - $from) / $count}]
    set used {}
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [on_track $layer [expr {$from + ($index + 0.5) * $step}]]
        if {[dict exists $used $layer,$along]} {
            error "pins [dict get $used $layer,$along] and $name share a $layer track at $along um"
        }
        dict set used $layer,$along $name
        set width [microns [[[[block] getTech] findLayer $layer] getWidth]]
        set half [expr {$pins(length) / 2.0}]
        switch $edge {
            north { set location [list $along [expr {$die_y1 - $half}]]; set size [list $width $pins(length)] }
            south { set location [list $along $half];                     set size [list $width $pins(length)] }
            west  { set location [list $half $along];                     set size [list $pins(length) $width] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
    puts [format "%-6s %4d pins %9.3f to %9.3f um on %s" $edge $count $from $to $layers]
}

# =============================================================================
# North edge: host port
# =============================================================================

# Host data bits 128k to 128k+127 of both directions sit above the logic of
# data slice k, between its bank pair and zone C.
set bits $pins(data_slice_bits)
for {set slice 0} {$slice < $pins(data_slices)} {incr slice} {
    set names {}
    for {set bit [expr {$slice * $bits}]} {$bit < ($slice + 1) * $bits} {incr bit} {
        foreach bus $pins(data_buses) {
            lappend names "$bus\[$bit\]"
        }
    }
    lassign [slice_edges $slice] from to
    spread_pins $names north [expr {$from + 0.5}] [expr {$to - 0.5}] $pins(north_layers)
}

set control {}
foreach name [ports host_*] {
    if {[lsearch -exact $pins(data_buses) [regsub {\[.*$} $name ""]] < 0} {
        lappend control $name
    }
}
spread_pins $control north $zone_c_west $zone_c_east $pins(north_layers)

# =============================================================================
# South edge: tile port
# =============================================================================

# The tile port's clk_half registers lie along the south edge of zone C, west
# of the queue table and pool row.
spread_pins [ports tile_*] south $zone_c_west $middle $pins(south_layers)

# =============================================================================
# West edge: clocks, resets, align, test and AHB-Lite
# =============================================================================

# The clock entry sits at mid-height, beside the dividers and clock muxes.
set mid_y [expr {($core_y0 + $core_y1) / 2.0}]
spread_pins {clk_core scan_clk} west [expr {$mid_y - 1.0}] [expr {$mid_y + 1.0}] [lrange $pins(west_layers) end end]

spread_pins [ports ahb_*] west [expr {$core_y0 + 1.0}] [expr {$mid_y - 3.0}] $pins(west_layers)

set upper [concat {rst_core_n rst_half_n rst_fab_n align test_mode scan_en} [ports scan_in*] [ports scan_out*]]
spread_pins $upper west [expr {$mid_y + 3.0}] [expr {$core_y1 - 1.0}] $pins(west_layers)

# =============================================================================
# Every port placed
# =============================================================================

set unplaced {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    flow_fail "pins without a place" $unplaced
}
puts "check: all [llength [[block] getBTerms]] pins placed"

write_stage 2_3_pins
