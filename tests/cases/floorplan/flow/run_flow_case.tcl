# -----------------------------------------------------------------------------
# run_flow_case.tcl: one bad input against the flow's stop checks
# -----------------------------------------------------------------------------

source flow/common.tcl
read_stage 3_place
file mkdir $::env(CASE_OUT)
set case_check ""

# The case edits the placed layout or writes a bad SDC, and names the flow
# check that must stop on it.
source $::env(CASE)

if {![catch {eval $case_check} message]} {
    error "CASE PASSED: $case_check found nothing"
}
if {![string match "FLOW CHECK FAILED*" $message]} {
    error "CASE BROKEN: $message"
}
puts "CASE STOPPED: $message"
