# -----------------------------------------------------------------------------
# aspect_setting.tcl: the flow set for a 3:1 outline
# -----------------------------------------------------------------------------
# expect: FAIL settings_aspect

lappend case_settings {set floorplan(aspect) 3.0}
