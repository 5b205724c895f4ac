# -----------------------------------------------------------------------------
# endpoint_unconstrained.tcl: the host outputs left without output delays
# -----------------------------------------------------------------------------
# expect: unconstrained in mode func

set bad $::env(CASE_OUT)/func.sdc
set handle [open $bad w]
foreach line [split [read [open constraints/$design(top)_func.sdc]] \n] {
    if {![string match {set_output_delay*$host_outputs*} $line]} {
        puts $handle $line
    }
}
close $handle
set case_check {read_sdc $bad; check_constrained func}
