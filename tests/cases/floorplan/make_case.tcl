# -----------------------------------------------------------------------------
# make_case.tcl: writes one bad floorplan case from the placed layout
# -----------------------------------------------------------------------------

source $::env(CHECK_SETTINGS)
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set case_settings {}

proc first_macro {master} {
    set names {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [$::block findInst [lindex [lsort -dictionary $names] 0]]
}

# The case edits the layout and may append lines to the settings.
source $::env(CASE)

file mkdir $::env(CASE_OUT)
write_db $::env(CASE_OUT)/design.odb
set handle [open $::env(CASE_OUT)/settings.tcl w]
puts $handle [read [open $::env(CHECK_SETTINGS)]]
foreach line $case_settings {
    puts $handle $line
}
close $handle
