#!/usr/bin/env bash
# ============================================================================
# run.sh  Scan shift simulation of a netlist
# ============================================================================

# tests/scan/run.sh [NETLIST [STITCH_REPORT]]
# Defaults are the placed netlist and its stitch report in BUILD_DIR. The
# simulator command comes from SIMULATOR, else from SIMULATE_NETLIST in
# tools/tools.mk, and is called as: COMMAND --top TOP -f FILE_LIST PLUSARGS

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
build=${BUILD_DIR:-build/flow}
case $build in /*) ;; *) build=$root/$build ;; esac
netlist=${1:-$build/3_place.v}
report=${2:-$build/3_place.scan.txt}
work=${SCAN_WORK:-$root/build/checks/scan_shift}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models="SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020"

simulator=${SIMULATOR:-}
if [ -z "$simulator" ] && [ -f "$root/tools/tools.mk" ]; then
  simulator=$(printf 'show:\n\t@echo $(SIMULATE_NETLIST)\n' \
              | make -s --no-print-directory -C "$root" -f tools/tools.mk -f - show 2>/dev/null)
fi

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

missing=0
if [ -z "$simulator" ]; then
  echo "no simulator: set SIMULATOR or SIMULATE_NETLIST in tools/tools.mk"
  missing=1
fi
for file in "$netlist" "$report"; do
  if [ ! -f "$file" ]; then
    echo "no $file"
    missing=1
  fi
done
for model in $models; do
  if [ ! -f "$cells/asap7sc7p5t_$model.v" ]; then
    echo "no kit cell model $cells/asap7sc7p5t_$model.v"
    missing=1
  fi
done
if [ $missing -ne 0 ]; then
  echo "SCAN SHIFT FAIL: inputs missing"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Cell models and file list
# ----------------------------------------------------------------------------

model_files=$(for model in $models; do echo "$cells/asap7sc7p5t_$model.v"; done)
if ! python3 "$here/kit_cells.py" "$netlist" "$work/kit_cells.v" $model_files; then
  echo "SCAN SHIFT FAIL: cells without a model"
  exit 1
fi

{
  echo "$here/tb_scan_shift.sv"
  echo "$netlist"
  ls "$root"/sim/*.sv
  echo "$work/kit_cells.v"
  echo "$model_files"
} > "$work/files.f"

# Two full loads of the longest chain, so that every chain is filled and
# then emptied once
longest=$(awk '$1 ~ /^[0-9]+$/ && $3 > max { max = $3 } END { print max + 0 }' "$report")
cycles=$((2 * longest + 80))

# ----------------------------------------------------------------------------
# Shift and compare
# ----------------------------------------------------------------------------

echo "scan shift on $netlist, $cycles cycles"
$simulator --top tb_scan_shift -f "$work/files.f" +cycles=$cycles +out="$work/stream.txt" \
  > "$work/sim.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^shift cycles: $cycles" "$work/sim.log"; then
  tail -n 20 "$work/sim.log"
  echo "SCAN SHIFT FAIL: the simulation did not finish (exit $status), see $work/sim.log"
  exit 1
fi

python3 "$here/check_shift.py" "$work/stream.txt" "$report" "$netlist" | tee "$work/result.txt"
exit "${PIPESTATUS[0]}"
