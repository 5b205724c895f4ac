#!/bin/bash
# -----------------------------------------------------------------------------
# reset_xcheck.sh: four-state reset simulation of goldfinch_lba
# -----------------------------------------------------------------------------
#
# Usage: scripts/reset_xcheck.sh [CASE.v]
# A case file stands in for the design sources, to test the check itself. The
# script exits 0 only when the bench prints XCHECK PASS and nothing failed.

set -u
cd "$(dirname "$0")/.."

work=build/tb/reset_xcheck
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

if [ $# -gt 0 ]; then
  if [ ! -f "$1" ]; then
    echo "reset_xcheck: no case file $1"
    exit 1
  fi
  sources="$1"
else
  rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
  models=$(ls models/*.v) || exit 1
  sources="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  sources="$sources $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $models $rtl"
fi

# shellcheck disable=SC2086
iverilog -g2012 -Irtl -s reset_xcheck_tb -o "$work/xcheck.vvp" $sources tb/reset_xcheck_tb.v \
  > "$work/build.log" 2>&1
if [ $? -ne 0 ] || grep -q "error" "$work/build.log"; then
  grep -v "sorry: ifnone" "$work/build.log" | tail -20
  echo "reset_xcheck: FAIL (build)"
  exit 1
fi

timeout 300 vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1
status=$?
grep -E "XCHECK (PASS|FAIL)" "$work/run.log"
if [ $status -ne 0 ] || grep -q "XCHECK FAIL" "$work/run.log" || ! grep -q "XCHECK PASS" "$work/run.log"; then
  echo "reset_xcheck: FAIL (exit $status, log $work/run.log)"
  exit 1
fi
echo "reset_xcheck: PASS"
