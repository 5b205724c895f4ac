# -----------------------------------------------------------------------------
# bank_mirrored_x.tcl: a data bank flipped upside down
# -----------------------------------------------------------------------------
# expect: FAIL macro_orientation

set bank [first_macro $macros(data)]
$bank setPlacementStatus PLACED
$bank setOrient MX
