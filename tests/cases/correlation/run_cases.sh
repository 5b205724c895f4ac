#!/bin/sh
# -----------------------------------------------------------------------------
# run_cases.sh: shows the correlation judge failing on bad inputs
# -----------------------------------------------------------------------------

# Usage: run_cases.sh SESSION_DIR OUT_DIR, where SESSION_DIR holds the
# extracted and groute sessions of a good run. Each case copies them, spoils
# one file and must make the judge fail for its own reason.
sessions=$1
out=$2
status=0
rm -rf "$out"
mkdir -p "$out"

copy_case() {
    mkdir -p "$out/$1"
    cp -r "$sessions/extracted" "$sessions/groute" "$out/$1/"
}

expect_failure() {
    name=$1
    pattern=$2
    python3 scripts/estimate_correlation.py judge --extracted "$out/$name/extracted" \
        --estimate "$out/$name/groute" > "$out/$name.log" 2>&1
    code=$?
    if [ $code -ne 0 ] && grep -q "$pattern" "$out/$name.log"; then
        echo "case $name: fails as expected ($pattern)"
    else
        echo "case $name: exit $code without '$pattern' (see $out/$name.log)"
        status=1
    fi
}

# Estimate 30 ps optimistic on every endpoint
copy_case optimistic
awk '/^#/ { print; next } { printf "%s %.2f %.2f %.2f\n", $1, $2 + 30, $3 - 30, $4 }' \
    "$sessions/groute/endpoints.txt" > "$out/optimistic/groute/endpoints.txt"
expect_failure optimistic "mean endpoint error"

copy_case missing_sinks
rm "$out/missing_sinks/groute/sinks.txt"
expect_failure missing_sinks "missing input"

copy_case unparsed_line
echo "u_pipeline.result_p4[29]\$_DFF_P_/D slack" >> "$out/unparsed_line/extracted/endpoints.txt"
expect_failure unparsed_line "unparsed line"

copy_case empty_endpoints
: > "$out/empty_endpoints/groute/endpoints.txt"
expect_failure empty_endpoints "no endpoint"

exit $status
