#!/bin/bash
# -----------------------------------------------------------------------------
# run_models.sh: build and check the Murphi protocol models
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/model
# MODEL_CASES picks cases by a regular expression on their names
threads=${MODEL_THREADS:-8}
jobs=${MODEL_JOBS:-4}
only=${MODEL_CASES:-.}
time_limit=300

for tool in rumur gcc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "run_models: $tool not found (apt-get install -y rumur gcc)" >&2
        exit 1
    fi
done
mkdir -p "$build" || exit 1

names=()
models=()
expects=()
settings=()

# add_case NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or an extended regular expression for the error
add_case() {
    if ! grep -qE "$only" <<< "$1"; then
        return
    fi
    names+=("$1")
    models+=("$2")
    expects+=("$3")
    shift 3
    settings+=("$*")
}

# =============================================================================
# Host protocol model
# =============================================================================

host_one_way="WAY_COUNT=1 LINE_COUNT=2 TILE_COUNT=2 ENTRY_COUNT=2"
host_two_ways="WAY_COUNT=2 LINE_COUNT=2 TILE_COUNT=2 ENTRY_COUNT=1"
host_waiters="WAY_COUNT=1 LINE_COUNT=1 TILE_COUNT=3 ENTRY_COUNT=1"

add_case host_one_way      host_protocol pass $host_one_way
add_case host_two_ways     host_protocol pass $host_two_ways
add_case host_two_waiters  host_protocol pass $host_waiters

# Each fix removed
add_case host_no_victim_match  host_protocol \
    "snoop on victim answered without its data|RdOwn for a line whose modified copy" \
    $host_one_way VICTIM_MATCH=false
add_case host_go_alone  host_protocol \
    "replay reads a row that the fill has not written|atomic reads a stale value" \
    $host_one_way FILL_NEEDS_GO_AND_DATA=false
add_case host_snoop_first  host_protocol \
    "snoop takes a fetched line before its replay" \
    $host_one_way REPLAY_BEFORE_SNOOP=false
add_case host_refetch_other_way  host_protocol \
    "line held in two ways" \
    $host_two_ways REFETCH_INTO_SAME_WAY=false
add_case host_third_line_retry  host_protocol \
    "deadlock|every request completes" \
    $host_one_way THIRD_LINE_WITHOUT_WAY=false
add_case host_evict_before_replay  host_protocol \
    "replay reads a row that the fill has not written" \
    $host_one_way VICTIM_SKIPS_REPLAY=false

# =============================================================================
# Issue pipeline model
# =============================================================================

pipe_locks="LINE_B_USED=false COUNTERS_USED=false"
pipe_atomics="LINE_B_USED=false LOCKS_USED=false TILE_COUNT=4 EGRESS_DEPTH=4 CREDIT_COUNT=4"
pipe_misses="LOCKS_USED=false CAS_USED=false TILE_COUNT=2 WORD3_USED=false EGRESS_DEPTH=2 CREDIT_COUNT=2"

add_case pipe_locks    issue_pipeline pass $pipe_locks
add_case pipe_atomics  issue_pipeline pass $pipe_atomics
add_case pipe_misses   issue_pipeline pass $pipe_misses

# Without the pending tag bypass or the grant hold
add_case pipe_no_tag_bypass          issue_pipeline \
    "atomic on a line that the host has taken" \
    $pipe_atomics PENDING_TAG_BYPASS=false
add_case pipe_no_tag_bypass_victim   issue_pipeline \
    "clean victim dropped with modified data" \
    $pipe_misses PENDING_TAG_BYPASS=false
add_case pipe_no_tag_bypass_misses   issue_pipeline \
    "tracker entry allocated twice|two tracker entries for one line" \
    $pipe_misses PENDING_TAG_BYPASS=false START_CACHED=false
add_case pipe_no_grant_hold          issue_pipeline \
    "grant leaves for a line not held in M or E" \
    $pipe_atomics GRANT_HOLDS_SNOOP=false

# Each stall and bypass removed
add_case pipe_no_s1  issue_pipeline "two accesses to one macro in a cycle" \
    $pipe_atomics PORT_STALL=false
add_case pipe_no_s2  issue_pipeline "grant leaves for a line not held in M or E" \
    $pipe_locks LINE_STALL=false
add_case pipe_no_s3  issue_pipeline "grant formed with no egress slot" \
    $pipe_atomics EGRESS_DEPTH=2 SLOT_RESERVE=false
add_case pipe_no_b1  issue_pipeline "atomic reads a stale row" \
    $pipe_atomics ROW_BYPASS=false
add_case pipe_no_b2  issue_pipeline "queue read is stale|waiter link is stale" \
    $pipe_locks QUEUE_BYPASS=false

# =============================================================================
# Build every case, a few at a time
# =============================================================================

build_case() {
    local name=$1 model=$2 setting=$3
    local source=$root/model/$model.m
    local copy=$build/$name.m
    local log=$build/$name.build.log
    local options="" constant value

    rm -f "$build/$name" "$log"
    if [ ! -f "$source" ]; then
        echo "$source missing" > "$log"
        return 1
    fi
    cp "$source" "$copy"

    for setting in $setting; do
        constant=${setting%%=*}
        value=${setting#*=}
        if [ "$(grep -cE "^  $constant +: " "$copy")" != 1 ]; then
            echo "constant $constant not found exactly once" > "$log"
            return 1
        fi
        sed -i -E "s/^(  $constant +: )[^;]*;/\1$value;/" "$copy"
    done

    if [ "$model" = issue_pipeline ]; then
        options="--deadlock-detection off"
    fi
    rumur --quiet --threads "$threads" $options --output "$build/$name.c" "$copy" \
        > "$log" 2>&1 || return 1
    gcc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
        >> "$log" 2>&1 || return 1
}

for index in "${!names[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    build_case "${names[$index]}" "${models[$index]}" "${settings[$index]}" &
done
wait

# =============================================================================
# Run every case
# =============================================================================

passed=0
failed=0

fail() {
    echo "FAIL $1"
    failed=$((failed + 1))
}

for index in "${!names[@]}"; do
    name=${names[$index]}
    expect=${expects[$index]}
    log=$build/$name.log

    if [ ! -x "$build/$name" ]; then
        fail "$name: build failed: $(head -c 300 "$build/$name.build.log" 2> /dev/null)"
        continue
    fi

    timeout "$time_limit" "$build/$name" > "$log" 2>&1
    status=$?
    states=$(grep -oE '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' "$log" | tail -1)
    found=$(grep -m1 -A2 -E 'error trace for|violated' "$log" | tr -s '\t\n' '  ')

    if [ "$status" = 124 ]; then
        fail "$name: no result within $time_limit s"
    elif [ -z "$states" ] || [ "${states%% *}" = 0 ]; then
        fail "$name: no states explored (exit $status)"
    elif [ "$expect" = pass ]; then
        if [ "$status" = 0 ] && grep -q "No error found" "$log"; then
            echo "PASS $name: no error, $states"
            passed=$((passed + 1))
        else
            fail "$name: $found"
        fi
    elif [ "$status" = 1 ] && grep -qE "$expect" "$log"; then
        echo "PASS $name: expected error ($(grep -m1 -oE "$expect" "$log")), $states"
        passed=$((passed + 1))
    elif [ "$status" = 1 ]; then
        fail "$name: other error: $found"
    else
        fail "$name: expected error not found (exit $status)"
    fi
done

echo "models: $passed passed, $failed failed"
[ "$failed" = 0 ] && [ "$passed" -gt 0 ]
