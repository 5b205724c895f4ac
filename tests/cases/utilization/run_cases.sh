#!/bin/sh
# -----------------------------------------------------------------------------
# run_cases.sh: shows the utilization report failing on bad inputs
# -----------------------------------------------------------------------------

# Usage: run_cases.sh OPENROAD_COMMAND OUT_DIR, with UTILIZATION_ODB naming
# the good layout. Each case must make the report fail for its own reason.
openroad=$1
out=$2
here=tests/cases/utilization
status=0
mkdir -p "$out"

expect_failure() {
    name=$1
    pattern=$2
    odb=$3
    UTILIZATION_ODB=$odb $openroad scripts/report_utilization.tcl > "$out/$name.log" 2>&1
    code=$?
    if [ $code -ne 0 ] && grep -q "$pattern" "$out/$name.log"; then
        echo "case $name: fails as expected ($pattern)"
    else
        echo "case $name: exit $code without '$pattern' (see $out/$name.log)"
        status=1
    fi
}

if CASE_OUT=$out/unplaced_cell $openroad -log "$out/unplaced_cell.make.log" "$here/make_case.tcl" > /dev/null 2>&1; then
    expect_failure unplaced_cell "instances are not placed" "$out/unplaced_cell/design.odb"
else
    echo "case unplaced_cell: could not be built (see $out/unplaced_cell.make.log)"
    status=1
fi
expect_failure missing_layout "missing input" "$out/missing.odb"

exit $status
