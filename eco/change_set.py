#!/usr/bin/env python3
# ============================================================================
# change_set.py  Change set of a functional ECO, register by register
# ============================================================================

"""Compare two synthesized netlists of tfe register by register.

Every register input, clock gate enable, macro input and output port of the
new netlist is paired by name with the old one's and judged by its function
of the paired leaves (register outputs, macro outputs, input ports and
constants). Functions are compared on random patterns, the same for both
netlists. A root whose patterns differ, or that has no twin, is in the
change set, and its whole cone is taken from the new netlist.

Usage: change_set.py OLD.v NEW.v LIBERTY... --report R.txt --patch P.tcl
"""

import argparse
import collections
import gzip
import hashlib
import random
import re
import subprocess
import sys

PATTERNS = 2048
MASK = (1 << PATTERNS) - 1
SOLVER_TIMEOUT_MS = 60000

# ----------------------------------------------------------------------------
# Liberty: pin directions and output functions
# ----------------------------------------------------------------------------


def group_end(text, start):
    """Index after the brace that closes the group opened before start."""
    depth = 1
    index = start
    while depth:
        next_open = text.find("{", index)
        next_close = text.find("}", index)
        if next_close == -1:
            raise SystemExit("change set: unbalanced Liberty group")
        if next_open != -1 and next_open < next_close:
            depth += 1
            index = next_open + 1
        else:
            depth -= 1
            index = next_close + 1
    return index


def own_attributes(body):
    """A group's text without its nested groups."""
    kept = []
    index = 0
    while True:
        next_open = body.find("{", index)
        if next_open == -1:
            kept.append(body[index:])
            return "".join(kept)
        kept.append(body[index:next_open])
        index = group_end(body, next_open + 1)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = text[match.end():group_end(text, match.end())]
            cell = {"inputs": set(), "outputs": {}, "kind": "logic"}
            if re.search(r"\bff\s*\(", body):
                cell["kind"] = "flop"
            elif "clock_gating_integrated_cell" in body:
                cell["kind"] = "gate"
            elif re.search(r"\blatch\s*\(", body):
                cell["kind"] = "latch"
            elif re.search(r"\bbus\s*\(", body):
                cell["kind"] = "macro"
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_name = pin.group(2)
                attributes = own_attributes(body[pin.end():group_end(body, pin.end()) - 1])
                direction = re.search(r"direction\s*:\s*\"?(\w+)", attributes)
                if not direction:
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", attributes)
                if direction.group(1) == "output":
                    cell["outputs"][pin_name] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    cell["inputs"].add(pin_name)
            cells[name] = cell
    return cells


