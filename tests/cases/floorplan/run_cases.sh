#!/bin/sh
# -----------------------------------------------------------------------------
# run_cases.sh: shows the floorplan check failing on each bad case
# -----------------------------------------------------------------------------

# Every case must make the check fail with its expected line. A case that
# passes, or fails for another reason, fails the run.
openroad=$1
out=$2
here=tests/cases/floorplan
status=0
mkdir -p "$out"

for case in "$here"/*.tcl; do
    name=$(basename "$case" .tcl)
    [ "$name" = make_case ] && continue
    expect=$(sed -n 's/^# expect: //p' "$case")
    if [ -z "$expect" ]; then
        echo "case $name: no expect line"
        status=1
        continue
    fi

    if ! CASE=$case CASE_OUT=$out/$name $openroad -log "$out/$name.make.log" \
            "$here/make_case.tcl" > /dev/null 2>&1; then
        echo "case $name: could not be built (see $out/$name.make.log)"
        status=1
        continue
    fi

    CHECK_ODB=$out/$name/design.odb CHECK_SETTINGS=$out/$name/settings.tcl \
        $openroad scripts/check_floorplan.tcl > "$out/$name.check.log" 2>&1
    code=$?
    pattern=$(echo "$expect" | sed 's/ /  */')
    if [ $code -ne 0 ] && grep -q "^$pattern " "$out/$name.check.log"; then
        echo "case $name: fails as expected ($expect)"
    else
        echo "case $name: check exit $code without '$expect' (see $out/$name.check.log)"
        status=1
    fi
done

# A check that cannot read its input must fail too.
CHECK_ODB=$out/missing.odb $openroad scripts/check_floorplan.tcl > "$out/missing.check.log" 2>&1
if [ $? -ne 0 ] && grep -q "missing input" "$out/missing.check.log"; then
    echo "case missing_database: fails as expected"
else
    echo "case missing_database: check did not fail"
    status=1
fi

# The flow's own stop checks, on the same placed layout
for case in "$here"/flow/*.tcl; do
    name=$(basename "$case" .tcl)
    [ "$name" = run_flow_case ] && continue
    expect=$(sed -n 's/^# expect: //p' "$case")
    CASE=$case CASE_OUT=$out/flow_$name $openroad "$here/flow/run_flow_case.tcl" \
        > "$out/flow_$name.log" 2>&1
    code=$?
    if [ $code -eq 0 ] && grep -q "CASE STOPPED: FLOW CHECK FAILED: $expect" "$out/flow_$name.log"; then
        echo "flow case $name: stops as expected ($expect)"
    else
        echo "flow case $name: exit $code without '$expect' (see $out/flow_$name.log)"
        status=1
    fi
done

exit $status
