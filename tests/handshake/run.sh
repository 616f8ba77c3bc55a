#!/usr/bin/env bash
# ============================================================================
# run.sh  Reset handshake unit test, and the test's self-test
# ============================================================================

# tests/handshake/run.sh [RTL_DIR]
# tests/handshake/run.sh --self-test
# RTL_DIR replaces rtl/ for tfe_reset_sync and its synchronizer (a patched
# copy). The simulator command comes from SIMULATOR, else from
# SIMULATE_RTL in tools/tools.mk, and is called as:
# COMMAND --top TOP -f FILE_LIST +seed=N
# HANDSHAKE_SEED sets the seed (default 1), HANDSHAKE_WORK the work folder.
#
# The self-test applies each tests/cases/handshake_*.patch to a copy of rtl/
# under build/tests/handshake, runs the test on it, and passes only if the
# test fails with every "# Expect: REGEX" line of the patch found in its log.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/handshake
work=${HANDSHAKE_WORK:-$root/build/tests/handshake}
seed=${HANDSHAKE_SEED:-1}
units="tfe_sync tfe_reset_sync"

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
if [ ! -f "$here/tb_handshake.sv" ]; then
  echo "no $here/tb_handshake.sv"
  missing=1
fi
if [ $mode = bench ]; then
  for name in $units; do
    if [ ! -f "$rtl/$name.sv" ]; then
      echo "no $rtl/$name.sv"
      missing=1
    fi
  done
else
  cases=$(cd "$root/tests/cases" 2>/dev/null && ls handshake_*.patch 2>/dev/null)
  if [ -z "$cases" ]; then
    echo "no $root/tests/cases/handshake_*.patch"
    missing=1
  fi
fi
if [ $missing -ne 0 ]; then
  echo "HANDSHAKE FAIL: inputs missing"
  echo "0 passed, 1 failed"
  exit 1
fi

mkdir -p "$work"

# ----------------------------------------------------------------------------
# Test on the RTL in $rtl
# ----------------------------------------------------------------------------

if [ $mode = bench ]; then
  list=$work/files.f
  log=$work/handshake.log
  {
    for name in $units; do
      echo "$rtl/$name.sv"
    done
    echo "$here/tb_handshake.sv"
  } > "$list"
  echo "reset handshake on $rtl, seed $seed"
  start=$(date +%s)
  (cd "$work" && timeout 300 $simulator --top tb_handshake -f "$list" +seed="$seed") \
    < /dev/null > "$log" 2>&1
  status=$?
  grep -E '^FAIL' "$log" | head -n 12
  grep -E '^(core|fabric|ring) .*failed$' "$log"
  verdict=$(grep -E '^HANDSHAKE (PASS|FAIL)$' "$log" | tail -n 1)
  echo "simulation $(( $(date +%s) - start )) s, exit $status"
  if [ -z "$verdict" ]; then
    tail -n 20 "$log"
    echo "HANDSHAKE FAIL: the simulation ended without a result (exit $status), see $log"
    echo "0 passed, 1 failed"
    exit 1
  fi
  if [ "$verdict" != "HANDSHAKE PASS" ] || [ $status -ne 0 ] || grep -qE '^FAIL' "$log"; then
    echo "HANDSHAKE FAIL: see $log"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "HANDSHAKE PASS"
  echo "1 passed, 0 failed"
  exit 0
fi

# ----------------------------------------------------------------------------
# Self-test: every handshake case must fail, with its expected lines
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
  HANDSHAKE_WORK=$work/cases/$case.work "$0" "$copy/rtl" > "$log" 2>&1
  status=$?
  tail -n 1 "$log" | sed "s/^/$case: /"
  if [ $status -eq 0 ]; then
    echo "FAIL $case.patch: the test passed a bad handshake"
    failed=$((failed + 1))
    continue
  fi
  good=1
  for expect in "${expects[@]}"; do
    line=$(cat "$log" "$work/cases/$case.work/handshake.log" 2>/dev/null \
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
    grep -E '^FAIL|HANDSHAKE' "$log" | head -n 10
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
if [ $failed -ne 0 ] || [ $passed -eq 0 ]; then
  exit 1
fi
exit 0
