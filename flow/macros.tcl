# -----------------------------------------------------------------------------
# macros.tcl: SRAM placement in zones C and D
# -----------------------------------------------------------------------------

source flow/common.tcl

read_stage 2_1_floorplan

lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [zone_edges] core_west zone_c_west zone_c_east core_east slice_width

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
# Data slices: data banks
# =============================================================================

# Every bank's pin edge faces zone C: the banks of slices 0 and 1 stand in MY
# (pins east) as a pair at the west end of the western data slices, and those
# of slices 2 and 3 in R0 (pins west) at the east end of the core. The outer
# bank of each pair faces the back of the inner one across the pin channel.
# The logic of the slices then lies between each pair and zone C, and only
# the outer bank's own nets, and on the west side those of zone W, cross a
# bank. With each slice's logic behind its own bank, run 7 counted up to
# 1,177 nets across one bank column, against about 1,100 free M6 tracks.
lassign $data_banks bank0 bank1 bank2 bank3
set bank_width [macro_width $bank0]
set west_pair  [expr {$zone_c_west - 2 * $slice_width + $macros(halo) / 2.0}]
set east_pair  [expr {$core_east - $macros(halo) / 2.0}]
place_sram $bank0 $west_pair $core_y0 MY ceil
place_sram $bank1 [expr {$west_pair + $bank_width + $macros(bank_channel)}] $core_y0 MY ceil
place_sram $bank3 [expr {$east_pair - $bank_width}] $core_y0 R0
place_sram $bank2 [expr {$east_pair - 2 * $bank_width - $macros(bank_channel)}] $core_y0 R0
foreach slice {0 1 2 3} {
    lassign [slice_edges $slice] from to
    if {$to - $from < 10.0} {
        error "data slice $slice keeps [format %.2f [expr {$to - $from}]] um of logic beside its bank pair"
    }
}

# =============================================================================
# Zone C: tag pair at the north edge
# =============================================================================

# The tags stand back to back just west of the middle of zone C, so that each
# pin edge faces the pipeline on its own side. The south macros start east of
# the middle, so that no column of zone C has a macro at both edges and the
# east-west traffic between the slices and zone C keeps at least the 44 um
# above the south row.
set middle [expr {($zone_c_west + $zone_c_east) / 2.0}]
lassign $tags west_tag east_tag
set tag_y [expr {$core_y1 - [macro_height $west_tag]}]
place_sram $west_tag [expr {$middle - [macro_width $west_tag] - [macro_width $east_tag]}] $tag_y R0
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
if {$x > $zone_c_east} {
    error "south macro row of zone C ends at $x um, past its east edge at $zone_c_east um"
}

check_macro_placement
write_stage 2_2_macros
