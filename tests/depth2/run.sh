#!/usr/bin/env bash
# ============================================================================
# run.sh  Testbench runs on the design built at context depth 2
# ============================================================================

# tests/depth2/run.sh [--self-test]
# VERILATOR names the compiler. The sign-off bench cannot set a parameter, so
# the top is copied with another default.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/verif/depth2
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
verilator=${VERILATOR:-verilator}
depth=2

case "${1:-}" in
  "")          mode=bench ;;
  --self-test) mode=self-test ;;
  *)           echo "usage: $0 [--self-test]" >&2
               exit 2 ;;
esac

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

missing=0
if ! command -v "$verilator" > /dev/null; then
  echo "no $verilator on PATH"
  missing=1
fi
for model in SEQ_RVT_TT_220101 AO_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
  if [ ! -f "$cells/asap7sc7p5t_$model.v" ]; then
    echo "no kit cell model $cells/asap7sc7p5t_$model.v"
    missing=1
  fi
done
if [ $missing -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Top level at depth 2
# ----------------------------------------------------------------------------

rm -rf "$work"
mkdir -p "$work"
sed -E "s/^(  parameter int CONTEXT_DEPTH = )[0-9]+/\1$depth/" "$root/rtl/tfe.sv" > "$work/tfe.sv"
if ! grep -qE "^  parameter int CONTEXT_DEPTH = $depth\$" "$work/tfe.sv"; then
  echo "CONTEXT_DEPTH not found in rtl/tfe.sv"
  echo "0 passed, 1 failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The file lists come from design.json, with the copy in place of rtl/tfe.sv.
list=$work/files.f
python3 - "$root" "$work/tfe.sv" > "$list" <<'EOF'
import glob
import json
import os
import sys

root, top = sys.argv[1], sys.argv[2]
design = json.load(open(os.path.join(root, "design.json")))
for name in design["files"]:
    print(top if name == "rtl/tfe.sv" else os.path.join(root, name))
for pattern in design["bench"]["files"]:
    for name in sorted(glob.glob(os.path.join(root, pattern))):
        print(name)
EOF
if [ $? -ne 0 ] || [ ! -s "$list" ]; then
  echo "design.json could not be read"
  echo "0 passed, 1 failed"
  exit 1
fi
{
  ls "$root"/sim/*.sv
  echo "$root/tests/clock/kit_cells_slvt.sv"
  echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  echo "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
} >> "$list"

"$verilator" --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
  --top-module tfe_tb -Mdir "$work/obj" -o bench -j 8 -f "$list" > "$work/build.log" 2>&1
if [ ! -x "$work/obj/bench" ]; then
  grep -E '%Error' "$work/build.log" | head -n 20
  echo "build failed, see $work/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One run, passed when its last line is BENCH PASS
run() {
  local name=$1
  shift
  local log=$work/$name.log
  (cd "$root" && timeout 300 "$work/obj/bench" "$@" +period_ns=1.176) > "$log" 2>&1
  grep -E '^(FIGURE|BENCH FAIL|test )' "$log" | head -n 8
  [ "$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ] \
    && ! grep -qE 'BENCH FAIL|%Error' "$log"
}

passed=0
failed=0

if [ $mode = bench ]; then
  # The 1,024-tile viewport of the sizes run, then the workload's 256 tiles
  for args in "+test=sizes +seed=5" "+test=workload +seed=1"; do
    name=$(echo "$args" | tr -d '+' | tr ' =' '_-')
    echo "depth $depth: $args"
    if run "$name" $args +context_depth=$depth; then
      passed=$((passed + 1))
    else
      echo "FAIL $args, see $work/$name.log"
      failed=$((failed + 1))
    fi
  done
else
  # The bench told a depth of 1 must see a second context taken
  echo "depth $depth build, bench told depth 1: +test=sizes +seed=5"
  if run self_test +test=sizes +seed=5 +context_depth=1; then
    echo "self-test: a second outstanding context not caught"
    failed=1
  elif grep -q 'token offered with 1 tiles outstanding' "$work/self_test.log"; then
    echo "self-test: a second outstanding context caught"
    passed=1
  else
    echo "self-test: the run failed for another reason, see $work/self_test.log"
    failed=1
  fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
