#!/usr/bin/env bash
# ============================================================================
# run.sh  Four-state reset simulation of the RTL
# ============================================================================

# tests/reset/run.sh [RTL_DIR]
# RTL_DIR replaces rtl/ for the design.json sources (a patched copy). The
# simulator command comes from SIMULATOR, else from SIMULATE_RTL in
# tools/tools.mk, and is called as: COMMAND --top TOP -f FILE_LIST

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/reset
rtl=${1:-$root/rtl}
work=${RESET_WORK:-$root/build/checks/reset_x}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

simulator=${SIMULATOR:-}
if [ -z "$simulator" ] && [ -f "$root/tools/tools.mk" ]; then
  simulator=$(printf 'show:\n\t@echo $(SIMULATE_RTL)\n' \
              | make -s --no-print-directory -C "$root" -f tools/tools.mk -f - show 2>/dev/null)
fi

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
if [ $missing -ne 0 ]; then
  echo "RESET X FAIL: inputs missing"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work"

python3 - "$root" "$rtl" > "$work/files.f" <<'EOF'
import json
import os
import sys

root, rtl = sys.argv[1], sys.argv[2]
for name in json.load(open(os.path.join(root, "design.json")))["files"]:
    print(os.path.join(rtl, os.path.relpath(name, "rtl")))
EOF
if [ $? -ne 0 ] || [ ! -s "$work/files.f" ]; then
  echo "RESET X FAIL: design.json could not be read"
  exit 1
fi
{
  ls "$root"/sim/*.sv
  echo "$root/tests/clock/kit_cells_slvt.sv"
  echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  echo "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  echo "$here/tb_reset_x.sv"
} >> "$work/files.f"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

echo "reset simulation on $rtl"
$simulator --top tb_reset_x -f "$work/files.f" > "$work/sim.log" 2>&1
status=$?
grep -E "unknown at|^reset checks|RESET X" "$work/sim.log" | head -n 14
if [ $status -eq 0 ] && grep -q "^RESET X PASS" "$work/sim.log"; then
  exit 0
fi
if ! grep -q "RESET X" "$work/sim.log"; then
  tail -n 20 "$work/sim.log"
  echo "RESET X FAIL: the simulation did not finish (exit $status), see $work/sim.log"
fi
exit 1
