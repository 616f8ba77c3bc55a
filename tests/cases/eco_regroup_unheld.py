#!/usr/bin/env python3
# ============================================================================
# eco_regroup_unheld.py  New netlist with a regrouped register left unheld
# ============================================================================

# Expect: has another clock

# eco_regroup_unheld.py NETLIST COPY
# Synthesis took this register out from behind the clock gate that it has in
# rel-c, so it holds its value through a multiplexer at D. The copy feeds it
# its own QN instead, so that it toggles, and its group of regrouped
# registers must not be kept as rel-c's.

import re
import sys

source, copy = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = r"(DFFHQN\w+\s+\\u_reassembly\.g_pipe\[2\]\.burst_beats\[0\]\S*\s+\(\s*\.QN\((\S+?)\),\s*\.CLK\(\S+?\),\s*\.D\()(\S+?)\)"
match = re.search(pattern, text)
if not match:
    sys.exit("no ungated burst_beats[0] register of pipe 2 in the netlist")
text = text[:match.start(3)] + match.group(2) + text[match.end(3):]
open(copy, "w").write(text)
print(f"u_reassembly.g_pipe[2].burst_beats[0]: D {match.group(3)} replaced by its own QN {match.group(2)}")
