# -----------------------------------------------------------------------------
# utilization_setting.tcl: the flow sized for another utilization
# -----------------------------------------------------------------------------
# expect: FAIL settings_utilization

lappend case_settings {set floorplan(utilization) 60.0}
