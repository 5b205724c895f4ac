# -----------------------------------------------------------------------------
# pin_order.tcl: pin order table of the final database
# -----------------------------------------------------------------------------

source flow/common.tcl

read_db $build/final.odb
file mkdir $build/views

lassign [die_box] die_x0 die_y0 die_x1 die_y1

# Interfaces in table order, each with its pin patterns
set interfaces {
    host   {host_*}
    tile   {tile_*}
    clock  {clk_core scan_clk}
    align  {align}
    reset  {rst_*}
    scan   {test_mode scan_en scan_in* scan_out*}
    ahb    {ahb_*}
    supply {VDD VSS}
}

proc interface_of {name} {
    foreach {interface patterns} $::interfaces {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $interface }
        }
    }
    error "pin $name belongs to no interface"
}

# Edge of a pin shape, and its place along that edge: x on the north and
# south edges, y on the west and east ones. Supply straps lie over the whole
# block and count along x.
proc edge_of {x0 y0 x1 y1} {
    global die_x0 die_y0 die_x1 die_y1
    set tolerance 0.001
    if {abs($y1 - $die_y1) < $tolerance} { return [list north [expr {($x0 + $x1) / 2}]] }
    if {abs($y0 - $die_y0) < $tolerance} { return [list south [expr {($x0 + $x1) / 2}]] }
    if {abs($x0 - $die_x0) < $tolerance} { return [list west  [expr {($y0 + $y1) / 2}]] }
    if {abs($x1 - $die_x1) < $tolerance} { return [list east  [expr {($y0 + $y1) / 2}]] }
    return [list area [expr {($x0 + $x1) / 2}]]
}

# =============================================================================
# Pin shapes
# =============================================================================

set rows {}
foreach bterm [[block] getBTerms] {
    set name      [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    set interface [interface_of $name]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            lassign [edge_of [microns [$box xMin]] [microns [$box yMin]] \
                [microns [$box xMax]] [microns [$box yMax]]] edge position
            lappend rows [list $interface $name $direction $edge $layer $position]
        }
    }
}

# =============================================================================
# Order along each edge
# =============================================================================

# Pins are counted west to east on the north and south edges and south to
# north on the west edge. Each supply net's straps are counted on their own.
set order [dict create]
set counted {}
foreach row [lsort -real -index 5 $rows] {
    lassign $row interface name direction edge layer position
    set group [expr {$edge eq "area" ? "$edge $name" : $edge}]
    dict incr order $group
    lappend counted [concat $row [dict get $order $group]]
}

set lines [list \
    "# $design(top)_pins.txt: pin order written by flow/pin_order.tcl from final.odb" \
    [format "# Die %.3f by %.3f um, positions in um from its south-west corner" \
        [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]] \
    [format "%-9s %-26s %-9s %-6s %-5s %9s %5s" interface pin direction edge layer position order]]
foreach {interface patterns} $interfaces {
    set members [lsearch -all -inline -index 0 -exact $counted $interface]
    foreach row [lsort -index 3 [lsort -real -index 5 $members]] {
        lassign $row interface name direction edge layer position number
        lappend lines [format "%-9s %-26s %-9s %-6s %-5s %9.3f %5d" \
            $interface $name $direction $edge $layer $position $number]
    }
}

set handle [open $build/views/$design(top)_pins.txt w]
puts $handle [join $lines \n]
close $handle
puts "views: $design(top)_pins.txt with [llength $counted] pin shapes"
