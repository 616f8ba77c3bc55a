#!/usr/bin/env python3
# ============================================================================
# equivalence_inverted_gate.py  Inverter added before a valid or ready flop
# ============================================================================

# Expect: EQUIVALENCE FAIL: the netlist differs from the RTL

# equivalence_inverted_gate.py NETLIST COPY
# The first flop that drives a valid or ready output port through one buffer
# or inverter takes its D input through an added inverter in the copy, so
# that the port shows the inverse one cycle later.

import re
import sys

source, copy = sys.argv[1], sys.argv[2]
text = open(source).read()

outputs = set()
for width, names in re.findall(r"^\s*output\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
    for name in names.split(","):
        name = name.strip()
        if width:
            high, low = map(int, width[1:-1].split(":"))
            outputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            outputs.add(name)

cells = list(re.finditer(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
drivers = {}
for cell in cells:
    pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", cell.group(3)))
    port = pins.get("Y", "")
    if re.match(r"(BUF|INV|HB)", cell.group(1)) and port in outputs and re.search(r"(valid|ready)(\[|$)", port):
        drivers[pins["A"]] = pins["Y"]

for cell in cells:
    if not cell.group(1).startswith("SDFH"):
        continue
    pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", cell.group(3)))
    if pins.get("QN") not in drivers:
        continue
    body = cell.group(0).replace(f".D({pins['D']})", ".D(damaged_d)")
    inverter = f"\n wire damaged_d;\n INVx1_ASAP7_75t_R damaged_inverter (.A({pins['D']}),\n    .Y(damaged_d));\n"
    text = text[:cell.start()] + inverter + body + text[cell.end():]
    open(copy, "w").write(text)
    print(f"{cell.group(2)} (to {drivers[pins['QN']]}) takes its D input inverted")
    sys.exit(0)
sys.exit("no flop drives a valid or ready port through one buffer or inverter")
