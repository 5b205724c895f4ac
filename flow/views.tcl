# -----------------------------------------------------------------------------
# views.tcl: abstract LEF or one corner's timing model
# -----------------------------------------------------------------------------

source flow/backend_common.tcl

set view  $::env(FLOW_VIEW)
set views $build/views
file mkdir $views

if {$view eq "lef"} {
    read_db $build/final.odb
    write_abstract_lef -bloat_occupied_layers $views/$design(top).lef
    exit
}

read_corner_views [list $view]
read_db $build/final.odb
read_spef $build/final.spef

# The SDC's driving cell would be counted into every arc from the clock port,
# so it is passed over while the SDC is read and the inputs stay ideal.
# set_drive is not enough, because OpenSTA prefers a driving cell to it.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_checked_sdc constraints/$design(top)_func.sdc
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell

write_timing_model -library_name $design(top)_$view $views/$design(top)_$view.lib
