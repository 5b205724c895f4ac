# -----------------------------------------------------------------------------
# macro_outside_core.tcl: the last data bank pushed past the east core edge
# -----------------------------------------------------------------------------
# expect: illegal macro placement

set bank [lindex [macro_instances $macros(data)] end]
lassign [$bank getOrigin] x y
$bank setPlacementStatus PLACED
$bank setOrigin [expr {$x + [dbu 5.4]}] $y
$bank setPlacementStatus FIRM
set case_check check_macro_placement
