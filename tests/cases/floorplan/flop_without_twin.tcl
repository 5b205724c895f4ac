# -----------------------------------------------------------------------------
# flop_without_twin.tcl: a DFFHQx4 flop, which has no scan twin
# -----------------------------------------------------------------------------
# expect: FAIL scan_ready

set master [[ord::get_db] findMaster DFFHQx4_ASAP7_75t_R]
set flop [odb::dbInst_create $block $master case_flop]
$flop setLocation [expr {40 * $units}] [expr {round(10.26 * $units)}]
$flop setPlacementStatus PLACED
