# -----------------------------------------------------------------------------
# make_case.tcl: writes one bad clock case from the final layout
# -----------------------------------------------------------------------------

# CASE names the case file, CASE_OUT its folder, CLOCKS_ODB the good layout.
read_db $::env(CLOCKS_ODB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Sinks of the tree that starts at a clock mux's output
proc tree_sinks {mux} {
    set sinks {}
    set waiting [list [[[$::block findInst $mux.u_mux] findITerm Y] getNet]]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend waiting [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Puts a chain of buffers between a net and the given input pins.
proc delay_chain {net iterms count name} {
    lassign [[[lindex $iterms 0] getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $::block $::buffer ${name}_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $::block ${name}_net_$index]
        [$inst findITerm Y] connect $net
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

source $::env(CASE)

file mkdir $::env(CASE_OUT)
write_db $::env(CASE_OUT)/design.odb
