# -----------------------------------------------------------------------------
# sdc_unmatched.tcl: a functional SDC that names a port the design lacks
# -----------------------------------------------------------------------------
# expect: constraints in

set text [read [open constraints/$design(top)_func.sdc]]
set bad $::env(CASE_OUT)/func.sdc
set handle [open $bad w]
puts $handle [string map {{[get_ports align]} {[get_ports align_in]}} $text]
close $handle
set case_check {read_checked_sdc $bad}
