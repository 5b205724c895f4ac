# -----------------------------------------------------------------------------
# bank_lifted.tcl: a data bank lifted one row off the south edge
# -----------------------------------------------------------------------------
# expect: FAIL banks_south

set bank [first_macro $macros(data)]
lassign [$bank getOrigin] x y
$bank setPlacementStatus PLACED
$bank setOrigin $x [expr {$y + round($floorplan(row_height) * $units)}]
