# -----------------------------------------------------------------------------
# constraints.tcl: one mode's SDC held to the synthesized netlist
# -----------------------------------------------------------------------------

source flow/common.tcl

set mode $::env(FLOW_MODE)

read_lef_views
read_liberty_views $libs(timing_corner)
read_verilog $build/synth.v
link_design $design(top)

read_checked_sdc constraints/$design(top)_$mode.sdc
check_constrained $mode

report_clock_properties
report_checks -path_delay max -group_path_count 1 -format end
report_tns
report_wns
