#!/usr/bin/env python3
# ============================================================================
# release_copies_swapped.py  Two data bits of a pipe buffer swapped
# ============================================================================

# Expect: read-return copies: data bit 1 of pipe 3's buffer comes from table bit 0

# release_copies_swapped.py NETLIST COPY
# In the copy, the nets on data pins 0 and 1 of pipe 3's buffer trade
# places, so the buffer stores two bits of the table register swapped. The
# comparison with release 1.3 re-creates the read-return copies in place of
# this wiring, so it must check the wiring first and refuse the netlist.

import re
import sys

source, copy = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.find("\\pipe[3].u_buffer.u_sram.u_macro ")
if start < 0:
    sys.exit("no buffer of pipe 3 in the netlist")
pin = re.compile(r"\.wd_in\(\{([^}]*)\}\)", re.S).search(text, start)
if not pin:
    sys.exit("no data pin on the buffer of pipe 3")
nets = [net.strip() for net in pin.group(1).split(",")]
nets[-1], nets[-2] = nets[-2], nets[-1]
text = text[:pin.start(1)] + " " + ", ".join(nets) + " " + text[pin.end(1):]
open(copy, "w").write(text)
