#!/usr/bin/env bash
# ============================================================================
# run.sh  Dispatcher unit test, and the test's self-test
# ============================================================================

# tests/dispatch/run.sh [RTL_DIR]
# tests/dispatch/run.sh --self-test
# RTL_DIR replaces rtl/ for tfe_dispatch and its clock gate (a
# patched copy). The simulator command comes from SIMULATOR, else from
# SIMULATE_RTL in tools/tools.mk, and is called as:
# COMMAND --top TOP -f FILE_LIST +seed=N
# DISPATCH_SEED sets the seed (default 1), DISPATCH_WORK the work folder.
#
# The self-test applies each tests/cases/dispatch_*.patch to a copy of rtl/
# under build/tests/dispatch, runs the test on it, and passes only if the
# test fails with every "# Expect: REGEX" line of the patch found in its log.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/dispatch
work=${DISPATCH_WORK:-$root/build/tests/dispatch}
seed=${DISPATCH_SEED:-1}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
units="tfe_clock_gate tfe_dispatch"

simulator=${SIMULATOR:-}
if [ -z "$simulator" ] && [ -f "$root/tools/tools.mk" ]; then
  simulator=$(printf 'show:\n\t@echo $(SIMULATE_RTL)\n' \
              | make -s --no-print-directory -C "$root" -f tools/tools.mk -f - show 2>/dev/null)
fi

mode=bench
rtl=$root/rtl
case "${1:-}" in
  "")          ;;
  --self-test) mode=self-test ;;
  -*)          echo "usage: $0 [RTL_DIR] | --self-test" >&2
               exit 2 ;;
  *)           rtl=$(cd "$1" 2>/dev/null && pwd) || rtl=$1 ;;
esac

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

missing=0
if [ -z "$simulator" ]; then
  echo "no simulator: set SIMULATOR or SIMULATE_RTL in tools/tools.mk"
  missing=1
fi
for model in SEQ_RVT_TT_220101 AO_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
  if [ ! -f "$cells/asap7sc7p5t_$model.v" ]; then
    echo "no kit cell model $cells/asap7sc7p5t_$model.v"
    missing=1
  fi
done
for file in "$root/tests/clock/kit_cells_slvt.sv" "$here/tb_dispatch.sv"; do
  if [ ! -f "$file" ]; then
    echo "no $file"
    missing=1
  fi
done
if [ $mode = bench ]; then
  for name in $units; do
    if [ ! -f "$rtl/$name.sv" ]; then
      echo "no $rtl/$name.sv"
      missing=1
    fi
  done
else
  cases=$(cd "$root/tests/cases" 2>/dev/null && ls dispatch_*.patch 2>/dev/null)
  if [ -z "$cases" ]; then
    echo "no $root/tests/cases/dispatch_*.patch"
    missing=1
  fi
fi
if [ $missing -ne 0 ]; then
  echo "DISPATCH FAIL: inputs missing"
  echo "0 passed, 1 failed"
  exit 1
fi

mkdir -p "$work"

# ----------------------------------------------------------------------------
# Test on the RTL in $rtl
# ----------------------------------------------------------------------------

if [ $mode = bench ]; then
  list=$work/files.f
  log=$work/dispatch.log
  {
    for name in $units; do
      echo "$rtl/$name.sv"
    done
    echo "$root/tests/clock/kit_cells_slvt.sv"
    echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    echo "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
    echo "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
    echo "$here/tb_dispatch.sv"
  } > "$list"
  echo "dispatch on $rtl, seed $seed"
  start=$(date +%s)
  (cd "$work" && timeout 300 $simulator --top tb_dispatch -f "$list" +seed="$seed") \
    < /dev/null > "$log" 2>&1
  status=$?
  grep -E '^FAIL' "$log" | head -n 12
  grep -E '^dispatch: ' "$log"
  verdict=$(grep -E '^DISPATCH (PASS|FAIL)$' "$log" | tail -n 1)
  echo "simulation $(( $(date +%s) - start )) s, exit $status"
  if [ -z "$verdict" ]; then
    tail -n 20 "$log"
    echo "DISPATCH FAIL: the simulation ended without a result (exit $status), see $log"
    echo "0 passed, 1 failed"
    exit 1
  fi
  if [ "$verdict" != "DISPATCH PASS" ] || [ $status -ne 0 ] || grep -qE '^FAIL' "$log"; then
    echo "DISPATCH FAIL: see $log"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "DISPATCH PASS"
  echo "1 passed, 0 failed"
  exit 0
fi

# ----------------------------------------------------------------------------
# Self-test: every dispatcher case must fail, with its expected lines
# ----------------------------------------------------------------------------

passed=0
failed=0
for case in $cases; do
  case=${case%.patch}
  patch_file=$root/tests/cases/$case.patch
  copy=$work/cases/$case
  log=$work/cases/$case.log
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/"
  if ! patch -s -p1 -d "$copy" < "$patch_file"; then
    echo "FAIL $case.patch: does not apply to rtl/"
    failed=$((failed + 1))
    continue
  fi
  mapfile -t expects < <(sed -n 's/^# Expect: //p' "$patch_file")
  if [ ${#expects[@]} -eq 0 ]; then
    echo "FAIL $case.patch: no '# Expect:' line"
    failed=$((failed + 1))
    continue
  fi
  DISPATCH_WORK=$work/cases/$case.work "$0" "$copy/rtl" > "$log" 2>&1
  status=$?
  tail -n 1 "$log" | sed "s/^/$case: /"
  if [ $status -eq 0 ]; then
    echo "FAIL $case.patch: the test passed a bad dispatcher"
    failed=$((failed + 1))
    continue
  fi
  good=1
  for expect in "${expects[@]}"; do
    line=$(cat "$log" "$work/cases/$case.work/dispatch.log" 2>/dev/null \
           | grep -E -m 1 -- "$expect")
    if [ -z "$line" ]; then
      echo "FAIL $case.patch: the test failed, but without: $expect"
      good=0
    else
      echo "  $line"
    fi
  done
  if [ $good -eq 1 ]; then
    echo "PASS $case.patch: the test found the fault (exit $status)"
    passed=$((passed + 1))
  else
    grep -E '^FAIL|DISPATCH' "$log" | head -n 10
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
if [ $failed -ne 0 ] || [ $passed -eq 0 ]; then
  exit 1
fi
exit 0
