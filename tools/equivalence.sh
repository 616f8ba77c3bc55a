#!/usr/bin/env bash
# ============================================================================
# equivalence.sh  Netlist against RTL with gatesyn ref and eqcheck
# ============================================================================

# equivalence.sh --work DIR --top TOP --netlist FILE [--lib FILE].. [--param NAME=VALUE]..
#                [--clock PORT].. [--const PORT=VALUE].. [--remove-output PORT]..
#                [--reset PORT=LEVEL].. [--hints DIR] [--cpus LIST] [--threads N] [--budget SECONDS]
#                RTL_FILE..
# DIR holds the synthesis stages (synthesize -stages) of the netlist's run.
# Exit: 0 equivalent, 1 not equivalent, 2 no answer, 3 inputs refused or the
# tools could not run.

set -u

work=""
top=""
netlist=""
cpus=""
threads=4
budget=3600
hints=""
libs=()
params=()
clocks=()
constants=()
resets=()
removed=()
sources=()

while [ $# -gt 0 ]; do
  case $1 in
    --work)          work=$2; shift 2 ;;
    --top)           top=$2; shift 2 ;;
    --netlist)       netlist=$2; shift 2 ;;
    --lib)           libs+=("$2"); shift 2 ;;
    --param)         params+=("$2"); shift 2 ;;
    --clock)         clocks+=("$2"); shift 2 ;;
    --const)         constants+=("$2"); shift 2 ;;
    --reset)         resets+=("$2"); shift 2 ;;
    --remove-output) removed+=("$2"); shift 2 ;;
    --hints)         hints=$2; shift 2 ;;
    --cpus)          cpus=$2; shift 2 ;;
    --threads)       threads=$2; shift 2 ;;
    --budget)        budget=$2; shift 2 ;;
    -*)              echo "unknown option $1"; exit 3 ;;
    *)               sources+=("$1"); shift ;;
  esac
done

for tool in gatesyn eqcheck; do
  if ! command -v $tool > /dev/null; then
    echo "no $tool on PATH"
    exit 3
  fi
done
if [ -n "$hints" ] && [ ! -f "$hints/hints.lec" ]; then
  echo "no synthesis stages in $hints"
  exit 3
