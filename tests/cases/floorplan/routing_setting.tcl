# -----------------------------------------------------------------------------
# routing_setting.tcl: the flow allowed to route on M8
# -----------------------------------------------------------------------------
# expect: FAIL settings_layers

lappend case_settings {set place(max_layer) M8}
