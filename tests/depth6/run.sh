#!/usr/bin/env bash
# ============================================================================
# run.sh  Sign-off testbench runs on the design built at context depth 6
# ============================================================================

# tests/depth6/run.sh [--self-test]
# The requirements accept a context depth of 2 to 6 at the same rate. The
# build is at 2; this runs the bench's workload, long_latency and sizes runs
# (the rate figures, and viewports of more tiles than 8 x CONTEXT_DEPTH up to
# 1,024) on a copy of rtl/tfe.sv whose CONTEXT_DEPTH default is 6, the bench
# told +context_depth=6. The self-test tells the bench a depth of 5: it must
# see a sixth context taken, which proves the depth-6 build was exercised.
# The simulator command comes from SIMULATOR, else from SIMULATE_BENCH in
# tools/tools.mk, and is called as: COMMAND --top TOP -f FILE_LIST PLUSARGS

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${DEPTH6_WORK:-$root/build/verif/depth6}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
depth=6

simulator=${SIMULATOR:-}
if [ -z "$simulator" ] && [ -f "$root/tools/tools.mk" ]; then
  simulator=$(printf 'show:\n\t@echo $(SIMULATE_BENCH)\n' \
              | make -s --no-print-directory -C "$root" -f tools/tools.mk -f - show 2>/dev/null)
fi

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
if [ -z "$simulator" ]; then
  echo "no simulator: set SIMULATOR or SIMULATE_BENCH in tools/tools.mk"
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
# Top level at depth 6
# ----------------------------------------------------------------------------

mkdir -p "$work"
rm -f "$work/tfe.sv" "$work/files.f" "$work/plusargs.txt"
sed -E "s/^(  parameter int CONTEXT_DEPTH = )[0-9]+/\1$depth/" "$root/rtl/tfe.sv" > "$work/tfe.sv"
if ! grep -qE "^  parameter int CONTEXT_DEPTH = $depth\$" "$work/tfe.sv"; then
  echo "CONTEXT_DEPTH not found in rtl/tfe.sv"
  echo "0 passed, 1 failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Files and runs from design.json
# ----------------------------------------------------------------------------

# The design and bench files of design.json, with the copy in place of
# rtl/tfe.sv, and the sign-off plusargs of the three runs, one a line
list=$work/files.f
python3 - "$root" "$work/tfe.sv" "$list" > "$work/plusargs.txt" <<'EOF'
import glob
import json
import os
import sys

root, top, list_name = sys.argv[1:4]
design = json.load(open(os.path.join(root, "design.json")))
with open(list_name, "w") as out:
    for name in design["files"]:
        print(top if name == "rtl/tfe.sv" else os.path.join(root, name), file=out)
    for pattern in design["bench"]["files"]:
        for name in sorted(glob.glob(os.path.join(root, pattern))):
            print(name, file=out)
for test in ("workload", "long_latency", "sizes"):
    found = [args for args in design["bench"]["plusargs"] if ("+test=%s " % test) in args + " "]
    if len(found) != 1:
        sys.exit("no single sign-off run of %s" % test)
    print(found[0])
EOF
if [ $? -ne 0 ] || [ ! -s "$list" ] || [ "$(wc -l < "$work/plusargs.txt")" -ne 3 ]; then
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

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One compile and run of the bench, passed when it exits 0, its last verdict
# is BENCH PASS and no check failed
run() {
  local name=$1
  shift
  local log=$work/$name.log
  local start status
  start=$(date +%s.%N)
  (cd "$work" && timeout 600 $simulator --top tfe_tb -f "$list" "$@") < /dev/null > "$log" 2>&1
  status=$?
  grep -E '^(FIGURE|BENCH FAIL|test )' "$log" | head -n 8
  echo "wall $(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }') s, exit $status"
  [ $status -eq 0 ] \
    && [ "$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ] \
    && ! grep -q 'BENCH FAIL' "$log"
}

passed=0
failed=0

if [ $mode = bench ]; then
  # The workload's rate figures and payload latency, the rate at the supported
  # read latency, then the sizes run (1,024 tiles, and 60 tiles with pipes
  # stalled: more than 8 x 6 contexts)
  while read -r line; do
    name=$(echo "$line" | sed -E 's/.*\+test=([a-z_]+).*/\1/')
    echo "depth $depth: $line +context_depth=$depth"
    # shellcheck disable=SC2086
    if run "$name" $line +context_depth=$depth; then
      passed=$((passed + 1))
    else
      echo "FAIL $line, see $work/$name.log"
      failed=$((failed + 1))
    fi
  done < "$work/plusargs.txt"
else
  # The workload holds six tiles on a pipe: the bench told a depth of 5 must
  # see a token offered with five outstanding, which no smaller build offers
  line=$(grep -E '\+test=workload( |$)' "$work/plusargs.txt")
  told=$((depth - 1))
  echo "depth $depth build, bench told depth $told: $line"
  # shellcheck disable=SC2086
  if run self_test $line +context_depth=$told; then
    echo "self-test: a context over the told depth not caught"
    failed=1
  elif grep -q "token offered with $told tiles outstanding" "$work/self_test.log"; then
    echo "self-test: a context over the told depth caught"
    passed=1
  else
    echo "self-test: the run failed for another reason, see $work/self_test.log"
    failed=1
  fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
