# -----------------------------------------------------------------------------
# macro_off_grid.tcl: a tag macro moved one nanometre off the site grid
# -----------------------------------------------------------------------------
# expect: illegal macro placement

set tag [lindex [macro_instances $macros(tag)] 0]
lassign [$tag getOrigin] x y
$tag setPlacementStatus PLACED
$tag setOrigin [expr {$x + 1}] $y
$tag setPlacementStatus FIRM
set case_check check_macro_placement
