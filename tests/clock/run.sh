#!/usr/bin/env bash
# ============================================================================
# run.sh  Clock controller testbench and its self-test
# ============================================================================

# tests/clock/run.sh [--self-test]
# The simulator command comes from SIMULATOR, else from SIMULATE_BENCH in
# tools/tools.mk, and is called as: COMMAND --top TOP -f FILE_LIST

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/clock
work=$root/build/tests/clock
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

simulator=${SIMULATOR:-}
if [ -z "$simulator" ] && [ -f "$root/tools/tools.mk" ]; then
  simulator=$(printf 'show:\n\t@echo $(SIMULATE_BENCH)\n' \
              | make -s --no-print-directory -f "$root/tools/tools.mk" -f - show 2>/dev/null)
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

mkdir -p "$work"

# ----------------------------------------------------------------------------
# One run of the bench on the RTL in $1, log in $2
# ----------------------------------------------------------------------------

run_bench() {
  local rtl=$1
  local log=$2
  local list=${log%.log}.f
  {
    for name in tfe_sync tfe_clock_gate tfe_clock_ctrl tfe_clock_mux; do
      echo "$rtl/$name.sv"
    done
    echo "$here/kit_cells_slvt.sv"
    echo "$here/clock_monitor.sv"
    echo "$here/tb_clock.sv"
    echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    echo "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
    echo "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  } > "$list"
  $simulator --top tb_clock -f "$list" > "$log" 2>&1
}

summary_of() {
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1
}

# ----------------------------------------------------------------------------
# Bench on the project RTL
# ----------------------------------------------------------------------------

if [ $mode = bench ]; then
  log=$work/clock.log
  run_bench "$root/rtl" "$log"
  status=$?
  grep -E '^(FAIL|second triggers|pairs cut)' "$log" | head -n 40
  summary=$(summary_of "$log")
  if [ -z "$summary" ]; then
    tail -n 20 "$log"
    echo "the bench ended without a result (exit $status)"
    echo "0 passed, 1 failed"
    exit 1
  fi
  failed=${summary#*, }
  failed=${failed%% *}
  echo "$summary"
  if [ "$failed" -ne 0 ] || [ $status -ne 0 ]; then
    exit 1
  fi
  exit 0
fi

# ----------------------------------------------------------------------------
# Self-test: a controller that clips a pulse must fail the bench
# ----------------------------------------------------------------------------

copy=$work/self_test
rm -rf "$copy"
mkdir -p "$copy/rtl"
cp "$root"/rtl/tfe_sync.sv "$root"/rtl/tfe_clock_gate.sv "$root"/rtl/tfe_clock_ctrl.sv \
   "$root"/rtl/tfe_clock_mux.sv "$copy/rtl/"
if ! patch -s -p1 -d "$copy" < "$here/faults/clip_pulse.patch"; then
  echo "clip_pulse.patch does not apply"
  echo "0 passed, 1 failed"
  exit 1
fi

log=$work/self_test.log
run_bench "$copy/rtl" "$log"
summary=$(summary_of "$log")
failed=0
if [ -n "$summary" ]; then
  failed=${summary#*, }
  failed=${failed%% *}
fi
echo "bench on the clipping controller: ${summary:-no result}"
core_narrow=$(grep -c '^FAIL core .*high phase' "$log")
fabric_narrow=$(grep -c '^FAIL fabric .*high phase' "$log")
echo "narrow high phases: core $core_narrow, fabric $fabric_narrow"
grep -E '^FAIL' "$log" | head -n 6
if [ "$failed" -gt 0 ]; then
  echo "self-test: clipped pulse caught"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "self-test: clipped pulse not caught"
echo "0 passed, 1 failed"
exit 1
