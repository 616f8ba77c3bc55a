#!/usr/bin/env python3
# ============================================================================
# kit_cells.py  LVT and SLVT cell names mapped onto RVT models
# ============================================================================

# kit_cells.py NETLIST OUTPUT MODEL_FILE..
# The kit ships Verilog models for its RVT cells only. Each LVT or SLVT cell
# that the netlist uses becomes a module of its own name around the RVT
# model, as tests/clock/kit_cells_slvt.sv does by hand for the clock cells.
# Taps, fill and decaps become empty modules. Flops get a small
# clock-to-output delay, so that a shift does not rest on the simulator's
# order of zero-delay events.

import re
import sys

CLOCK_TO_OUTPUT_NS = "0.010"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

netlist, output, model_files = sys.argv[1], sys.argv[2], sys.argv[3:]

# Ports of every RVT model
ports = {}
sequential = set()
for path in model_files:
    text = open(path).read()
    for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
        name, port_list, body = match.groups()
        directions = {}
        for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            for port in names.split(","):
                directions[port.strip()] = kind
        order = [port.strip() for port in (port_list or "").split(",") if port.strip()]
        ports[name] = [(port, directions[port]) for port in order]
        if re.search(r"\baltos_dff", body):
            sequential.add(name)

used = sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s", open(netlist).read(), re.M)))

problems = []
lines = []
for cell in used:
    model = re.sub(r"_(L|SL)$", "_R", cell)
    if model not in ports:
        if PHYSICAL.match(cell):
            lines += [f"module {cell};", "endmodule", ""]
        else:
            problems.append(f"no RVT model for {cell}")
        continue
    if model == cell:
        if model in sequential:
            problems.append(f"{cell} would shift without a clock-to-output delay")
        continue
    pins = ports[model]
    outputs = [port for port, kind in pins if kind == "output"] if model in sequential else []
    lines.append(f"module {cell} ({', '.join(port for port, _ in pins)});")
    for port, kind in pins:
        lines.append(f"  {kind} {port};")
    for port in outputs:
        lines.append(f"  wire {port}_model;")
        lines.append(f"  assign #{CLOCK_TO_OUTPUT_NS} {port} = {port}_model;")
    connections = ", ".join(f".{port}({port}_model)" if port in outputs else f".{port}({port})" for port, _ in pins)
    lines.append(f"  {model} u_cell ({connections});")
    lines.append("endmodule")
    lines.append("")

if problems:
    print("\n".join(problems), file=sys.stderr)
    sys.exit(1)

with open(output, "w") as out:
    out.write("`timescale 1ns/1ps\n\n")
    out.write("\n".join(lines))
print(f"{len(used)} cell kinds, LVT and SLVT mapped onto RVT models")
