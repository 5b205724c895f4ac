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

set ::clock_tree_built 1
read_checked_sdc constraints/$design(top)_func.sdc

# The SDC's driving cell would be counted into every arc from the clock port,
# so the inputs are driven ideally while the model is written.
set_drive 0 [all_inputs]

write_timing_model -library_name $design(top)_$view $views/$design(top)_$view.lib
