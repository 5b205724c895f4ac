#!/bin/sh
# -----------------------------------------------------------------------------
# compare_cases.sh: shows the model comparison failing on bad inputs
# -----------------------------------------------------------------------------

# Usage: compare_cases.sh STA_COMMAND VIEWS_DIR NETLIST SPEF OUT_DIR. Each
# case must make the comparison fail for its own reason.
sta=$1
views=$2
netlist=$3
spef=$4
out=$5
status=0
mkdir -p "$out"

expect_failure() {
    name=$1
    pattern=$2
    model=$3
    COMPARE_CORNER=SS COMPARE_MODEL=$model COMPARE_NETLIST=$netlist COMPARE_SPEF=$spef \
        COMPARE_PORTS="align ahb_hrdata[0]" $sta scripts/compare_views.tcl > "$out/$name.log" 2>&1
    code=$?
    if [ $code -ne 0 ] && grep -q "$pattern" "$out/$name.log"; then
        echo "case $name: fails as expected ($pattern)"
    else
        echo "case $name: exit $code without '$pattern' (see $out/$name.log)"
        status=1
    fi
}

# the fast model read against the slow netlist
expect_failure wrong_corner "differ by up to" "$views/goldfinch_lba_FF.lib"
expect_failure missing_model "missing input" "$out/missing.lib"

exit $status
