# -----------------------------------------------------------------------------
# scan_chains_setting.tcl: the flow set for eight scan chains
# -----------------------------------------------------------------------------
# expect: FAIL settings_scan_chains

lappend case_settings {set scan(chains) 8}
