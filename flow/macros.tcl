# -----------------------------------------------------------------------------
# macros.tcl: SRAM placement in zones C and D
# -----------------------------------------------------------------------------

source flow/common.tcl

read_stage 2_1_floorplan

lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [zone_edges] core_west zone_c_x zone_d_x core_east slice_width

# Origins snap to the site and row grid of the core, west unless told east.
proc place_sram {inst x y orient {snap floor}} {
    set site $::floorplan(site_width)
    set row  $::floorplan(row_height)
    lassign [core_box] x0 y0
    set x [expr {$x0 + $site * ($snap eq "floor" ? floor(($x - $x0) / $site + 1e-6) : ceil(($x - $x0) / $site - 1e-6))}]
    set y [expr {$y0 + $row * round(($y - $y0) / $row)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "%-40s %-8s %9.3f %8.3f" [$inst getName] $orient $x $y]
}

proc macro_width {inst} {
    return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
    return [microns [[$inst getMaster] getHeight]]
}

set data_banks [macro_instances $macros(data)]
set tags       [macro_instances $macros(tag)]
set queues     [macro_instances $macros(queue)]
set pools      [macro_instances $macros(pool)]

if {[llength $data_banks] != $pins(data_slices) || [llength $tags] != 2 ||
    [llength $queues] != 1 || [llength $pools] != 2} {
    error "expected 4 data banks, 2 tags, 1 queue table and 2 pool halves, found\
        [llength $data_banks], [llength $tags], [llength $queues] and [llength $pools]"
}

# =============================================================================
# Zone D: data banks
# =============================================================================

# Bank k stands upright at the east end of data slice k, flush with the south
# core edge, with its pins facing west into the slice's own logic.
set slice 0
foreach bank $data_banks {
    set east [expr {$zone_d_x + ($slice + 1) * $slice_width}]
    place_sram $bank [expr {$east - [macro_width $bank]}] $core_y0 R0
    incr slice
}

# =============================================================================
# Zone C: tag pair at the north edge
# =============================================================================

# The tags stand back to back at the middle of zone C, so that each pin edge
# faces the pipeline on its own side.
set middle [expr {($zone_c_x + $zone_d_x) / 2.0}]
lassign $tags west_tag east_tag
set tag_y [expr {$core_y1 - [macro_height $west_tag]}]
place_sram $west_tag [expr {$middle - [macro_width $west_tag]}] $tag_y R0
place_sram $east_tag [microns [[$west_tag getBBox] xMax]] $tag_y MY ceil

# =============================================================================
# Zone C: queue table and pool pair at the south edge
# =============================================================================

# East of the middle, each south macro leaves a hold-buffer channel in front
# of its west pin edge.
set x $middle
foreach inst [concat $queues $pools] {
    set x [expr {$x + $macros(channel)}]
    place_sram $inst $x $core_y0 R0
    set x [expr {$x + [macro_width $inst]}]
}
if {$x > $zone_d_x} {
    error "south macro row of zone C ends at $x um, past zone D at $zone_d_x um"
}

check_macro_placement
write_stage 2_2_macros