def parse_function(text):
    """A Liberty function as a tree: ('pin', name), ('const', 0 or 1),
    ('not', a), and ('and' | 'or' | 'xor', a, b)."""
    tokens = [token for token in re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[()!&|^*+']|\s+|.", text)
              if not token.isspace()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise SystemExit(f"change set: unparsed Liberty function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and (token[0].isalpha() or token[0] == "_"):
            node = ("pin", token)
        else:
            raise SystemExit(f"change set: unparsed Liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("(", "!") or peek()[0].isalpha()
                                                               or peek()[0] == "_")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise SystemExit(f"change set: unparsed Liberty function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def smt(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({kind} {smt(tree[1], names)} {smt(tree[2], names)})"


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(([^()]*)\)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def split_nets(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",") if part.strip()]
    return [expression]


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path, library):
    """Ports and instances of a flat netlist; an assign becomes a buffer."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    ports = {}
    instances = {}
    assigns = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword == "module":
            continue
        if keyword in ("input", "output", "wire"):
            body = words[1]
            match = re.match(r"^\[(\d+):(\d+)\]\s*(.*)$", body, re.S)
            names = [net_name(name) for name in (match.group(3) if match else body).split(",")]
            if keyword == "wire":
                continue
            for name in names:
                if match:
                    high, low = int(match.group(1)), int(match.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = keyword
                else:
                    ports[name] = keyword
            continue
        if keyword == "assign":
            match = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                raise SystemExit(f"change set: unparsed line in {path}: {statement[:120]}")
            assigns += 1
            instances[f"assign${assigns}"] = ("$assign", {"A": net_name(match.group(2)), "Y": net_name(match.group(1))})
            continue
        match = re.match(r"^([A-Za-z][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"change set: unparsed line in {path}: {statement[:120]}")
        master, name, pin_text = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, expression in PIN.findall(pin_text):
            nets = [net_name(net) for net in split_nets(expression)]
            if expression.strip().startswith("{"):
                for position, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - position}]"] = net
            elif nets:
                pins[pin] = nets[0]
        if re.sub(r"\.([A-Za-z0-9_]+)\s*\(([^()]*)\)", "", pin_text).replace(",", "").strip():
            raise SystemExit(f"change set: unparsed pin list of {name} in {path}")
        if master not in library:
            if PHYSICAL.match(master) and not pins:
                continue
            raise SystemExit(f"change set: {path}: cell {master} of {name} is in no Liberty file")
        instances[name] = (master, pins)
    return ports, instances


def base_name(instance):
    return instance.split("$", 1)[0]


class Design:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.ports, self.instances = read_netlist(path, library)
        self.driver = {}
        self.leaf = {}
        self.roots = {}
        self.clock_of = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.leaf[port] = f"port:{port}"
        gate_registers = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = self.library[master]
            for pin, net in pins.items():
                bare = pin.split("[", 1)[0]
                if bare in cell["outputs"] or pin in cell["outputs"]:
                    if net in self.driver or net in self.leaf:
                        raise SystemExit(f"change set: {path}: net {net} has two drivers")
                    if cell["kind"] == "logic":
                        self.driver[net] = (name, pin)
                    elif cell["kind"] == "flop":
                        self.leaf[net] = f"flop:{base_name(name)}"
                    elif cell["kind"] == "macro":
                        self.leaf[net] = f"macro:{name}/{pin}"
                    elif cell["kind"] == "gate":
                        self.leaf[net] = f"clock:{name}"
                    else:
                        raise SystemExit(f"change set: {path}: {master} of {name} is a {cell['kind']}")
        # Inferred gates have numbered names, which two syntheses give out
        # anew; they pair by the registers behind them
        for name, (master, pins) in self.instances.items():
            if self.library[master]["kind"] == "flop":
                gate = self.clock_source(pins.get("CLK"))
                if gate.startswith("clock:"):
                    gate_registers[gate[6:]].append(base_name(name))
        self.gate_key = {}
        for name, (master, _) in self.instances.items():
            if self.library[master]["kind"] == "gate":
                if re.match(r"^(eco_)?clockgate", name):
                    self.gate_key[name] = "inferred:" + ",".join(sorted(gate_registers[name]))
                else:
                    self.gate_key[name] = name
        for net, leaf in self.leaf.items():
            if leaf.startswith("clock:") and leaf[6:] in self.gate_key:
                self.leaf[net] = "clock:" + self.gate_key[leaf[6:]]
        self.gate_of_key = {key: name for name, key in self.gate_key.items()}
        self.unloaded_gates = sorted(name for name, key in self.gate_key.items() if key == "inferred:")
        for name, (master, pins) in self.instances.items():
            cell = self.library[master]
            if cell["kind"] == "flop":
                self.roots[f"flop:{base_name(name)}/D"] = pins["D"]
                clock = self.clock_source(pins["CLK"])
                self.clock_of[base_name(name)] = clock[6:] if clock.startswith("clock:") else clock
            elif cell["kind"] == "gate":
                if self.gate_key[name] == "inferred:":
                    continue
                for pin in ("ENA", "SE"):
                    self.roots[f"gate:{self.gate_key[name]}/{pin}"] = pins[pin]
            elif cell["kind"] == "macro":
                for pin, net in pins.items():
                    if pin.split("[", 1)[0] in cell["inputs"] or pin in cell["inputs"]:
                        if not re.match(r"^(clk|rclk|wclk)$", pin):
                            self.roots[f"macro:{name}/{pin}"] = net
        for port, direction in self.ports.items():
            if direction == "output":
                self.roots[f"port:{port}"] = port
        self.functions = {}

    def value(self, net, patterns, cache):
        """Patterns of a net, evaluated without recursion."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in cache:
                stack.pop()
                continue
            if top in ("1'b0", "1'b1"):
                cache[top] = 0 if top == "1'b0" else MASK
                stack.pop()
                continue
            if top in self.leaf:
                cache[top] = patterns(self.leaf[top])
                stack.pop()
                continue
            if top not in self.driver:
                raise SystemExit(f"change set: {self.path}: net {top} has no driver")
            name, pin = self.driver[top]
            master, pins = self.instances[name]
            cell = self.library[master]
            waiting = [pins[input_pin] for input_pin in cell["inputs"] if input_pin in pins
                       and pins[input_pin] not in cache]
            if waiting:
                stack.extend(waiting)
                continue
            cache[top] = evaluate(self.function(master, pin), {input_pin: cache[pins[input_pin]]
                                                                for input_pin in cell["inputs"] if input_pin in pins})
            stack.pop()
        return cache[net]

    def clock_source(self, net):
        """The gate or net that clocks a pin, through the tree's buffers."""
        for _ in range(64):
            if net in self.leaf:
                leaf = self.leaf[net]
                if leaf.startswith("clock:"):
                    return "clock:" + self.gate_key.get(leaf[6:], leaf[6:]) if hasattr(self, "gate_key") \
                        else leaf
                return "net:" + net
            if net not in self.driver:
                return "net:" + str(net)
            name, _ = self.driver[net]
            master, pins = self.instances[name]
            inputs = [pin for pin in self.library[master]["inputs"] if pin in pins]
            if len(inputs) != 1:
                return "net:" + net
            net = pins[inputs[0]]
        return "net:" + net

    def clock_chain(self, net):
        """The clock's source and the enables of the gates on the way."""
        enables = []
        for _ in range(128):
            if net in self.leaf:
                leaf = self.leaf[net]
                if not leaf.startswith("clock:"):
                    return leaf, enables
                name = self.gate_of_key.get(leaf[6:], leaf[6:])
                _, pins = self.instances[name]
                enables.append(pins["ENA"])
                net = pins["CLK"]
                continue
            if net not in self.driver:
                return "net:" + str(net), enables
            name, _ = self.driver[net]
            master, pins = self.instances[name]
            inputs = [pin for pin in self.library[master]["inputs"] if pin in pins]
            if len(inputs) != 1:
                return "cell:" + name, enables
            net = pins[inputs[0]]
        return "net:" + net, enables

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            function = self.library[master]["outputs"][pin]
            if function is None:
                raise SystemExit(f"change set: {master} pin {pin} has no function")
            self.functions[key] = parse_function(function)
        return self.functions[key]

    def define(self, net, prefix, leaf_name, lines, defined):
        """SMT definitions of a net's cone, leaves as shared constants."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in defined:
                stack.pop()
                continue
            if top in ("1'b0", "1'b1"):
                defined[top] = "false" if top == "1'b0" else "true"
                stack.pop()
                continue
            if top in self.leaf:
                defined[top] = leaf_name(self.leaf[top])
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, pins = self.instances[name]
            inputs = [input_pin for input_pin in self.library[master]["inputs"] if input_pin in pins]
            waiting = [pins[input_pin] for input_pin in inputs if pins[input_pin] not in defined]
            if waiting:
                stack.extend(waiting)
                continue
            symbol = f"{prefix}{len(defined)}"
            body = smt(self.function(master, pin), {input_pin: defined[pins[input_pin]] for input_pin in inputs})
            lines.append(f"(define-fun {symbol} () Bool {body})")
            defined[top] = symbol
            stack.pop()
        return defined[net]

    def cone(self, net):
        """Cells between a net and its leaves."""
        cells = set()
        stack = [net]
        seen = set()
        while stack:
            top = stack.pop()
            if top in seen or top in self.leaf or top in ("1'b0", "1'b1"):
                continue
            seen.add(top)
            name, _ = self.driver[top]
            cells.add(name)
            master, pins = self.instances[name]
            for input_pin in self.library[master]["inputs"]:
                if input_pin in pins:
                    stack.append(pins[input_pin])
        return cells


def leaf_patterns(leaf):
    seed = int.from_bytes(hashlib.sha256(leaf.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(PATTERNS)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch", help="the layout's patch to write")
    parser.add_argument("--expect", help="a change set's report: every root that differs must be in it")
    parser.add_argument("--equal", action="store_true",
                        help="every root must be equal; clock gates' test enables and scan outputs, which the "
                             "layout alone connects, are left out")
    parser.add_argument("--units", required=True,
                        help="comma-separated units that the change may reach; a changed root elsewhere fails")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    library["$assign"] = {"inputs": {"A"}, "outputs": {"Y": "A"}, "kind": "logic"}
    old = Design(arguments.old, library)
    new = Design(arguments.new, library)
    if arguments.equal:
        for design in (old, new):
            design.roots = {root: net for root, net in design.roots.items()
                            if not root.endswith("/SE") and not root.startswith("port:scan_out")}
    old_cache, new_cache = {}, {}

    # Leaves of the new netlist that the old one lacks are new registers;
    # any other leaf must exist in both
    old_leaves = set(old.leaf.values())
    changed, added, alike = [], [], []
    for root, net in sorted(new.roots.items()):
        if root not in old.roots:
            added.append(root)
            continue
        if new.value(net, leaf_patterns, new_cache) != old.value(old.roots[root], leaf_patterns, old_cache):
            changed.append(root)
        else:
            alike.append(root)
    removed = sorted(set(old.roots) - set(new.roots))

    # Roots that the patterns found alike are proved equal, or are changed
    # where the solver finds a difference. A rare condition (a wide counter
    # at one value) escapes random patterns, so none is taken on them alone.
    leaves = {}

    def leaf_name(leaf):
        if leaf not in leaves:
            leaves[leaf] = f"l{len(leaves)}"
        return leaves[leaf]

    definitions, queries = [], []
    old_defined, new_defined = {}, {}
    for root in alike:
        before = old.define(old.roots[root], "o", leaf_name, definitions, old_defined)
        after = new.define(new.roots[root], "n", leaf_name, definitions, new_defined)
        if before == after:
            queries.append(None)
            continue
        queries.append(f"(push 1)(assert (distinct {before} {after}))(check-sat)(pop 1)")
    problem_file = arguments.report + ".smt2"
    with open(problem_file, "w") as handle:
        handle.write(f"(set-option :timeout {SOLVER_TIMEOUT_MS})\n")
        for name in leaves.values():
            handle.write(f"(declare-const {name} Bool)\n")
        handle.write("\n".join(definitions) + "\n")
        handle.write("\n".join(query for query in queries if query) + "\n")
    result = subprocess.run(["z3", "-smt2", problem_file], capture_output=True, text=True)
    answers = result.stdout.split()
    asked = sum(1 for query in queries if query)
    if len(answers) != asked or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
        raise SystemExit(f"change set: the solver gave {len(answers)} answers to {asked} queries "
                         f"(exit {result.returncode}): {result.stderr.strip()[:200]}")
    answers = iter(answers)
    equal, undecided = 0, []
    for root, query in zip(alike, queries):
        answer = "unsat" if query is None else next(answers)
        if answer == "unsat":
            equal += 1
        elif answer == "sat":
            changed.append(root)
        else:
            undecided.append(root)
    changed.sort()

    old_flops = {base_name(name) for name, (master, _) in old.instances.items()
                 if library[master]["kind"] == "flop"}
    new_flops = {base_name(name): name for name, (master, _) in new.instances.items()
                 if library[master]["kind"] == "flop"}
    old_gates = {key: name for key, name in old.gate_of_key.items() if key != "inferred:"}
    new_gates = {key: name for key, name in new.gate_of_key.items() if key != "inferred:"}
    added_flops = sorted(set(new_flops) - old_flops)
    added_gates = sorted(set(new_gates) - set(old_gates))
    removed_flops = sorted(old_flops - set(new_flops))
    removed_gates = sorted(set(old_gates) - set(new_gates))
    moved_clocks = sorted(flop for flop in set(new_flops) & old_flops
                          if old.clock_of[flop] != new.clock_of[flop]
                          and not (old.clock_of[flop].startswith("net:") and new.clock_of[flop].startswith("net:")))

    # Registers whose clock gates synthesis grouped anew, split, joined or
    # left out (it keeps a late enable's multiplexer), change nothing if each
    # one's next state, its enables folded in, is the same. Such a group of
    # registers and inferred gates stays as the old netlist has it.
    old_members, new_members = collections.defaultdict(set), collections.defaultdict(set)
    for flop in old_flops:
        old_members[old.clock_of[flop]].add(flop)
    for flop in new_flops:
        new_members[new.clock_of[flop]].add(flop)
    regrouped, regroup_old, regroup_new, regroup_refused = set(), set(), set(), []
    seen = set()
    for start in moved_clocks:
        if start in seen:
            continue
        flops, old_keys, new_keys, queue = set(), set(), set(), [start]
        while queue:
            flop = queue.pop()
            if flop in flops:
                continue
            flops.add(flop)
            for clock, keys, members in ((old.clock_of.get(flop), old_keys, old_members),
                                         (new.clock_of.get(flop), new_keys, new_members)):
                if clock and clock.startswith("inferred:") and clock not in keys:
                    keys.add(clock)
                    queue.extend(members[clock])
        seen |= flops
        if any(flop not in old_flops or flop not in new_flops for flop in flops):
            continue
        if any(not key.startswith(("inferred:", "net:")) for key in old_keys | new_keys):
            continue
        regroup_refused.append((sorted(flops), sorted(old_keys), sorted(new_keys)))

    old_flop_names = {base_name(name): name for name, (master, _) in old.instances.items()
                      if library[master]["kind"] == "flop"}

    def flop_pins(design, flop):
        return design.instances[new_flops[flop] if design is new else old_flop_names[flop]][1]

    # A held register keeps Q, which its leaf gives inverted where the cell
    # drives QN alone
    def held(design, flop):
        pins = flop_pins(design, flop)
        if "Q" in pins:
            return False
        if "QN" in pins:
            return True
        raise SystemExit(f"change set: register {flop} drives neither Q nor QN")

    def next_state(design, flop, patterns, cache):
        pins = flop_pins(design, flop)
        source, enables = design.clock_chain(pins["CLK"])
        enable = MASK
        for net in enables:
            enable &= design.value(net, patterns, cache)
        data = design.value(pins["D"], patterns, cache)
        keep = patterns("flop:" + flop) ^ (MASK if held(design, flop) else 0)
        return source, (enable & data) | (~enable & MASK & keep)
    candidates = []
    for flops, old_keys, new_keys in regroup_refused:
        alike_group = True
        for flop in flops:
            old_source, old_next = next_state(old, flop, leaf_patterns, old_cache)
            new_source, new_next = next_state(new, flop, leaf_patterns, new_cache)
            if old_source != new_source or old_next != new_next:
                alike_group = False
                break
        if alike_group:
            candidates.append((flops, old_keys, new_keys))

    # The patterns' verdict is proved, as for the roots
    regroup_lines, regroup_queries, regroup_defined = [], [], ({}, {})

    def next_state_term(design, flop, defined, prefix):
        pins = flop_pins(design, flop)
        _, enables = design.clock_chain(pins["CLK"])
        data = design.define(pins["D"], prefix, leaf_name, regroup_lines, defined)
        if not enables:
            return data
        terms = [design.define(net, prefix, leaf_name, regroup_lines, defined) for net in enables]
        enable = terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"
        keep = leaf_name("flop:" + flop)
        if held(design, flop):
            keep = f"(not {keep})"
        return f"(ite {enable} {data} {keep})"

    for flops, _, _ in candidates:
        for flop in flops:
            before = next_state_term(old, flop, regroup_defined[0], "p")
            after = next_state_term(new, flop, regroup_defined[1], "q")
            regroup_queries.append(f"(push 1)(assert (distinct {before} {after}))(check-sat)(pop 1)")
    if regroup_queries:
        regroup_file = arguments.report + ".regroup.smt2"
        with open(regroup_file, "w") as handle:
            handle.write(f"(set-option :timeout {SOLVER_TIMEOUT_MS})\n")
            for name in leaves.values():
                handle.write(f"(declare-const {name} Bool)\n")
            handle.write("\n".join(regroup_lines) + "\n")
            handle.write("\n".join(regroup_queries) + "\n")
        result = subprocess.run(["z3", "-smt2", regroup_file], capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(regroup_queries) or any(answer not in ("sat", "unsat", "unknown")
                                                       for answer in answers):
            raise SystemExit(f"change set: the solver gave {len(answers)} answers to {len(regroup_queries)} "
                             f"regrouping queries (exit {result.returncode}): {result.stderr.strip()[:200]}")
        answers = iter(answers)
        for flops, old_keys, new_keys in candidates:
            verdicts = [next(answers) for _ in flops]
            if all(verdict == "unsat" for verdict in verdicts):
                regrouped |= set(flops)
                regroup_old |= {key for key in old_keys if key.startswith("inferred:")}
                regroup_new |= {key for key in new_keys if key.startswith("inferred:")}

    if regrouped:
        changed = [root for root in changed if not (root.startswith("flop:") and root[5:-2] in regrouped)]
        added = [root for root in added if not (root.startswith("gate:") and root[5:].rsplit("/", 1)[0] in regroup_new)]
        removed = [root for root in removed
                   if not (root.startswith("gate:") and root[5:].rsplit("/", 1)[0] in regroup_old)]
        added_gates = [key for key in added_gates if key not in regroup_new]
        removed_gates = [key for key in removed_gates if key not in regroup_old]
        moved_clocks = [flop for flop in moved_clocks if flop not in regrouped]
    reclocked = [flop for flop in moved_clocks if new.clock_of[flop] in added_gates]

    problems = [f"root {root} is undecided" for root in undecided]
    for name in removed_flops:
        problems.append(f"register {name} is gone from the new netlist")
    for key in removed_gates:
        if not key.startswith("inferred:") or any(flop not in reclocked for flop in key[9:].split(",")):
            problems.append(f"clock gate {old_gates[key]} ({key[:60]}) has no twin in the new netlist")
    for flop in moved_clocks:
        if flop not in reclocked:
            problems.append(f"register {flop} has another clock: {old.clock_of[flop][:60]} "
                            f"to {new.clock_of[flop][:60]}")
    for root in removed:
        problems.append(f"root {root} is gone from the new netlist")
    unknown = sorted({leaf for leaf in new.leaf.values() if leaf not in old_leaves
                      and not (leaf.startswith("flop:") and leaf[5:] in added_flops)
                      and not (leaf.startswith("clock:") and leaf[6:] in added_gates + ["inferred:"])
                      and not (leaf.startswith("clock:") and leaf[6:] in regroup_new)})
    for leaf in unknown:
        problems.append(f"leaf {leaf} of the new netlist is not in the old one")

    if arguments.expect:
        expected = set()
        section = None
        for line in open(arguments.expect):
            if line.strip() in ("changed roots", "added roots"):
                section = line.strip()
            elif not line.startswith("  "):
                section = None
            elif section:
                expected.add(line.strip())
        if not expected:
            raise SystemExit(f"change set: no roots in {arguments.expect}")
        for root in changed + added:
            if root not in expected:
                problems.append(f"root {root[:100]} differs outside the change set of {arguments.expect}")

    if arguments.equal:
        for root in changed + added + removed:
            problems.append(f"root {root[:100]} differs")

    units = set(arguments.units.split(","))
    for root in changed + added:
        place = root.split(":", 1)[1]
        if place.startswith("inferred:"):
            place = place[9:]
        if place.split(".", 1)[0] not in units:
            problems.append(f"root {root[:100]} lies outside the units {arguments.units}")

    # Cells of the new netlist to copy: the cones of every changed and added
    # root, joined
    take = changed + added
    cells = set()
    for root in take:
        cells |= new.cone(new.roots[root])

    with open(arguments.report, "w") as report:
        report.write(f"# Change set of {arguments.new} against {arguments.old}\n")
        report.write(f"# {PATTERNS} random patterns a root, then a proof of each root that they found alike;\n# generated by eco/change_set.py\n\n")
        report.write(f"{'roots compared':<32}{len(new.roots) - len(added):>8}\n")
        report.write(f"{'roots proved equal':<32}{equal:>8}\n")
        report.write(f"{'roots undecided':<32}{len(undecided):>8}\n")
        report.write(f"{'roots changed':<32}{len(changed):>8}\n")
        report.write(f"{'roots added':<32}{len(added):>8}\n")
        report.write(f"{'roots removed':<32}{len(removed):>8}\n")
        report.write(f"{'registers added':<32}{len(added_flops):>8}\n")
        report.write(f"{'clock gates added':<32}{len(added_gates):>8}\n")
        report.write(f"{'clock gates removed':<32}{len(removed_gates):>8}\n")
        report.write(f"{'registers on a new gate':<32}{len(reclocked):>8}\n")
        report.write(f"{'registers regrouped, kept':<32}{len(regrouped):>8}\n")
        report.write(f"{'unloaded gates left out':<32}{len(new.unloaded_gates):>8}\n")
        report.write(f"{'cells taken from the new netlist':<32}{len(cells):>8}\n")
        report.write(f"{'problems':<32}{len(problems):>8}\n\n")
        by_unit = collections.Counter(root.split(":", 1)[1].split(".", 1)[0] for root in take)
        report.write("changed and added roots by unit\n")
        for unit, count in sorted(by_unit.items()):
            report.write(f"  {unit:<30}{count:>8}\n")
        report.write("\nproblems\n")
        for problem in problems:
            report.write(f"  {problem}\n")
        report.write("\nadded clock gates\n")
        for key in added_gates:
            report.write(f"  {new_gates[key]}: {key[:100]}\n")
        report.write("\nremoved clock gates\n")
        for key in removed_gates:
            report.write(f"  {old_gates[key]}: {key[:100]}\n")
        report.write("\nregisters on a new gate\n")
        for flop in reclocked:
            report.write(f"  {flop}: {new_gates[new.clock_of[flop]]}\n")
        report.write("\nunloaded gates of the new netlist, left out\n")
        for name in new.unloaded_gates:
            report.write(f"  {name}\n")
        report.write("\nchanged roots\n")
        for root in changed:
            report.write(f"  {root}\n")
        report.write("\nadded roots\n")
        for root in added:
            report.write(f"  {root}\n")

    if problems:
        for problem in problems[:20]:
            print(f"change set: {problem}")
        raise SystemExit(f"change set: {len(problems)} problem(s), see {arguments.report}")
    if arguments.equal:
        print(f"change set: every root is equal: {equal} proved equal")
        return
    if arguments.expect:
        print(f"change set: every root that differs is in the change set of {arguments.expect}: "
              f"{len(changed)} changed and {len(added)} added roots, {equal} proved equal")
        return
    if not arguments.patch:
        raise SystemExit("change set: give --patch or --expect")

    # ------------------------------------------------------------------------
    # The patch for the layout: cells, roots, registers and gates
    # ------------------------------------------------------------------------

    def reference(net):
        if net in ("1'b0", "1'b1"):
            return "@const:" + net[-1]
        if net in new.leaf:
            return "@" + new.leaf[net]
        return "eco_" + net.strip("_")

    # Each new gate and each new ungated register names existing registers
    # of its clock net in the new netlist; the layout takes the clock from
    # their nets
    clock_twins = collections.defaultdict(list)
    for name, (master, pins) in new.instances.items():
        kind = library[master]["kind"]
        if kind == "flop" and base_name(name) in old_flops and new.clock_of[base_name(name)].startswith("net:"):
            clock_twins[pins["CLK"]].append(("flop", base_name(name)))
        elif kind == "gate" and new.gate_key[name] in old_gates:
            clock_twins[pins["CLK"]].append(("gate", old_gates[new.gate_key[name]]))

    def twins(net, kind):
        names = sorted(name for twin_kind, name in clock_twins[net] if twin_kind == kind)
        if not names:
            raise SystemExit(f"change set: clock net {net} of the new netlist reaches no existing {kind}")
        return names

    with open(arguments.patch, "w") as patch:
        patch.write("# Generated by eco/change_set.py from the two synthesized netlists; do not edit\n")
        patch.write(f"# {len(cells)} cells, {len(changed)} changed and {len(added)} added roots\n\n")
        patch.write("set eco_gates {\n")
        for key in added_gates:
            name = new_gates[key]
            master, pins = new.instances[name]
            patch.write(f"  {{{{{name}}} {master} {{{' '.join(twins(pins['CLK'], 'gate'))}}}}}\n")
        patch.write("}\n\nset eco_flops {\n")
        for flop in added_flops:
            name = new_flops[flop]
            master, pins = new.instances[name]
            # A gate is named as the new netlist names it when it is new, as
            # rel-c names it otherwise: the two numberings overlap
            if new.clock_of[flop].startswith("net:"):
                clock = f"leaf {{{' '.join(twins(pins['CLK'], 'flop'))}}}"
            elif new.clock_of[flop] in added_gates:
                clock = f"newgate {{{new_gates[new.clock_of[flop]]}}}"
            else:
                clock = f"gate {{{old_gates[new.clock_of[flop]]}}}"
            patch.write(f"  {{{{{name}}} {master} {reference(pins['QN'])} {clock}}}\n")
        patch.write("}\n\nset eco_reclocked {\n")
        for flop in reclocked:
            patch.write(f"  {{{{{new_flops[flop]}}} {{{new_gates[new.clock_of[flop]]}}}}}\n")
        patch.write("}\n\nset eco_removed_gates {\n")
        for key in removed_gates:
            patch.write(f"  {{{old_gates[key]}}}\n")
        patch.write("}\n\nset eco_cells {\n")
        for name in sorted(cells):
            master, pins = new.instances[name]
            connections = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items()))
            patch.write(f"  {{eco_{name.strip('_')} {master} {{{connections}}}}}\n")
        patch.write("}\n\nset eco_roots {\n")
        for root in take:
            kind, rest = root.split(":", 1)
            if kind == "flop":
                target = new_flops[rest[:-2]]
                patch.write(f"  {{flop {{{target}}} D {reference(new.roots[root])}}}\n")
            elif kind == "gate":
                place, pin = rest.rsplit("/", 1)
                if place in old_gates:
                    patch.write(f"  {{gate {{{old_gates[place]}}} {pin} {reference(new.roots[root])}}}\n")
                else:
                    patch.write(f"  {{newgate {{{new_gates[place]}}} {pin} {reference(new.roots[root])}}}\n")
            elif kind == "macro":
                place, pin = rest.rsplit("/", 1)
                patch.write(f"  {{macro {{{place}}} {pin} {reference(new.roots[root])}}}\n")
            else:
                patch.write(f"  {{port {{{rest}}} - {reference(new.roots[root])}}}\n")
        patch.write("}\n")

    print(f"change set: {len(changed)} changed and {len(added)} added roots, {len(added_flops)} registers, "
          f"{len(added_gates)} gates, {len(cells)} cells; {equal} roots equal")


if __name__ == "__main__":
    main()
