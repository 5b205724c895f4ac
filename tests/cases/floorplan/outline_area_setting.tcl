# -----------------------------------------------------------------------------
# outline_area_setting.tcl: the outline sized from another netlist
# -----------------------------------------------------------------------------
# expect: FAIL settings_outline_area

lappend case_settings {set floorplan(std_area) 8926.7}
