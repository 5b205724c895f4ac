# -----------------------------------------------------------------------------
# cell_in_halo.tcl: a standard cell placed inside an SRAM keep-out
# -----------------------------------------------------------------------------
# expect: FAIL keepouts

set tag [first_macro $macros(tag)]
set box [$tag getBBox]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} break
}
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$box xMax] + round(0.5 * $units)}] [expr {[$box yMin] + round(2.7 * $units)}]
