#!/bin/bash
# -----------------------------------------------------------------------------
# phase_sim.sh: divider phase simulation of goldfinch_lba
# -----------------------------------------------------------------------------
#
# Usage: scripts/phase_sim.sh [CASE.args]
# A case file adds plusargs (its first line that is not a comment), to test
# the check itself. The script exits 0 only when the bench prints PHASE PASS
# and nothing failed.

set -u
cd "$(dirname "$0")/.."

case_args=""
if [ $# -gt 0 ]; then
  if [ ! -f "$1" ]; then
    echo "phase_sim: no case file $1"
    exit 1
  fi
  case_args=$(grep -v "^#" "$1" | head -n 1)
fi

work=build/tb/phase_sim
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# design sources as design.json lists them, with the macro models and the
# three kit cells that the clock wrappers instantiate
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
models=$(ls models/*.v) || exit 1

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 8 \
  -Irtl --top-module phase_tb --Mdir "$work/obj" -o phase_bench \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" $models $rtl tb/phase_tb.sv \
  > "$work/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$work/build.log"
  echo "phase_sim: FAIL (build)"
  exit 1
fi

# shellcheck disable=SC2086
timeout 120 "$work/obj/phase_bench" $case_args > "$work/run.log" 2>&1
status=$?
grep -E "PHASE (PASS|FAIL)" "$work/run.log"
if [ $status -ne 0 ] || grep -q "PHASE FAIL" "$work/run.log" || ! grep -q "PHASE PASS" "$work/run.log"; then
  echo "phase_sim: FAIL (exit $status, log $work/run.log)"
  exit 1
fi
echo "phase_sim: PASS"
