#!/usr/bin/env python3
# ============================================================================
# check_shift.py  Shifted scan streams against the stitched chain lengths
# ============================================================================

# Every SDFH flop inverts (it has QN alone), so a chain of n flops gives back
# at scan_out the bit taken n edges before, inverted when n is odd. The length
# seen in the stream is the shortest delay at which it matches its input
# throughout, in either polarity.

import argparse
import re
import sys

MIN_COMPARED = 64

parser = argparse.ArgumentParser()
parser.add_argument("stream")
parser.add_argument("report")
parser.add_argument("netlist")
args = parser.parse_args()

# Stitched lengths
chains = {}
for line in open(args.report):
    match = re.match(r"^\s*(\d+)\s+(\w+)\s+(\d+)\s*$", line)
    if match:
        chains[int(match.group(1))] = (match.group(2), int(match.group(3)))

# Stream lines: scan_in taken at edge j, then scan_out after edge j
taken = []
seen = []
for line in open(args.stream):
    words = line.split()
    if len(words) == 2:
        taken.append(words[0][::-1])
        seen.append(words[1][::-1])
cycles = len(seen)

scan_flops = len(re.findall(r"^\s*SDFH\w+\s", open(args.netlist).read(), re.M))


def matches(chain, delay, invert):
    flip = {"0": "1", "1": "0"}
    for edge in range(delay - 1, cycles):
        bit = taken[edge - delay + 1][chain]
        if invert:
            bit = flip.get(bit, "x")
        if seen[edge][chain] != bit:
            return False
    return True


def observed_length(chain):
    for delay in range(1, cycles - MIN_COMPARED + 1):
        for invert in (False, True):
            if matches(chain, delay, invert):
                return delay, invert
    return None, None


def first_miss(chain, length):
    flip = {"0": "1", "1": "0"}
    for edge in range(length - 1, cycles):
        bit = taken[edge - length + 1][chain]
        if length % 2:
            bit = flip.get(bit, "x")
        if seen[edge][chain] != bit:
            return edge + 1, seen[edge][chain], bit
    return None


failed = 0
longest = max((length for _, length in chains.values()), default=0)
print(f"{'chain':>5}  {'domain':<7} {'stitched':>8} {'shifted':>8}  result")
for chain in range(32):
    if chain not in chains:
        print(f"{chain:>5}  {'-':<7} {'-':>8} {'-':>8}  FAIL not in the stitch report")
        failed += 1
        continue
    domain, length = chains[chain]
    if length + MIN_COMPARED > cycles:
        print(f"{chain:>5}  {domain:<7} {length:>8} {'-':>8}  FAIL stream of {cycles} cycles too short")
        failed += 1
        continue
    delay, invert = observed_length(chain)
    shifted = "-" if delay is None else str(delay)
    if delay == length and invert == bool(length % 2):
        print(f"{chain:>5}  {domain:<7} {length:>8} {shifted:>8}  pass")
        continue
    failed += 1
    miss = first_miss(chain, length)
    if delay is not None and delay == length:
        reason = "polarity"
    elif miss:
        reason = f"edge {miss[0]}: scan_out {miss[1]}, expected {miss[2]}"
    else:
        reason = "length"
    print(f"{chain:>5}  {domain:<7} {length:>8} {shifted:>8}  FAIL {reason}")

stitched = sum(length for _, length in chains.values())
print(f"scan flops in the netlist {scan_flops}, on the stitched chains {stitched}, longest chain {longest}")
if stitched != scan_flops:
    print("FAIL: the chains do not hold every scan flop")
    failed += 1

print(f"SCAN SHIFT {'PASS' if not failed else 'FAIL'}: {32 - min(failed, 32)} of 32 chains")
sys.exit(1 if failed else 0)
