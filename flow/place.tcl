# -----------------------------------------------------------------------------
# place.tcl: timing-driven global placement and placed timing at SS
# -----------------------------------------------------------------------------

source flow/common.tcl

read_stage 2_5_pdn
read_checked_sdc constraints/$design(top)_func.sdc
check_constrained func

source $platform/setRC.tcl
source flow/parasitics.tcl
set_routing_layers -signal $place(min_layer)-$place(max_layer) \
    -clock $place(clock_min_layer)-$place(max_layer)
set_dont_use $synth(dont_use)

# =============================================================================
# Global placement
# =============================================================================

# Synthesis buffers are taken out before placement. Their trees on the line
# buffers' broadcast and select nets were built blind to placement, so they
# tied the four data slices together across the data banks, where the SRAM
# blockage leaves only M6 for wires running east and west. repair_design
# then buffers those nets again from the placement.
remove_buffers

# The comparators of zone C (address compares beside the alloc_line,
# match_line and host request address registers) left run 8 with 208 and run
# 9 with 810 detailed-routing violations in one spot, whose cells the global
# placer packs at its full density: it reads no per-cell padding. A partial
# blockage there caps the global placer's density; it is taken away before
# legalization, which would count the taps under it as out of their rows.
# A second spot below the east tag macro's corner is capped the same way
# (flow/settings.tcl).
set spot_blockages {}
foreach spot $place(spots) {
    lassign $spot x0 y0 x1 y1 density
    set blockage [odb::dbBlockage_create [block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $blockage setMaxDensity $density
    lappend spot_blockages $blockage
}

# One timing-driven net reweight, late in the spreading, keeps its repair:
# each reweight runs a full repair_design, which costs about ten minutes at
# 100,000 cells.
global_placement -timing_driven -routability_driven -density $place(density) \
    -timing_driven_net_reweight_overflow [list $place(reweight_overflow)] \
    -pad_left $place(pad_left) -pad_right $place(pad_right)
foreach blockage $spot_blockages {
    odb::dbBlockage_destroy $blockage
}

# =============================================================================
# Electrical repair
# =============================================================================

estimate_parasitics -placement
buffer_ports -inputs -outputs

# buffer_ports skips the inputs that case analysis holds, so the mode inputs
# get their port buffers here.
foreach port {test_mode scan_en} {
    set net [[[block] findBTerm $port] getNet]
    if {[llength [$net getITerms]]} {
        insert_buffer -buffer_cell $synth(abc_driver) -net $port -buffer_name ${port}_buffer
    }
}
repair_design

# Setup repair before the tree works on the worst endpoints only, so that the
# stage keeps to CI time; the full repair follows the clock tree.
repair_timing -setup -skip_pin_swap -repair_tns $place(repair_tns_pct)

# =============================================================================
# Legal placement
# =============================================================================

set_cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
check_macro_placement
check_constrained func

# =============================================================================
# Placed timing at SS
# =============================================================================

estimate_parasitics -placement

# Worst and total negative setup slack of each clock's path group
proc group_slack {group} {
    set worst 1e9
    set total 0.0
    set ends [find_timing_paths -path_group [list $group] -path_delay max -sort_by_slack \
        -group_path_count 1000000 -endpoint_path_count 1]
    foreach path_end $ends {
        set slack [sta::time_sta_ui [$path_end slack]]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    return [list $worst $total [llength $ends]]
}

set handle [open $reports/3_place_timing_summary.txt w]
puts $handle [format "%-12s %10s %12s %10s" group wns_ps tns_ps endpoints]
set groups {}
foreach clock [all_clocks] {
    lappend groups [get_full_name $clock]
}
foreach group [concat [lsort $groups] {{path delay}}] {
    lassign [group_slack $group] worst total count
    puts $handle [format "%-12s %10.1f %12.1f %10d" [string map {" " _} $group] $worst $total $count]
}
set cells 0
set area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts $handle [format "%-24s %d" placed_cells $cells]
puts $handle [format "%-24s %.1f" std_cell_area_um2 $area]
close $handle

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/3_place_hold.rpt
report_design_area > $reports/3_place_area.rpt

write_stage 3_place
