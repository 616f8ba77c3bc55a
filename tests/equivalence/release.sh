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
# Read-return copies
# ----------------------------------------------------------------------------

# Up to release 1.4's first layout the pipe buffers took their write data
# from four copies of the table register, one per pair of pipes
# (u_gather.g_pair[c].data), equal to u_gather.table_data from reset on;
# release 1.4 feeds every buffer from the table register (the specification,
# section 16.5.1). Where the netlist has the table register and no copies,
# the copy of the netlist gets them back: each copy bit is a flop with the
# table register bit's clock and D net, whose inverted output drives that
# bit's data pin of the pair's two buffers. A flop with the same clock and
# D as another holds the same value in every cycle, so this changes no
# function, and the checker can pair each copy with release 1.3's.
copy=$root/build/checks/release_rtl/netlist_copies.v
if ! python3 - "$netlist" "$copy" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
path = sys.argv[2]
if re.search(r"\\u_gather\.g_pair\[\d+\]\.data", text):
    open(path, "w").write(text)
    print("read-return copies: in the netlist already")
    sys.exit(0)
table = {}
for match in re.finditer(r"\\u_gather\.table_data\[(\d+)\]\$_DFF_P_\s*\(\s*\.QN\(([^)]*)\),\s*\.CLK\(([^)]*)\),\s*\.D\(([^)]*)\)\s*\);", text):
    table[int(match.group(1))] = (match.group(3).strip(), match.group(4).strip())
if len(table) != 128:
    sys.exit(f"read-return copies: {len(table)} table register bits found, 128 expected")
# The copies take the place of the netlist's own wiring from the table
# register to the buffers' data pins, so that wiring is checked here first:
# each data pin bit b must be driven through buffers and inverters alone
# from u_gather.table_data[b], with its value true (the flop's QN and an odd
# number of inverters)
driver = {}
for match in re.finditer(r"^\s*((?:BUF|INV|HB)\w*)\s+\S+\s*\(\s*\.Y\(([^)]*)\),\s*\.A\(([^)]*)\)\s*\);", text, re.M):
    driver[match.group(2).strip()] = (match.group(1).startswith("INV"), match.group(3).strip())
table_bit = {}
for match in re.finditer(r"\\u_gather\.table_data\[(\d+)\]\$_DFF_P_\s*\(\s*\.QN\(([^)]*)\)", text):
    table_bit[match.group(2).strip()] = int(match.group(1))


def source(net):
    inversions = 0
    for _ in range(64):
        if net in table_bit:
            return table_bit[net], inversions % 2 == 1
        if net not in driver:
            return None, False
        inverting, net = driver[net]
        inversions += inverting
    return None, False


added = []
for pipe in range(8):
    name = f"\\pipe[{pipe}].u_buffer.u_sram.u_macro "
    start = text.find(name)
    if start < 0:
        sys.exit(f"read-return copies: no buffer {name.strip()}")
    pin = re.compile(r"\.wd_in\(\{([^}]*)\}\)", re.S).search(text, start)
    if not pin or pin.start() > text.find(");", start):
        sys.exit(f"read-return copies: no data pin on {name.strip()}")
    nets = [net.strip() for net in pin.group(1).split(",")]
    if len(nets) != 128:
        sys.exit(f"read-return copies: {len(nets)} data bits on {name.strip()}")
    pair = pipe // 2
    for position in range(128):
        bit = 127 - position
        found, true = source(nets[position])
        if found != bit or not true:
            sys.exit(f"read-return copies: data bit {bit} of pipe {pipe}'s buffer comes from "
                     f"table bit {found}{'' if true else ', inverted'}, not from table bit {bit}")
        nets[position] = f"copy_data_{pair}_{bit}"
    text = text[:pin.start(1)] + " " + ", ".join(nets) + " " + text[pin.end(1):]
for pair in range(4):
    for bit in range(128):
        clock, data = table[bit]
        added.append(f"  wire copy_qn_{pair}_{bit};\n  wire copy_data_{pair}_{bit};\n"
                     f"  DFFHQNx1_ASAP7_75t_L \\u_gather.g_pair[{pair}].data[{bit}]$_DFF_P_  (\n"
                     f"    .QN(copy_qn_{pair}_{bit}),\n    .CLK({clock}),\n    .D({data})\n  );\n"
                     f"  INVx1_ASAP7_75t_R copy_inv_{pair}_{bit} (\n"
                     f"    .Y(copy_data_{pair}_{bit}),\n    .A(copy_qn_{pair}_{bit})\n  );\n")
# Declarations and cells go after the last wire of the top module and
# ahead of its first cell, so that every net is declared before its use
top = text.index("module tfe")
last = [match.end() for match in re.finditer(r"^\s*wire\s[^;]*;\n", text[top:], re.M)]
if not last:
    sys.exit("read-return copies: no wire declarations in the top module")
first = top + last[-1]
text = text[:first] + "".join(added) + text[first:]
open(path, "w").write(text)
print(f"read-return copies: 4 copies of u_gather.table_data, 512 flops, re-created for the comparison")
EOF
then
  echo "RELEASE EQUIVALENCE FAIL: the read-return copies could not be re-created in the netlist copy"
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
$checker --work "$work" --netlist "$copy" \
  --const scan_en=0 --const scan_mode=0 --remove-output scan_out \
  $settings $design
status=$?

case $status in
  0) echo "RELEASE EQUIVALENCE PASS" ;;
  1) echo "RELEASE EQUIVALENCE FAIL: the netlist differs from the RTL of $commit, see $work" ;;
  *) echo "RELEASE EQUIVALENCE FAIL: no answer (exit $status), see $work" ;;
esac
exit $status
