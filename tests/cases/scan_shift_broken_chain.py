#!/usr/bin/env python3
# ============================================================================
# scan_shift_broken_chain.py  Chain 5 cut at its 200th flop
# ============================================================================

# Expect: ^ *5  core .* FAIL

# scan_shift_broken_chain.py NETLIST COPY
# The scan input of the 200th flop of chain 5 is tied low in the copy, or of
# the last flop reached before a buffer breaks the direct walk.

import re
import sys

CHAIN = 5
DEPTH = 200

source, copy = sys.argv[1], sys.argv[2]
text = open(source).read()

flops = list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
by_input = {}
for flop in flops:
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", flop.group(2)))
    by_input[pins.get("SI", "").strip()] = (flop, pins.get("QN", "").strip())

net = f"scan_in[{CHAIN}]"
chosen = None
for step in range(DEPTH):
    if net not in by_input:
        break
    chosen, net = by_input[net]
    depth = step + 1
if chosen is None:
    sys.exit(f"no flop on scan_in[{CHAIN}]")

body = chosen.group(0)
cut = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", body)
text = text[:chosen.start()] + cut + text[chosen.end():]
open(copy, "w").write(text)
print(f"chain {CHAIN}: scan input of {chosen.group(1)} (flop {depth}) tied low")
