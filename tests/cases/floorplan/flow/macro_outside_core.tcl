# -----------------------------------------------------------------------------
# macro_outside_core.tcl: the last data bank pushed past the east core edge
# -----------------------------------------------------------------------------
# expect: illegal macro placement

set bank [lindex [macro_instances $macros(data)] end]
set core [[ord::get_db_block] getCoreArea]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {[$core xMax] + [dbu 5.4] - [[$bank getMaster] getWidth]}] $y
$bank setPlacementStatus FIRM
set case_check check_macro_placement
