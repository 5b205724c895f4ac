# -----------------------------------------------------------------------------
# rail_without_stacks.tcl: one ground rail loses its via stacks to the straps
# -----------------------------------------------------------------------------
# expect: rails without via stacks

set net [[block] findNet VSS]
set rail_y ""
set stacks {}
foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
        if {$rail_y eq "" && ![$box isVia] && [[$box getTechLayer] getName] eq "M2" &&
            [$box getWireShapeType] eq "FOLLOWPIN"} {
            set rail_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
}
foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
        if {![$box isVia] || ([$box yMin] + [$box yMax]) / 2 != $rail_y} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} {
            set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M2"} {
            lappend stacks $box
        }
    }
}
foreach box $stacks {
    odb::dbSBox_destroy $box
}
set case_check {check_rail_vias M2 $pdn(m5_pitch)}
