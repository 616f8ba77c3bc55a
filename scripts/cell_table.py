#!/usr/bin/env python3
"""Cell table of a synthesized tfe netlist (specification, section 16.9).

Reads a flat gate-level Verilog netlist and reports, by unit and register:
  * every single-input inverter (INVx1) that a flop's QN pin drives, with
    what the inverter drives: an output port, a macro pin, a clock gate's
    enable, the D-pin select of another register, or other logic;
  * the cell in front of every flop's D pin, by cell type (the AO32x1 and
    the other selects of the shifting queues).

Usage: cell_table.py NETLIST [--tsv OUT.tsv] [--registers R1,R2,...]

The summary goes to standard output; --tsv writes one row per register.
Exit 1 if the netlist holds no flop or a line cannot be parsed.
"""
import argparse
import collections
import re
import sys

OUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out", "rdata_out"}
FLOP = re.compile(r"^(DFF|SDF)")
MACRO = re.compile(r"^fake")
INST = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
PIN = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?$")
NET = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|1'b[01]")


def nets_of(expr):
    expr = expr.strip()
    if expr.startswith("{"):
        expr = expr[1:-1]
    out = []
    for part in expr.split(","):
        part = part.strip()
        if part:
            out.append(part)
    return out


def parse(path):
    ports = {}
    insts = {}
    cur = None
    header = False
    with open(path) as f:
        for raw in f:
            line = raw.rstrip("\n")
            s = line.strip()
            if s.startswith("module "):
                header = not s.endswith(");")
                continue
            if header:
                header = not s.endswith(");")
                continue
            if cur is None:
                m = re.match(r"^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$", s)
                if m:
                    d, hi, lo, name = m.groups()
                    if hi is None:
                        ports[name] = d
                    else:
                        for i in range(int(lo), int(hi) + 1):
                            ports[f"{name}[{i}]"] = d
                    continue
                m = INST.match(line)
                if m and m.group(1) not in ("module", "input", "output", "wire"):
                    cur = (m.group(1), m.group(2).lstrip("\\").strip(), {})
                    continue
                if s.startswith(("module", "wire", "endmodule", "input", "output", "//", "(*", "/*")) or not s \
                        or s.endswith(");") and s.startswith("module"):
                    continue
                if re.match(r"^(module|wire)\b", s) or s in (");",):
                    continue
                if re.match(r"^[A-Za-z_\\]", s) and s.endswith(","):
                    continue  # port list of the module header
                raise SystemExit(f"cell_table: unparsed line: {line}")
            else:
                if s == ");":
                    insts[cur[1]] = (cur[0], cur[2])
                    cur = None
                    continue
                m = PIN.match(line)
                if not m:
                    raise SystemExit(f"cell_table: unparsed pin line: {line}")
                cur[2][m.group(1)] = nets_of(m.group(2))
    return ports, insts


def register_of(name):
    """Register name of a flop instance: strip the bit index and the suffix."""
    n = re.sub(r"\$_.*$", "", name)
    n = re.sub(r"\[\d+\]$", "", n)
    return n


def unit_of(reg):
    return reg.split(".")[0] if "." in reg else "(top)"


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("netlist")
    ap.add_argument("--tsv")
    args = ap.parse_args()
    ports, insts = parse(args.netlist)
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in insts.items():
        for pin, nets in pins.items():
            for k, net in enumerate(nets):
                if pin in OUT_PINS:
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin, k))
    flops = {n: p for n, (c, p) in insts.items() if FLOP.match(c)}
    if not flops:
        raise SystemExit("cell_table: no flop in the netlist")
    flop_of_d = {}
    for n, p in flops.items():
        flop_of_d[p["D"][0]] = n

    def kind_of_load(net):
        """Classes of what a net drives."""
        kinds = set()
        if ports.get(net) == "output":
            kinds.add("port")
        for inst, pin, _ in loads.get(net, []):
            cell = insts[inst][0]
            if MACRO.match(cell):
                kinds.add("macro pin")
            elif cell.startswith("ICG"):
                kinds.add("gate enable")
            elif FLOP.match(cell):
                kinds.add("flop D")
            else:
                # a select in front of another register's D pin
                outs = [insts[inst][1][q][0] for q in insts[inst][1] if q in OUT_PINS]
                if any(o in flop_of_d for o in outs):
                    kinds.add("select of a register")
                else:
                    kinds.add("other logic")
        return kinds

    regs = collections.OrderedDict()
    for n in sorted(flops):
        r = register_of(n)
        e = regs.setdefault(r, {"bits": 0, "inv": 0, "inv_kinds": collections.Counter(),
                                "d_cells": collections.Counter(), "d_from_port": 0})
        e["bits"] += 1
        qn = flops[n]["QN"][0] if "QN" in flops[n] else flops[n]["Q"][0]
        for inst, pin, _ in loads.get(qn, []):
            cell = insts[inst][0]
            if cell.startswith("INVx1_"):
                e["inv"] += 1
                y = insts[inst][1]["Y"][0]
                for k in kind_of_load(y):
                    e["inv_kinds"][k] += 1
        d = flops[n]["D"][0]
        drv = driver.get(d)
        if drv is None:
            e["d_cells"]["port" if ports.get(d) == "input" else "constant"] += 1
            e["d_from_port"] += 1
        else:
            cell = re.sub(r"_ASAP7.*$", "", insts[drv[0]][0])
            e["d_cells"][cell] += 1
    # summary
    total_inv = sum(e["inv"] for e in regs.values())
    all_inv = sum(1 for c, _ in insts.values() if c.startswith("INVx1_"))
    kinds = collections.Counter()
    dcells = collections.Counter()
    for e in regs.values():
        kinds.update(e["inv_kinds"])
        dcells.update(e["d_cells"])
    print(f"netlist {args.netlist}")
    print(f"cells {len(insts)} flops {len(flops)} registers {len(regs)}")
    print(f"INVx1 {all_inv}, of them on a flop's QN {total_inv}")
    print("inverter loads (an inverter may count in several classes):")
    for k, v in kinds.most_common():
        print(f"  {k:22s} {v}")
    print("cell in front of the D pin:")
    for k, v in dcells.most_common(15):
        print(f"  {k:22s} {v}")
    by_unit = collections.defaultdict(lambda: [0, 0, 0])
    for r, e in regs.items():
        u = by_unit[unit_of(r)]
        u[0] += e["bits"]
        u[1] += e["inv"]
        u[2] += sum(v for k, v in e["d_cells"].items() if k.startswith(("AO", "OA")))
    print("by unit: flops, QN inverters, AO/OA selects at D")
    for u, (b, i, s) in sorted(by_unit.items(), key=lambda x: -x[1][1]):
        print(f"  {u:22s} {b:6d} {i:6d} {s:6d}")
    if args.tsv:
        with open(args.tsv, "w") as t:
            t.write("# generated by scripts/cell_table.py from " + args.netlist + "\n")
            t.write("register\tbits\tqn_inverters\tinverter_loads\td_cells\n")
            for r, e in regs.items():
                il = ",".join(f"{k}:{v}" for k, v in sorted(e["inv_kinds"].items()))
                dc = ",".join(f"{k}:{v}" for k, v in e["d_cells"].most_common())
                t.write(f"{r}\t{e['bits']}\t{e['inv']}\t{il}\t{dc}\n")


if __name__ == "__main__":
    main()
