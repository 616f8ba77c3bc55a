#!/usr/bin/env bash
# ============================================================================
# run.sh  Clock gates of the SRAM wrappers, and the test's self-test
# ============================================================================

# tests/sram/run.sh [RTL_DIR]
# tests/sram/run.sh --self-test
# RTL_DIR replaces rtl/ for the wrappers and tfe_clock_gate (a patched copy).
# The simulator command comes from SIMULATOR, else from SIMULATE_BENCH in
# tools/tools.mk, and is called as: COMMAND --top TOP --seed N -f FILE_LIST.
# SRAM_SEED sets the seed (default 1), SRAM_WORK the work folder.
#
# ICG model: the wrappers' gate tfe_clock_gate instantiates the SLVT cell
# ICGx2_ASAP7_75t_SL, which tests/clock/kit_cells_slvt.sv wraps on the kit's
# RVT Verilog model ICGx2_ASAP7_75t_R in asap7sc7p5t_SEQ_RVT_TT_220101.v
# ($FLOW_HOME/platforms/asap7/verilog/stdcell): a latch transparent while
# CLK is low on ENA | SE, ANDed with CLK, with the kit's zero-delay specify.
# The macros are the project's sim/ models.
#
# The self-test applies each tests/cases/sram_gate_*.patch to a copy of rtl/
# under build/tests/sram, runs the test on it, and passes only if the test
# fails with every "# Expect: REGEX" line of the patch found in its log.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/sram
work=${SRAM_WORK:-$root/build/tests/sram}
seed=${SRAM_SEED:-1}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
wrappers="tfe_clock_gate tfe_sram_256x128 tfe_sram_256x32 tfe_sram_2clk_128x64"
macros="fakeram_256x128 fakeram7_256x32 fakeregfile_128x64"

simulator=${SIMULATOR:-}
if [ -z "$simulator" ] && [ -f "$root/tools/tools.mk" ]; then
  simulator=$(printf 'show:\n\t@echo $(SIMULATE_BENCH)\n' \
              | make -s --no-print-directory -f "$root/tools/tools.mk" -f - show 2>/dev/null)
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
  echo "no simulator: set SIMULATOR or SIMULATE_BENCH in tools/tools.mk"
  missing=1
fi
for model in SEQ_RVT_TT_220101 AO_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
  if [ ! -f "$cells/asap7sc7p5t_$model.v" ]; then
    echo "no kit cell model $cells/asap7sc7p5t_$model.v"
    missing=1
  fi
done
for file in "$root/tests/clock/kit_cells_slvt.sv" "$here/tb_sram_clock.sv"; do
  if [ ! -f "$file" ]; then
    echo "no $file"
    missing=1
  fi
done
for name in $macros; do
  if [ ! -f "$root/sim/$name.sv" ]; then
    echo "no macro model $root/sim/$name.sv"
    missing=1
  fi
done
if [ $mode = bench ]; then
  for name in $wrappers; do
    if [ ! -f "$rtl/$name.sv" ]; then
      echo "no $rtl/$name.sv"
      missing=1
    fi
  done
else
  for case in sram_gate_open sram_gate_closed; do
    if [ ! -f "$root/tests/cases/$case.patch" ]; then
      echo "no $root/tests/cases/$case.patch"
      missing=1
    fi
  done
fi
if [ $missing -ne 0 ]; then
  echo "SRAM CLOCK FAIL: inputs missing"
  echo "0 passed, 1 failed"
  exit 1
fi

mkdir -p "$work"

summary_of() {
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1
}

# ----------------------------------------------------------------------------
# Test on the RTL in $rtl
# ----------------------------------------------------------------------------

if [ $mode = bench ]; then
  list=$work/files.f
  log=$work/sram_clock.log
  {
    for name in $wrappers; do
      echo "$rtl/$name.sv"
    done
    for name in $macros; do
      echo "$root/sim/$name.sv"
    done
    echo "$root/tests/clock/kit_cells_slvt.sv"
    echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    echo "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
    echo "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
    echo "$here/tb_sram_clock.sv"
  } > "$list"
  echo "SRAM clock gates on $rtl, seed $seed"
  $simulator --top tb_sram_clock --seed "$seed" -f "$list" > "$log" 2>&1
  status=$?
  grep -E '^FAIL' "$log" | head -n 40
  grep -E '^tfe_sram_[^ ]+ [^ ]+ (functional|capture|shift): ' "$log"
  summary=$(summary_of "$log")
  if [ -z "$summary" ]; then
    tail -n 20 "$log"
    echo "SRAM CLOCK FAIL: the simulation ended without a result (exit $status), see $log"
    echo "0 passed, 1 failed"
    exit 1
  fi
  failed=${summary#*, }
  failed=${failed%% *}
  if [ "$failed" -ne 0 ] || [ $status -ne 0 ]; then
    echo "SRAM CLOCK FAIL: see $log"
    if [ "$failed" -eq 0 ]; then
      echo "the simulator exited with $status"
      summary="${summary%%,*}, 1 failed"
    fi
    echo "$summary"
    exit 1
  fi
  echo "SRAM CLOCK PASS"
  echo "$summary"
  exit 0
fi

# ----------------------------------------------------------------------------
# Self-test: a gate held open and a gate that never opens must both fail
# ----------------------------------------------------------------------------

passed=0
failed=0
for case in sram_gate_open sram_gate_closed; do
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
  SRAM_WORK=$work/cases/$case.work "$0" "$copy/rtl" > "$log" 2>&1
  status=$?
  tail -n 1 "$log" | sed "s/^/$case: /"
  if [ $status -eq 0 ]; then
    echo "FAIL $case.patch: the test passed a bad gate"
    failed=$((failed + 1))
    continue
  fi
  good=1
  for expect in "${expects[@]}"; do
    line=$(cat "$log" "$work/cases/$case.work/sram_clock.log" 2>/dev/null \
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
    grep -E '^FAIL|SRAM CLOCK' "$log" | head -n 10
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
if [ $failed -ne 0 ] || [ $passed -ne 2 ]; then
  exit 1
fi
exit 0
