# -----------------------------------------------------------------------------
# shift_hold.tcl: hold repair against the shift-mode constraints
# -----------------------------------------------------------------------------

source flow/backend_common.tcl

# The functional pass of the stage leaves STAGE_func, and this pass writes
# the stage's database.
set stage $::env(FLOW_STAGE)
read_corner_stage ${stage}_func $backend(repair_corners)
set_backend_rc
set_repair_cells

# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, so the enable is freed as in the functional pass, and the gated
# registers keep their shift-mode clocks.
set ::clock_tree_built 1
read_checked_sdc constraints/$design(top)_shift.sdc
unset_case_analysis [get_ports $scan(enable_port)]
estimate_parasitics -placement
stage_status ${stage}_shift_in

# Run 8 missed output hold at FF by 12 ps on 44 ports in shift mode alone.
repair_timing -hold \
    -setup_margin $repair(setup_margin) \
    -hold_margin $repair(hold_margin) \
    -max_buffer_percent $repair(max_buffer_pct) \
    -max_utilization $repair(max_utilization) \
    -verbose

detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 \
    > $reports/${stage}_shift_hold.rpt
stage_status ${stage}_shift
write_stage $stage
