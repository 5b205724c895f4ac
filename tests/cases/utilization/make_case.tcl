# -----------------------------------------------------------------------------
# make_case.tcl: final layout with one logic cell taken off its place
# -----------------------------------------------------------------------------

# UTILIZATION_ODB names the good layout and CASE_OUT the case folder.
read_db $::env(UTILIZATION_ODB)

foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    $inst setPlacementStatus NONE
    puts "case: [$inst getName] unplaced"
    break
}

file mkdir $::env(CASE_OUT)
write_db $::env(CASE_OUT)/design.odb
