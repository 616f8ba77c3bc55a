#!/usr/bin/env python3
# ============================================================================
# eco_register_cut.py  New netlist with a register of rel-c renamed away
# ============================================================================

# Expect: is gone from the new netlist

# eco_register_cut.py NETLIST COPY
# The first register of the scoreboard takes another name in the copy, so
# that rel-c's register has no twin and the change set cannot be fixed.

import re
import sys

source, copy = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"^(\s*DFFHQN\w+\s+\\u_scoreboard\.)(\w+)", text, re.M)
if not match:
    sys.exit("no register of the scoreboard in the netlist")
text = text[:match.start(2)] + "cut_" + text[match.start(2):]
open(copy, "w").write(text)
print(f"u_scoreboard.{match.group(2)} renamed u_scoreboard.cut_{match.group(2)}")