fi
if [ -z "$work" ] || [ -z "$top" ] || [ ! -f "$netlist" ] || [ ${#sources[@]} -eq 0 ]; then
  echo "equivalence.sh needs --work, --top, an existing --netlist and the RTL files"
  exit 3
fi
pinned=()
if [ -n "$cpus" ]; then
  pinned=(taskset -c "$cpus")
fi

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with the inputs one level below
rm -rf "$work"
mkdir -p "$work/inputs"
work=$(realpath "$work")
netlist=$(realpath "$netlist")

# Without the stages the search for a relation between the registers ran out
# of time on this block, so they are copied in beside the netlist
if [ -n "$hints" ]; then
  cp -r "$hints" "$work/inputs/hints"
fi

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

ref_options=(--top "$top")
for lib in "${libs[@]}"; do ref_options+=(--lib "$lib"); done
for param in "${params[@]}"; do ref_options+=(-G "$param"); done
for port in "${removed[@]}"; do ref_options+=(--remove-port "$port"); done
if ! "${pinned[@]}" gatesyn ref "${ref_options[@]}" --findings "$work/inputs/ref.findings" \
       -o "$work/inputs/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1; then
  tail -n 20 "$work/ref.log"
  echo "the reference could not be written"
  exit 3
fi

# ----------------------------------------------------------------------------
# Netlist copy without the removed outputs
# ----------------------------------------------------------------------------

# A removed output stays as a plain wire, so its drivers and assigns still read
python3 - "$netlist" "$work/inputs/net.v" "$top" "${removed[@]}" <<'EOF'
import re
import sys

source, copy, top, removed = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
text = open(source).read()
header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
if not header:
    sys.exit(f"no module {top} in {source}")
ports = [port.strip() for port in header.group(1).split(",")]
kept = ",\n    ".join(port for port in ports if port not in removed)
text = text[:header.start(1)] + kept + text[header.end(1):]
for port in removed:
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                          r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no output {port} in {source}")
open(copy, "w").write(text)
EOF
if [ $? -ne 0 ]; then
  echo "the netlist copy could not be written"
  exit 3
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

quoted() {
  local items=()
  for item in "$@"; do items+=("'$item'"); done
  local IFS=,
  echo "[${items[*]}]"
}

{
  echo "input_paths:"
  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"
  echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quoted "${libs[@]}")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted "${clocks[@]}")"
  # Several asynchronous clocks: glitches and crossings are left to the
  # crossing and timing checks
  echo "control_rule: off"
  if [ ${#constants[@]} -gt 0 ]; then
    pairs=()
    for pair in "${constants[@]}"; do pairs+=("${pair%%=*}: ${pair#*=}"); done
    (IFS=,; echo "constants: {${pairs[*]}}")
  fi
  # The run starts from the resets, all at once, as the bench does
  if [ ${#resets[@]} -gt 0 ]; then
    pairs=()
    for pair in "${resets[@]}"; do pairs+=("${pair%%=*}: ${pair#*=}"); done
    (IFS=,; echo "reset: {${pairs[*]}}")
    echo "reset_cycles: 40"
    echo "unset_registers: chosen_after_reset"
  fi
  if [ -n "$hints" ]; then
    echo "hints: ['inputs/hints']"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

(cd "$work" && "${pinned[@]}" eqcheck --config job.yaml) > "$work/run.log" 2>&1
status=$?
grep -E "Verdict|NOT VERIFIED|VERIFIED|difference" "$work/run.log" | tail -n 6

# ----------------------------------------------------------------------------
# Differences and registers without a partner
# ----------------------------------------------------------------------------

# The report names a golden register by its $dff cell, so the cell's Q wire
# in the reference gives the RTL name. Clock gates of the netlist have no
# partner in an RTL without gates and are counted apart.
if [ $status -ne 0 ] && [ -f "$work/report.json" ]; then
  python3 - "$work/report.json" "$work/inputs/ref.v" <<'EOF'
import collections
import json
import re
import sys

report = json.load(open(sys.argv[1]))

for difference in report.get("comparison", {}).get("differences", []):
    print(f"difference at {difference['golden']}, trace of {difference['frames']} frames in report.json")

diagnosis = report.get("diagnosis") or {}
unmatched = diagnosis.get("unmatched", [])
if not unmatched:
    sys.exit(0)

wires = {}
for cell, pins in re.findall(r"^\s*\)\s*(\S+)\s*\((.*?)\n\s*\);", open(sys.argv[2]).read(), re.M | re.S):
    output = re.search(r"\.Q\(\s*(\\\S+|\w+)\s*(\[[^\]]*\])?\s*\)", pins)
    if output:
        wires[cell] = output.group(1).lstrip("\\")

banks = collections.Counter()
gates = 0
for register in unmatched:
    if register["cause"].startswith("gate"):
        gates += 1
        continue
    name = register["register"].split("$")[0]
    bank = re.sub(r"\[\d+\]$", "", name)
    if register["design"] == "golden":
        bank = wires.get(bank, bank)
    banks[(register["design"], bank)] += 1

total = next((note.split()[0] for note in diagnosis.get("notes", []) if note.endswith("have no partner")), "?")
print(f"registers without a partner: {total}, {len(unmatched)} listed in report.json")
for (design, bank), bits in sorted(banks.items()):
    print(f"  {design:10} {bank:56} {bits:6} bits")
if gates:
    print(f"  {'candidate':10} {'clock gates':56} {gates:6}")
EOF
fi

case $status in
  0|1|2) exit $status ;;
  *)     exit 3 ;;
esac
