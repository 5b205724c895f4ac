# -----------------------------------------------------------------------------
# supply_unconnected.tcl: one cell's VDD pin taken off the supply
# -----------------------------------------------------------------------------
# expect: unconnected supply pins

foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} break
}
[$inst findITerm VDD] disconnect
set case_check {check_supplies 0}
