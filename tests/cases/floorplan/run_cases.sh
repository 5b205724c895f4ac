#!/bin/bash
# -----------------------------------------------------------------------------
# run_cases.sh: shows the floorplan check failing on each bad case
# -----------------------------------------------------------------------------

# Usage: run_cases.sh OPENROAD_COMMAND OUT_DIR [JOBS]. Every case must make
# the check fail with its expected line. A case that passes, fails for
# another reason or leaves no verdict fails the run.
openroad=$1
out=$2
jobs=${3:-1}
here=tests/cases/floorplan
verdicts=$out/verdicts
rm -rf "$verdicts"
mkdir -p "$out" "$verdicts"

# =============================================================================
# Cases
# =============================================================================

layout_case() {
    local case=$1 name expect code pattern
    name=$(basename "$case" .tcl)
    expect=$(sed -n 's/^# expect: //p' "$case")
    if [ -z "$expect" ]; then
        echo "case $name: no expect line"
        return 1
    fi

    if ! CASE=$case CASE_OUT=$out/$name $openroad -log "$out/$name.make.log" \
            "$here/make_case.tcl" > /dev/null 2>&1; then
        echo "case $name: could not be built (see $out/$name.make.log)"
        return 1
    fi

    CHECK_ODB=$out/$name/design.odb CHECK_SETTINGS=$out/$name/settings.tcl \
        $openroad scripts/check_floorplan.tcl > "$out/$name.check.log" 2>&1
    code=$?
    pattern=$(echo "$expect" | sed 's/ /  */')
    if [ $code -ne 0 ] && grep -q "^$pattern " "$out/$name.check.log"; then
        echo "case $name: fails as expected ($expect)"
    else
        echo "case $name: check exit $code without '$expect' (see $out/$name.check.log)"
        return 1
    fi
}

# A check that cannot read its input must fail too.
missing_case() {
    CHECK_ODB=$out/missing.odb $openroad scripts/check_floorplan.tcl > "$out/missing.check.log" 2>&1
    if [ $? -ne 0 ] && grep -q "missing input" "$out/missing.check.log"; then
        echo "case missing_database: fails as expected"
    else
        echo "case missing_database: check did not fail"
        return 1
    fi
}

# The flow's own stop checks, on the same placed layout
flow_case() {
    local case=$1 name expect code
    name=$(basename "$case" .tcl)
    expect=$(sed -n 's/^# expect: //p' "$case")
    CASE=$case CASE_OUT=$out/flow_$name $openroad "$here/flow/run_flow_case.tcl" \
        > "$out/flow_$name.log" 2>&1
    code=$?
    if [ $code -eq 0 ] && grep -q "CASE STOPPED: FLOW CHECK FAILED: $expect" "$out/flow_$name.log"; then
        echo "flow case $name: stops as expected ($expect)"
    else
        echo "flow case $name: exit $code without '$expect' (see $out/flow_$name.log)"
        return 1
    fi
}

# =============================================================================
# Runs, side by side
# =============================================================================

tasks=()
for case in "$here"/*.tcl; do
    [ "$(basename "$case")" = make_case.tcl ] || tasks+=("layout_case $case")
done
tasks+=(missing_case)
for case in "$here"/flow/*.tcl; do
    [ "$(basename "$case")" = run_flow_case.tcl ] || tasks+=("flow_case $case")
done

# Each case leaves its verdict line and exit code in files of its own, so
# that the lines come out in order whatever order the cases end in.
for index in "${!tasks[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    (
        ${tasks[$index]} > "$verdicts/$index.txt" 2>&1
        echo $? > "$verdicts/$index.code"
    ) &
done
wait

status=0
for index in "${!tasks[@]}"; do
    cat "$verdicts/$index.txt" 2>/dev/null
    if [ "$(cat "$verdicts/$index.code" 2>/dev/null)" != 0 ]; then
        [ -s "$verdicts/$index.txt" ] || echo "${tasks[$index]}: no verdict"
        status=1
    fi
done

exit $status
