# -----------------------------------------------------------------------------
# make_case.tcl: final layout with every second cell swapped to SLVT
# -----------------------------------------------------------------------------

# SLVT_ODB names the good layout and CASE_OUT the case folder.
read_db $::env(SLVT_ODB)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_[RL]$} $name -> base]} continue
    if {[incr index] % 2} continue
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
    }
}
puts "case: $swapped cells swapped to SLVT"

file mkdir $::env(CASE_OUT)
write_db $::env(CASE_OUT)/design.odb
