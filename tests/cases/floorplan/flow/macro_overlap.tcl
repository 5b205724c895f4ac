# -----------------------------------------------------------------------------
# macro_overlap.tcl: one pool half moved onto the other
# -----------------------------------------------------------------------------
# expect: illegal macro placement

lassign [macro_instances $macros(pool)] first second
lassign [$first getOrigin] x y
$second setPlacementStatus PLACED
$second setOrigin [expr {$x + [dbu 2.16]}] $y
$second setPlacementStatus FIRM
set case_check check_macro_placement
