#!/usr/bin/env bash
# ============================================================================
# release.sh  Equivalence of a netlist and an earlier release's RTL
# ============================================================================

# tests/equivalence/release.sh [NETLIST]
# The default is the synthesized netlist in BUILD_DIR, and the reference is
# the RTL of REFERENCE_COMMIT (default d847c74, release 1.3). Exit 0 when the
# two are equal, 1 when they differ and 2 or more without an answer.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-build/flow}
case $build in /*) ;; *) build=$root/$build ;; esac
netlist=${1:-$build/1_synth.v}
commit=${REFERENCE_COMMIT:-d847c74}
work=${EQUIVALENCE_WORK:-$root/build/checks/equivalence_release}

checker=${EQUIVALENCE_RUN:-}
if [ -z "$checker" ] && [ -f "$root/tools/tools.mk" ]; then
  checker=$(printf 'show:\n\t@echo $(EQUIVALENCE_RUN)\n' \
            | make -s --no-print-directory -C "$root" -f tools/tools.mk -f - show 2>/dev/null)
fi

if [ -z "$checker" ]; then
  echo "RELEASE EQUIVALENCE FAIL: no checker, set EQUIVALENCE_RUN in tools/tools.mk"
  exit 3
fi
if [ ! -f "$netlist" ]; then
  echo "RELEASE EQUIVALENCE FAIL: no $netlist"
  exit 3
fi

cd "$root"
revision=$(git rev-parse --verify --quiet "$commit^{commit}")
if [ -z "$revision" ]; then
  echo "RELEASE EQUIVALENCE FAIL: no commit $commit"
  exit 3
fi

# ----------------------------------------------------------------------------
# Reference RTL
# ----------------------------------------------------------------------------

# The export lies beside the checker's folder, which the checker clears
reference=$root/build/checks/release_rtl/${revision:0:12}
rm -rf "$reference"
mkdir -p "$reference"
if ! git archive "$revision" design.json rtl | tar -x -C "$reference"; then
  echo "RELEASE EQUIVALENCE FAIL: the RTL of $commit could not be exported"
  exit 3
fi

# ----------------------------------------------------------------------------
# Design: clocks, parameters and libraries as run.sh has them
# ----------------------------------------------------------------------------

# Top and clocks come from the working tree, the sources from the commit
design=$(python3 - "$reference" <<'EOF'
import json
import sys

reference = sys.argv[1]
design = json.load(open("design.json"))
print("--top", design["top"])
for clock in design["clocks"]:
    print("--clock", clock["port"])
print(" ".join(f"{reference}/{name}" for name in json.load(open(f"{reference}/design.json"))["files"]))
EOF
)
settings=$(tclsh <<'EOF'
source flow/settings.tcl
puts "--param CONTEXT_DEPTH=$context_depth"
foreach lib $slow_libs { puts "--lib $lib" }
EOF
)
if [ -z "$design" ] || [ -z "$settings" ]; then
  echo "RELEASE EQUIVALENCE FAIL: design.json or flow/settings.tcl could not be read"
  exit 3
fi

# ----------------------------------------------------------------------------
# Stored complements
# ----------------------------------------------------------------------------

# A register that stores its complement is named with the suffix _n (the
# specification, section 16.5.1). In a copy of the netlist its flops take
# the release's register name, so that the checker's search, with registers
# free, pairs each with its complement; a name changes no function. The
# registers so renamed are listed here.
complements=$root/build/checks/release_rtl/netlist_complements.v
if ! python3 - "$netlist" "$complements" <<'EOF'
import collections
import re
import sys

text = open(sys.argv[1]).read()
renamed = collections.Counter()


def strip(match):
    renamed[match.group(1)[1:]] += 1
    return match.group(1) + match.group(2)


text = re.sub(r"(\\[^\s]*?)_n(\[\d+\]\$_[A-Za-z0-9_]*\s)", strip, text)
open(sys.argv[2], "w").write(text)
for register, bits in sorted(renamed.items()):
    print(f"stored complement {register}_n renamed {register} to pair by complement, {bits} bits")
print(f"stored complements: {len(renamed)} registers, {sum(renamed.values())} bits")
EOF
then
  echo "RELEASE EQUIVALENCE FAIL: the netlist copy with the stored complements renamed could not be written"
  exit 3
fi

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# No synthesis stages are given. They describe the netlist's own RTL, and
# against the RTL of release 1.3 their ladder ran out of its budget and
# doubled the run. Registers are then paired by name, so a renamed bank ends
# without an answer and is listed.
echo "equivalence of $netlist and the RTL of $commit"
$checker --work "$work" --netlist "$complements" \
  --const scan_en=0 --const scan_mode=0 --remove-output scan_out \
  $settings $design
status=$?

case $status in
  0) echo "RELEASE EQUIVALENCE PASS" ;;
  1) echo "RELEASE EQUIVALENCE FAIL: the netlist differs from the RTL of $commit, see $work" ;;
  *) echo "RELEASE EQUIVALENCE FAIL: no answer (exit $status), see $work" ;;
esac
exit $status
