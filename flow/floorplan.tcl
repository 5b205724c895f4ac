# -----------------------------------------------------------------------------
# floorplan.tcl: the 4:1 strip outline, rows and tracks
# -----------------------------------------------------------------------------

source flow/common.tcl

read_lef_views
read_liberty_views $libs(timing_corner)
read_verilog $build/synth.v
link_design $design(top)

# =============================================================================
# Areas of the synthesized netlist
# =============================================================================

set std_area   0.0
set macro_area 0.0
set std_cells  0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set std_area [expr {$std_area + $area}]
        incr std_cells
    }
}

# =============================================================================
# Core size
# =============================================================================

# Rows come in multiples of eight (2.16 um), the common pitch of the rows and
# of M4, so that the SRAMs flush with either core edge keep their pins on
# track. Of the two nearest row counts, the one whose width, held within 0.9%
# of the aspect ratio, comes nearest the target utilization is taken.
set row_height $floorplan(row_height)
set site_width $floorplan(site_width)
set target     [expr {$floorplan(utilization) / 100.0}]
set cell_area  [expr {$floorplan(std_area) + $macro_area}]
set core_area  [expr {$cell_area / $target}]
set height     [expr {sqrt($core_area / $floorplan(aspect))}]
set limited    [expr {$height < $floorplan(min_rows) * $row_height}]
set best       ""
foreach rows [list [expr {8 * int(floor($height / $row_height / 8.0))}] \
                   [expr {8 * int(ceil($height / $row_height / 8.0))}]] {
    set rows   [expr {max($rows, $floorplan(min_rows))}]
    set aspect [expr {$core_area / ($rows * $row_height) ** 2}]
    if {$limited} {
        set aspect $floorplan(aspect)
    }
    set aspect [expr {min(max($aspect, 0.991 * $floorplan(aspect)), 1.009 * $floorplan(aspect))}]
    set sites  [expr {round($aspect * $rows * $row_height / $site_width)}]
    set miss   [expr {abs($cell_area / ($sites * $site_width * $rows * $row_height) - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $rows $sites]
    }
}
lassign $best miss rows sites
set core_height [expr {$rows * $row_height}]
set core_width  [expr {$sites * $site_width}]
set margin      $floorplan(core_margin)

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# =============================================================================
# Report
# =============================================================================

set achieved [expr {100.0 * ($std_area + $macro_area) / ($core_width * $core_height)}]
set handle [open $reports/2_1_floorplan.txt w]
puts $handle [format "%-28s %d" std_cells $std_cells]
puts $handle [format "%-28s %.1f" std_cell_area_um2 $std_area]
puts $handle [format "%-28s %.1f" outline_std_area_um2 $floorplan(std_area)]
puts $handle [format "%-28s %.1f" macro_area_um2 $macro_area]
puts $handle [format "%-28s %d" core_rows $rows]
puts $handle [format "%-28s %.3f" core_width_um $core_width]
puts $handle [format "%-28s %.3f" core_height_um $core_height]
puts $handle [format "%-28s %.3f" aspect_ratio [expr {$core_width / $core_height}]]
puts $handle [format "%-28s %.1f" utilization_target_pct $floorplan(utilization)]
puts $handle [format "%-28s %.1f" utilization_pct $achieved]
if {$limited} {
    puts $handle [format "%-28s %s" utilization_miss \
        "the standard cells fill less than the $floorplan(min_rows)-row minimum core at the target"]
}
close $handle
puts [read [open $reports/2_1_floorplan.txt]]

write_stage 2_1_floorplan
