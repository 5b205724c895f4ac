#!/bin/sh
# -----------------------------------------------------------------------------
# run_cases.sh: shows the clock check failing on each bad case
# -----------------------------------------------------------------------------

# Usage: run_cases.sh OPENROAD_COMMAND OUT_DIR (CLOCKS_ODB and CLOCKS_SPEF
# name the good layout). Cases run in func mode at SS only, to save time.
openroad=$1
out=$2
here=tests/cases/clocks
status=0
mkdir -p "$out"
export CLOCKS_MODES=func CLOCKS_CORNERS=SS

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
    CLOCKS_ODB=$out/$name/design.odb CLOCKS_OUT=$out/$name \
        $openroad scripts/check_clocks.tcl > "$out/$name.check.log" 2>&1
    code=$?
    if [ $code -ne 0 ] && grep -Eq "$expect" "$out/$name.check.log"; then
        echo "case $name: fails as expected"
    else
        echo "case $name: check exit $code without '$expect' (see $out/$name.check.log)"
        status=1
    fi
done

# A check that cannot read its parasitics must fail too.
CLOCKS_SPEF=$out/missing.spef CLOCKS_OUT=$out/missing \
    $openroad scripts/check_clocks.tcl > "$out/missing.check.log" 2>&1
if [ $? -ne 0 ] && grep -q "missing input" "$out/missing.check.log"; then
    echo "case missing_parasitics: fails as expected"
else
    echo "case missing_parasitics: check did not fail (see $out/missing.check.log)"
    status=1
fi

exit $status
