#!/bin/sh
# -----------------------------------------------------------------------------
# run_cases.sh: shows the SLVT share check failing on bad inputs
# -----------------------------------------------------------------------------

# Usage: run_cases.sh OPENROAD_COMMAND OUT_DIR, with SLVT_ODB naming the good
# layout. Each case must make the check fail for its own reason.
openroad=$1
out=$2
here=tests/cases/slvt
status=0
mkdir -p "$out"

expect_failure() {
    name=$1
    pattern=$2
    odb=$3
    SLVT_ODB=$odb $openroad scripts/check_slvt_share.tcl > "$out/$name.log" 2>&1
    code=$?
    if [ $code -ne 0 ] && grep -q "$pattern" "$out/$name.log"; then
        echo "case $name: fails as expected ($pattern)"
    else
        echo "case $name: exit $code without '$pattern' (see $out/$name.log)"
        status=1
    fi
}

if CASE_OUT=$out/half_slvt $openroad -log "$out/half_slvt.make.log" "$here/make_case.tcl" > /dev/null 2>&1; then
    expect_failure half_slvt "SLVT share .* is over the limit" "$out/half_slvt/design.odb"
else
    echo "case half_slvt: could not be built (see $out/half_slvt.make.log)"
    status=1
fi
expect_failure missing_layout "missing input" "$out/missing.odb"

exit $status
