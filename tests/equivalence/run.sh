#!/usr/bin/env bash
# ============================================================================
# run.sh  Equivalence of a stitched netlist and the RTL
# ============================================================================

# tests/equivalence/run.sh [NETLIST]
# The default is the placed netlist in BUILD_DIR, with the stages that its
# synthesis wrote (EQUIVALENCE_HINTS overrides them). The command comes from
# EQUIVALENCE_RUN in tools/tools.mk and exits 0 when the two are equal, 1
# when they differ and 2 or more without an answer. This script exits the
# same way.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-build/flow}
case $build in /*) ;; *) build=$root/$build ;; esac
netlist=${1:-$build/3_place.v}
stages=${EQUIVALENCE_HINTS:-$build/1_synth.stages}
work=${EQUIVALENCE_WORK:-$root/build/checks/equivalence}

checker=${EQUIVALENCE_RUN:-}
if [ -z "$checker" ] && [ -f "$root/tools/tools.mk" ]; then
  checker=$(printf 'show:\n\t@echo $(EQUIVALENCE_RUN)\n' \
            | make -s --no-print-directory -C "$root" -f tools/tools.mk -f - show 2>/dev/null)
fi

if [ -z "$checker" ]; then
  echo "EQUIVALENCE FAIL: no checker, set EQUIVALENCE_RUN in tools/tools.mk"
  exit 3
fi
if [ ! -f "$netlist" ]; then
  echo "EQUIVALENCE FAIL: no $netlist"
  exit 3
fi
if [ ! -d "$stages" ]; then
  echo "EQUIVALENCE FAIL: no synthesis stages in $stages, synthesize again"
  exit 3
fi

# ----------------------------------------------------------------------------
# Design: sources, parameters, clocks and libraries as synthesis had them
# ----------------------------------------------------------------------------

cd "$root"
design=$(python3 - <<'EOF'
import json

design = json.load(open("design.json"))
print("--top", design["top"])
for clock in design["clocks"]:
    print("--clock", clock["port"])
print(" ".join(design["files"]))
EOF
)
settings=$(tclsh <<'EOF'
source flow/settings.tcl
puts "--param CONTEXT_DEPTH=$context_depth"
foreach lib $slow_libs { puts "--lib $lib" }
EOF
)
if [ -z "$design" ] || [ -z "$settings" ]; then
  echo "EQUIVALENCE FAIL: design.json or flow/settings.tcl could not be read"
  exit 3
fi

# Functional mode only: the scan path is held off and scan_out, stitched by
# the flow, stands tied low in the RTL. No reset is named, so the proof holds
# from any power-up state. Naming the resets weakens the claim and did not
# help: one damaged copy then ran 42 minutes to no answer, against 15 without.
echo "equivalence of $netlist and the RTL"
$checker --work "$work" --netlist "$netlist" --hints "$stages" \
  --const scan_en=0 --const scan_mode=0 --remove-output scan_out \
  $settings $design
status=$?

case $status in
  0) echo "EQUIVALENCE PASS" ;;
  1) echo "EQUIVALENCE FAIL: the netlist differs from the RTL, see $work" ;;
  *) echo "EQUIVALENCE FAIL: no answer (exit $status), see $work" ;;
esac
exit $status
