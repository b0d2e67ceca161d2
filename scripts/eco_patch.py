#!/usr/bin/env python3
"""Copies the changed register cones of a revision's netlist into a routed database, as an odb edit script."""

import argparse
import collections
import fnmatch
import hashlib
import heapq
import math
import random
import re
import subprocess
import sys

TRANSPARENT = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
DRIVE = re.compile(r"_\d+$")
FANOUT_LIMIT = 8


def read_lef(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif macro and words[0] == "PIN":
                pin = words[1]
                pins[macro][pin] = "INPUT"
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pins[macro][pin] = "SUPPLY"
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return pins


class Netlist:
    def __init__(self, lef_pins):
        self.lef_pins = lef_pins
        self.master = {}
        self.place = {}
        self.pin_net = {}
        self.net_pins = collections.defaultdict(set)
        self.ports = {}

    def connect(self, inst, pin, net):
        self.pin_net[(inst, pin)] = net
        self.net_pins[net].add((inst, pin))

    def disconnect(self, inst, pin):
        net = self.pin_net.pop((inst, pin), None)
        if net is not None:
            self.net_pins[net].discard((inst, pin))
        return net

    def direction(self, inst, pin):
        if inst == "PIN":
            return "OUTPUT" if self.ports[pin] == "INPUT" else "INPUT"
        return self.lef_pins[self.master[inst]].get(pin, "INPUT")

    def driver(self, net):
        for inst, pin in self.net_pins.get(net, ()):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.net_pins.get(net, ()) if self.direction(inst, pin) == "INPUT"]

    def inputs(self, inst):
        return {pin: self.pin_net.get((inst, pin)) for pin, kind in self.lef_pins[self.master[inst]].items() if kind == "INPUT"}

    def is_sequential(self, inst):
        pins = self.lef_pins[self.master[inst]]
        return "CLK" in pins and ("Q" in pins or "Q_N" in pins)

    def is_macro(self, inst):
        return self.master[inst].startswith("RM_")

    def is_clock_gate(self, inst):
        return "GCLK" in self.lef_pins[self.master[inst]]


def read_def(path, lef_pins):
    netlist = Netlist(lef_pins)
    section = None
    current = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    pin_line = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+).*?DIRECTION\s+(\w+)\s+\+\s+USE\s+SIGNAL")
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for line in open(path):
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("PINS"):
            section = "pins"
            continue
        if line.startswith("NETS"):
            section = "nets"
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "components":
            match = component.match(line)
            if match:
                netlist.master[match.group(1)] = match.group(2)
                netlist.place[match.group(1)] = (int(match.group(3)), int(match.group(4)))
        elif section == "pins":
            match = pin_line.match(line)
            if match:
                netlist.ports[match.group(1)] = match.group(3)
        elif section == "nets":
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1]
                stripped = stripped[len(current) + 2:]
            elif stripped.startswith("+") or stripped.startswith("NEW"):
                current = None
            if current is not None:
                body = stripped.split("+")[0].split(";")[0]
                for inst, pin in pair.findall(body):
                    netlist.connect(inst, pin, current)
                if "+" in stripped or ";" in stripped:
                    current = None
    return netlist


def verilog_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return text


def read_verilog(path, lef_pins):
    netlist = Netlist(lef_pins)
    source = open(path).read()
    for direction, bus, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", source, re.M):
        for name in names.split(","):
            name = name.strip()
            if bus:
                high, low = (int(x) for x in bus[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    netlist.ports[f"{name}[{bit}]"] = direction.upper()
            else:
                netlist.ports[name] = direction.upper()
    instance = re.compile(r"^\s*((?:sg13g2|RM)_\w+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
    for master, name, body in instance.findall(source):
        name = verilog_name(name)
        netlist.master[name] = master
        for pin_name, net in pin.findall(body):
            if net.startswith("{"):
                bits = re.findall(r"\\\S+\s|[^,{}\s]+", net[1:-1])
                for index, bit in enumerate(reversed(bits)):
                    netlist.connect(name, f"{pin_name}[{index}]", verilog_name(bit))
            elif net:
                netlist.connect(name, pin_name, verilog_name(net))
    for port in netlist.ports:
        netlist.connect("PIN", port, port)
    return netlist


def read_functions(path):
    """Output functions of the cells, from Liberty, as Python expressions over the input pins."""
    functions = collections.defaultdict(dict)
    cell = pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\"?(\w+)\"?\)", line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r"\s*pin\s*\(\"?(\w+)\"?\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
            functions[cell][pin] = compile(text, f"{cell}.{pin}", "eval")
            pin = None
    return functions


class Signatures:
    """Values of every net under one set of random leaf values, shared by both netlists. Leaves (registers, clock
    gates, macros, ports) get the same value in both, so nets of equal value are taken to be equal functions; the
    equivalence check of the result proves it. Each segment of the word biases the leaves to a different density of
    ones, so that wide AND and OR trees are exercised too."""

    SEGMENT = 256
    DENSITIES = (1, -1, 2, -2, 4, -4, 6, -6, 0)
    OWN = 8

    def __init__(self, functions):
        self.functions = functions
        self.width = self.SEGMENT * (len(self.DENSITIES) + self.OWN)
        self.mask = (1 << self.width) - 1

    def leaf_value(self, key):
        generator = random.Random(hashlib.sha256(repr(key).encode()).digest())
        value = 0
        # shared densities first, then a density drawn for each leaf
        densities = list(self.DENSITIES) + [generator.choice(self.DENSITIES) for _ in range(self.OWN)]
        for density in densities:
            bits = generator.getrandbits(self.SEGMENT)
            for _ in range(abs(density) - 1 if density else 0):
                word = generator.getrandbits(self.SEGMENT)
                bits = bits & word if density > 0 else bits | word
            value = (value << self.SEGMENT) | bits
        return value

    def evaluate(self, netlist):
        values = {}
        sys.setrecursionlimit(100000)

        def net_value(net):
            if net in values:
                if values[net] is None:
                    raise RuntimeError(f"combinational loop through {net}")
                return values[net]
            values[net] = None
            driver = netlist.driver(net)
            if driver is None:
                result = self.leaf_value(("undriven", net))
            else:
                inst, pin = driver
                key = Signatures.leaf(netlist, inst, pin)
                if key is None:
                    master = netlist.master[inst]
                    function = self.functions.get(master, {}).get(pin)
                    if function is None:
                        raise RuntimeError(f"no function for {master} pin {pin}")
                    inputs = {p: net_value(n) if n else 0 for p, n in netlist.inputs(inst).items()}
                    result = eval(function, {}, {"v": inputs}) & self.mask
                elif key[0] == "const":
                    result = self.mask if key[1] else 0
                else:
                    result = self.leaf_value(key)
            values[net] = result
            return result

        for net in list(netlist.net_pins):
            net_value(net)
        return values

    @staticmethod
    def supports(netlist):
        """The leaves that each net depends on, by structure."""
        found = {}

        def support(net):
            if net in found:
                return found[net]
            found[net] = frozenset()
            driver = netlist.driver(net)
            if driver is None:
                result = frozenset([("undriven", net)])
            else:
                key = Signatures.leaf(netlist, *driver)
                if key is not None:
                    result = frozenset() if key[0] == "const" else frozenset([key])
                else:
                    result = frozenset().union(*(support(n) for n in netlist.inputs(driver[0]).values() if n))
            found[net] = result
            return result

        for net in list(netlist.net_pins):
            support(net)
        return found

    @staticmethod
    def leaf(netlist, inst, pin):
        if inst == "PIN":
            return ("port", pin)
        master = netlist.master[inst]
        if master == "sg13g2_tielo":
            return ("const", 0)
        if master == "sg13g2_tiehi":
            return ("const", 1)
        if netlist.is_sequential(inst) or netlist.is_macro(inst) or netlist.is_clock_gate(inst):
            return ("cell", inst, pin)
        return None


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def liberty_to_smt(text):
    """A Liberty function ('!', '*', '^', '+', parentheses) as an SMT-LIB term over {pin} placeholders."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*^+()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            inner = disjunction()
            take()
            return inner
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return "{" + token + "}"

    def conjunction():
        terms = [primary()]
        while peek() not in (None, "+", "^", ")"):
            if peek() == "*":
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        result = terms[0]
        for term in terms[1:]:
            result = f"(xor {result} {term})"
        return result

    def disjunction():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    return disjunction()


def read_smt_functions(path):
    functions = collections.defaultdict(dict)
    cell = pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\"?(\w+)\"?\)", line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r"\s*pin\s*\(\"?(\w+)\"?\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions[cell][pin] = liberty_to_smt(match.group(1))
            pin = None
    return functions


class Miter:
    """Proves two nets equal with an SMT solver, over the leaves that both netlists share."""

    def __init__(self, functions, solver="z3", seconds=60, aliases=None):
        self.functions = functions
        self.solver = solver
        self.seconds = seconds
        # leaves of the base that stand for leaves of the revision, such as a spare flop for a new register
        self.aliases = aliases or {}

    def cone(self, netlist, net, prefix, lines, names, leaves, override):
        if (prefix, net) in names:
            return names[(prefix, net)]
        if net in override:
            source, term = override[net]
            original = self.cone(netlist, net, prefix + "r", lines, names, leaves, {})
            other = self.cone(netlist, source, prefix, lines, names, leaves, override)
            name = f"{prefix}o{len(names)}"
            names[(prefix, net)] = name
            lines.append(f"(define-fun {name} () Bool {term.format(b=original, x=other)})")
            return name
        driver = netlist.driver(net)
        key = Signatures.leaf(netlist, *driver) if driver else ("undriven", net)
        if key is not None:
            key = self.aliases.get(key, key)
            if key[0] == "const":
                return "true" if key[1] else "false"
            if key not in leaves:
                leaves[key] = f"l{len(leaves)}"
                lines.append(f"(declare-const {leaves[key]} Bool)")
            return leaves[key]
        inst, pin = driver
        inputs = {p: self.cone(netlist, n, prefix, lines, names, leaves, override) if n else "false"
                  for p, n in netlist.inputs(inst).items()}
        name = f"{prefix}{len(names)}"
        names[(prefix, net)] = name
        expression = self.functions[netlist.master[inst]][pin].format(**inputs)
        lines.append(f"(define-fun {name} () Bool {expression})")
        return name

    def equal(self, first, first_net, second, second_net, override=None):
        lines, names, leaves = [], {}, {}
        left = self.cone(first, first_net, "a", lines, names, leaves, override or {})
        right = self.cone(second, second_net, "b", lines, names, leaves, {})
        lines.append(f"(assert (not (= {left} {right})))")
        lines.append("(check-sat)")
        try:
            result = subprocess.run([self.solver, "-in", f"-T:{self.seconds}"], input="\n".join(lines),
                                    capture_output=True, text=True)
        except FileNotFoundError:
            sys.exit(f"FAIL eco: no solver {self.solver} to prove the rewired nets")
        answer = result.stdout.strip().split("\n")[0] if result.stdout else ""
        if answer not in ("sat", "unsat"):
            sys.exit(f"FAIL eco: the solver gave no answer ({answer or result.stderr.strip()[:200]})")
        return answer == "unsat"


# the gate that makes (net op new), with the base net on its first input pin and the new output on its second
PATCHES = {
    "and": ("sg13g2_and2_1", "A", "B", "X", lambda a, b, mask: a & b),
    "and_not": ("sg13g2_nor2b_1", "B_N", "A", "Y", lambda a, b, mask: a & ~b & mask),
    "or": ("sg13g2_or2_1", "A", "B", "X", lambda a, b, mask: a | b),
    "or_not": ("sg13g2_nand2b_1", "A_N", "B", "Y", lambda a, b, mask: (a | ~b) & mask),
}


PATCH_TERMS = {
    "and": "(and {b} {x})",
    "and_not": "(and {b} (not {x}))",
    "or": "(or {b} {x})",
    "or_not": "(or {b} (not {x}))",
}


def net_levels(netlist):
    levels = {}

    def level(net):
        if net in levels:
            return levels[net]
        levels[net] = 0
        driver = netlist.driver(net)
        result = 0
        if driver and Signatures.leaf(netlist, *driver) is None:
            result = 1 + max([level(n) for n in netlist.inputs(driver[0]).values() if n] or [0])
        levels[net] = result
        return result

    for net in list(netlist.net_pins):
        level(net)
    return levels


# in spare mode an AND or OR gate is no spare type: the source is inverted by a spare inverter, so that the loop net
# still passes one gate, and(net, source) = nor2b(B_N=net, A=!source), or(net, source) = nand2b(A_N=net, B=!source)
SPARE_PATCHES = {
    "and": ("sg13g2_nor2b_1", "B_N", "A", "Y"),
    "or": ("sg13g2_nand2b_1", "A_N", "B", "Y"),
}


def rewire(base, new, signatures, values, new_values, new_support, added, changed, connect, new_net, fresh, edits,
           new_gates, location, where, report, depth, miter, roles=None, spare_mode=False, loop_places=()):
    """Gates a base net with a new register's output where every register that the net reaches needs that output,
    and the values under the random leaves agree at every input reached. The equivalence check proves the result."""
    expected = {}
    for inst in base.master:
        if inst not in new.master or inst == "PIN":
            continue
        if base.is_sequential(inst) or base.is_macro(inst) or base.is_clock_gate(inst):
            for pin, net in new.inputs(inst).items():
                if net and pin not in ("CLK", "SCD", "SCE") and (inst, pin) in base.pin_net:
                    expected[(inst, pin)] = net
    for port, direction in new.ports.items():
        if direction == "OUTPUT" and not port.startswith("scan_out"):
            expected[("PIN", port)] = port
    sources = {}
    inverted = {}
    for inst, q_net in added.items():
        if q_net is not None:
            values[q_net] = signatures.leaf_value(("cell", inst, "Q"))
            sources[q_net] = ("cell", inst, "Q")
    # leaves that each changed input still lacks
    missing = {}
    for sink in changed:
        lacking = {net for net, key in sources.items() if key in new_support[expected[sink]]}
        if lacking:
            missing[sink] = lacking

    def is_leaf(inst):
        return inst == "PIN" or base.is_sequential(inst) or base.is_macro(inst) or base.is_clock_gate(inst)

    reach_memo = {}

    def reach(net):
        if net in reach_memo:
            return reach_memo[net]
        reach_memo[net] = frozenset()
        found = set()
        for inst, pin in base.loads(net):
            if (inst, pin) in expected:
                found.add((inst, pin))
            elif not is_leaf(inst):
                for out_pin, kind in base.lef_pins[base.master[inst]].items():
                    if kind == "OUTPUT" and (inst, out_pin) in base.pin_net:
                        found |= reach(base.pin_net[(inst, out_pin)])
        reach_memo[net] = frozenset(found)
        return reach_memo[net]

    def propagate(start, value):
        updated = {start: value}
        heap = [(levels[start], start)]
        queued = {start}
        reached = {}
        while heap:
            _, net = heapq.heappop(heap)
            for inst, pin in base.loads(net):
                if (inst, pin) in expected:
                    reached[(inst, pin)] = updated[net]
                    continue
                if is_leaf(inst):
                    continue
                inputs = {p: updated.get(n, values.get(n, 0)) if n else 0 for p, n in base.inputs(inst).items()}
                for out_pin, function in signatures.functions[base.master[inst]].items():
                    out_net = base.pin_net.get((inst, out_pin))
                    if out_net is None:
                        continue
                    result = eval(function, {}, {"v": inputs}) & signatures.mask
                    if result != updated.get(out_net, values.get(out_net)):
                        updated[out_net] = result
                        if out_net not in queued:
                            queued.add(out_net)
                            heapq.heappush(heap, (levels.get(out_net, levels[net] + 1), out_net))
        return updated, reached

    patched = 0
    while missing:
        levels = net_levels(base)
        reach_memo.clear()
        candidates = {}
        frontier = [(base.pin_net[sink], 0) for sink in missing]
        while frontier:
            net, distance_back = frontier.pop()
            if distance_back > depth or candidates.get(net, depth + 1) <= distance_back:
                continue
            candidates[net] = distance_back
            driver = base.driver(net)
            if driver and not is_leaf(driver[0]):
                frontier.extend((n, distance_back + 1) for n in base.inputs(driver[0]).values() if n)
        # the nets that mend the most inputs first, of those the one whose driver stands nearest a loop spare; the
        # first whose gate is proved equal wins
        def loop_distance(net):
            driver = base.driver(net)
            if not loop_places or driver is None or driver[0] == "PIN":
                return 0.0
            return min(distance(where(driver[0]), place) for place in loop_places)

        ranked = []
        for net in candidates:
            reached_sinks = reach(net)
            for source in sources:
                if reached_sinks and all(source in missing.get(sink, ()) for sink in reached_sinks):
                    ranked.append((-len(reached_sinks), loop_distance(net), -candidates[net], net, source))
        best = None
        refused = []
        for _, _, _, net, source in sorted(ranked):
            reached_sinks = reach(net)
            for kind, (_, _, _, _, operation) in PATCHES.items():
                updated, reached = propagate(net, operation(values[net], values[source], signatures.mask))
                if not all(result == new_values[expected[sink]] for sink, result in reached.items()):
                    continue
                # in spare mode every input that the gate reaches is proved, since the values can agree on all but
                # rare states; the all-layer revisions keep the proof of one input, with which they were released
                proved = sorted(reached_sinks) if spare_mode else [min(reached_sinks)]
                if all(miter.equal(base, base.pin_net[sink], new, expected[sink], {net: (source, PATCH_TERMS[kind])})
                       for sink in proved):
                    best = (len(reached_sinks), net, source, kind, updated, reached_sinks)
                    break
                refused.append(f"{kind} on {net}")
            if best is not None:
                break
        # the values cannot tell a gate that changes only rare states from the right one; the solver can
        if refused:
            report.append(f"  solver refused: {', '.join(refused)}")
        if best is None:
            break
        mended, net, source, kind, updated, reached_sinks = best
        master, base_pin, source_pin, out_pin, _ = PATCHES[kind]
        driver = base.driver(net)
        near = where(driver[0]) if driver and driver[0] != "PIN" else (0, 0)
        source_net = source
        if spare_mode and kind in SPARE_PATCHES:
            master, base_pin, source_pin, out_pin = SPARE_PATCHES[kind]
            if source not in inverted:
                inverter = fresh("cell")
                base.master[inverter] = "sg13g2_inv_1"
                edits.append(("inst", inverter, "sg13g2_inv_1"))
                new_gates.append(inverter)
                roles[inverter] = "inverter"
                location[inverter] = near
                inverted[source] = new_net(fresh("net"))
                values[inverted[source]] = ~values[source] & signatures.mask
                connect(inverter, "Y", inverted[source])
                connect(inverter, "A", source)
            source_net = inverted[source]
        name = fresh("cell")
        base.master[name] = master
        edits.append(("inst", name, master))
        new_gates.append(name)
        if roles is not None:
            roles[name] = "loop"
        location[name] = near
        output = new_net(fresh("net"))
        for inst, pin in base.loads(net):
            connect(inst, pin, output)
        connect(name, out_pin, output)
        connect(name, base_pin, net)
        connect(name, source_pin, source_net)
        for key, value in updated.items():
            values[output if key == net else key] = value
        for sink in reached_sinks:
            missing[sink].discard(source)
            if not missing[sink]:
                del missing[sink]
        patched += 1
        report.append(f"  rewired {net} through {name} ({kind} {sources[source][1]}), mending {mended} inputs")
    report.append(f"nets rewired: {patched}")
    return set(missing)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the base")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the revision")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="cell functions")
    parser.add_argument("--scan-flops", nargs="+", required=True, help="pairs of plain and scan flop masters")
    parser.add_argument("--inserted-ports", nargs="*", default=[], help="ports that only the layout drives, such as scan outputs")
    parser.add_argument("--core-chains", type=int, default=8, help="chains 0 to N-1 take the new flops and stay within one flop")
    parser.add_argument("--rewire", action="store_true", help="gate existing nets before rebuilding cones")
    parser.add_argument("--rewire-depth", type=int, default=10, help="gates back from a changed input to search")
    parser.add_argument("--spares", help="list of the base's spare cells: the patch rewires spares and adds no cell")
    parser.add_argument("--flop-near", nargs="*", default=[], metavar="REGISTER=ANCHORS",
                        help="a new register takes the free spare flop nearest to these registers (comma-separated patterns)")
    parser.add_argument("--read-word", default="u_bridge.*", help="registers whose cones are the read word")
    parser.add_argument("--group-bonus", type=float, default=25.0,
                        help="um that a spare in a group already used by the same role counts nearer")
    parser.add_argument("--used", help="table of the spares used, in spare mode")
    parser.add_argument("--isolate-distance", type=float, default=150.0,
                        help="um from a base net's driver to its new loads beyond which a spare buffer feeds them")
    parser.add_argument("--base-slack", help="setup slack of the base's nets (net, ns), for the assignment's estimate")
    parser.add_argument("--isolate-slack", type=float, default=0.0,
                        help="ns of base slack under which a base net's distant new loads take a spare buffer")
    parser.add_argument("--isolate-reach", type=float, default=60.0,
                        help="um from such a net's driver to its farthest new load beyond which the buffer is used")
    parser.add_argument("--isolate-buffer-reach", type=float,
                        help="um from such a net's driver within which the spare buffer must stand, and nearer to the "
                             "driver than the new loads' middle; with none there the loads join the net itself "
                             "(default: the nearest free buffer, however far)")
    parser.add_argument("--anneal-seed", type=int, default=1, help="seed of the swaps")
    parser.add_argument("--anneal-moves", type=int, default=200000, help="swaps tried to shorten the patch's chains")
    parser.add_argument("--tcl", required=True, help="odb edit script to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lef_pins = read_lef(args.lef)
    base = read_def(args.def_file, lef_pins)
    new = read_verilog(args.netlist, lef_pins)
    signatures = Signatures(read_functions(args.liberty))
    base_numbers = signatures.evaluate(base)
    new_numbers = signatures.evaluate(new)
    base_support = Signatures.supports(base)
    new_support = Signatures.supports(new)
    new_leaves = {("cell", inst, pin) for inst in new.master if inst not in base.master for pin in ("Q", "Q_N")}
    twins = dict(zip(args.scan_flops[0::2], args.scan_flops[1::2]))
    report = []

    spares = read_spares(args.spares, base) if args.spares else {}
    spare_mode = bool(spares)

    # a spare's tie net or output is never taken for a signal of the revision
    by_number = collections.defaultdict(list)
    for net, number in base_numbers.items():
        driver = base.driver(net)
        if driver is not None and driver[0] not in spares:
            by_number[number].append(net)
    new_driver = {}
    for net, number in new_numbers.items():
        driver = new.driver(net)
        if driver and driver[0] != "PIN" and not TRANSPARENT.match(new.master[driver[0]]):
            new_driver.setdefault(number, driver)

    # equal values under the random leaves and the same leaves by structure; a net that reads a new register is new
    def same_function(base_net, new_net_name):
        support = new_support[new_net_name]
        if support & new_leaves:
            return False
        return base_numbers[base_net] == new_numbers[new_net_name] and base_support[base_net] == support

    # registers whose next state differs, and new registers
    changed = []
    added = []
    for inst in sorted(new.master):
        if not new.is_sequential(inst):
            continue
        if inst not in base.master:
            added.append(inst)
            continue
        for pin, net in new.inputs(inst).items():
            if pin in ("CLK", "RESET_B", "SET_B") or net is None:
                continue
            base_net = base.pin_net.get((inst, pin))
            if base_net is None or not same_function(base_net, net):
                changed.append((inst, pin))
    removed = [inst for inst in base.master if base.is_sequential(inst) and inst not in new.master and not inst.startswith("clk")]
    report.append(f"registers with a changed input: {len(changed)}")
    report.extend(f"  changed {inst} {pin}" for inst, pin in changed)
    report.append(f"registers added: {len(added)}")
    report.extend(f"  added {inst}" for inst in added)
    report.append(f"registers without a twin in the revision: {len(removed)}")
    report.extend(f"  removed {inst}" for inst in removed)
    for sink_kind, check in (("macro", base.is_macro), ("clock gate", base.is_clock_gate)):
        for inst in base.master:
            if not check(inst) or inst not in new.master:
                continue
            for pin, net in new.inputs(inst).items():
                base_net = base.pin_net.get((inst, pin))
                if net and base_net and pin != "CLK" and not same_function(base_net, net):
                    changed.append((inst, pin))
                    report.append(f"  changed {sink_kind} {inst} {pin}")
    for port, direction in new.ports.items():
        if any(fnmatch.fnmatch(port, pattern) for pattern in args.inserted_ports):
            continue
        if direction == "OUTPUT" and not same_function(base.pin_net[("PIN", port)], port):
            sys.exit(f"FAIL eco: output port {port} changes, which the patch does not handle")

    edits = []
    created = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"eco_{kind}_{counter[0]}"

    def new_net(name):
        edits.append(("net", name))
        return name

    touched = set()

    def connect(inst, pin, net):
        old = base.disconnect(inst, pin)
        if old is not None:
            edits.append(("disconnect", inst, pin))
            touched.add(old)
        touched.add(net)
        base.connect(inst, pin, net)
        edits.append(("connect", inst, pin, net))

    # new registers first, as scan flops, so that cones can read them
    location = {}
    new_gates = []
    roles = {}
    for inst in added if not spare_mode else []:
        master = twins.get(new.master[inst], new.master[inst])
        base.master[inst] = master
        edits.append(("inst", inst, master))
        for pin in ("Q", "Q_N"):
            net = new.pin_net.get((inst, pin))
            if net is not None and new.net_pins[net] - {(inst, pin)}:
                created[net] = new_net(fresh("net"))
                connect(inst, pin, created[net])

    def leaves_of(net, seen):
        driver = new.driver(net)
        if driver is None or net in seen:
            return []
        seen.add(net)
        inst, pin = driver
        if inst == "PIN" or Signatures.leaf(new, inst, pin):
            return [inst]
        found = []
        for child in new.inputs(inst).values():
            if child:
                found.extend(leaves_of(child, seen))
        return found

    # first estimate of each new register's place: the cells that feed it and the changed registers that it feeds
    feeds = collections.defaultdict(list)
    for inst, pin in changed + [(a, "D") for a in added]:
        net = new.pin_net.get((inst, pin))
        for leaf in leaves_of(net, set()) if net else []:
            feeds[leaf].append(inst)
    for _ in range(4):
        for inst in added:
            points = []
            for leaf in leaves_of(new.pin_net[(inst, "D")], set()):
                if leaf in base.place:
                    points.append(base.place[leaf])
                elif leaf in location:
                    points.append(location[leaf])
            for sink in feeds.get(inst, []):
                if sink in base.place:
                    points.append(base.place[sink])
                elif sink in location:
                    points.append(location[sink])
            if points:
                location[inst] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def where(inst):
        return base.place.get(inst) or location.get(inst) or (0, 0)

    def net_place(net):
        driver = base.driver(net)
        if driver is None or driver[0] == "PIN":
            return None
        return where(driver[0])

    def choose(number, near, clock=False, support=None):
        candidates = []
        for net in by_number.get(number, []):
            if support is not None and base_support[net] != support:
                continue
            sinks = base.loads(net)
            if clock:
                if not sinks or not all(pin == "CLK" and base.is_sequential(i) for i, pin in sinks):
                    continue
                if len(sinks) >= FANOUT_LIMIT:
                    continue
            elif sinks and all(pin == "CLK" for _, pin in sinks):
                continue
            place = net_place(net)
            full = len(sinks) >= FANOUT_LIMIT
            candidates.append((full, distance(place, near) if place else math.inf, net))
        if not candidates:
            return None
        full, _, net = min(candidates)
        if not full or clock:
            return net
        # every copy of the signal is at the fanout limit: a buffer takes one of the loads and the new one
        buffer = fresh("cell")
        base.master[buffer] = "sg13g2_buf_1"
        location[buffer] = near
        edits.append(("inst", buffer, "sg13g2_buf_1"))
        new_gates.append(buffer)
        output = new_net(fresh("net"))
        moved_load = max(base.loads(net), key=lambda load: distance(where(load[0]), net_place(net) or near)
                         if load[0] != "PIN" else -1)
        connect(buffer, "X", output)
        connect(moved_load[0], moved_load[1], output)
        connect(buffer, "A", net)
        base_numbers[output] = number
        base_support[output] = base_support[net]
        by_number[number].append(output)
        return output

    def resolve(new_net_name, near):
        number = new_numbers[new_net_name]
        if new_net_name in created:
            return created[new_net_name]
        support = new_support[new_net_name]
        if not support & new_leaves:
            net = choose(number, near, support=support)
            if net is not None:
                return net
            complement = choose(number ^ signatures.mask, near, support=support)
            if complement is not None:
                name = fresh("cell")
                base.master[name] = "sg13g2_inv_1"
                location[name] = near
                edits.append(("inst", name, "sg13g2_inv_1"))
                new_gates.append(name)
                output = new_net(fresh("net"))
                created[new_net_name] = output
                connect(name, "Y", output)
                connect(name, "A", complement)
                return output
        driver = new.driver(new_net_name)
        if driver is None or driver[0] == "PIN":
            sys.exit(f"FAIL eco: {new_net_name} of the revision has no counterpart and no gate that drives it")
        inst, pin = driver
        master = new.master[inst]
        if TRANSPARENT.match(master):
            return resolve(new.inputs(inst)["A"], near)
        name = fresh("cell")
        base.master[name] = master
        location[name] = near
        edits.append(("inst", name, master))
        new_gates.append(name)
        output = new_net(fresh("net"))
        created[new_net_name] = output
        connect(name, pin, output)
        for input_pin, input_net in new.inputs(inst).items():
            if input_net is not None:
                connect(name, input_pin, resolve(input_net, near))
        return output

    # spare mode: each new register is a free spare flop near its anchors, whose output (already on its scan chain)
    # stands for the register's output
    flop_of = {}
    if spare_mode:
        free_flops = sorted(name for name, spare in spares.items() if spare["type"] == "flop")
        rules = [rule.partition("=")[::2] for rule in args.flop_near]

        def rule_of(inst):
            return next((index for index, (pattern, _) in enumerate(rules) if fnmatch.fnmatchcase(inst, pattern)), len(rules))

        # registers of the first rule choose first
        for inst in sorted(added, key=lambda inst: (rule_of(inst), inst)):
            anchors = rules[rule_of(inst)][1].split(",") if rule_of(inst) < len(rules) else []
            points = [base.place[other] for other in base.place if base.is_sequential(other) and other not in spares
                      and any(fnmatch.fnmatchcase(other, anchor) for anchor in anchors)]
            if not points:
                sys.exit(f"FAIL eco: no anchor register for {inst} (--flop-near)")
            target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            if not free_flops:
                sys.exit(f"FAIL eco: no free spare flop for {inst}")
            spare = min(free_flops, key=lambda name: distance(spares[name]["place"], target))
            free_flops.remove(spare)
            flop_of[inst] = spare
            location[inst] = spares[spare]["place"]
            for pin in ("Q", "Q_N"):
                net = new.pin_net.get((inst, pin))
                if net is not None and new.net_pins[net] - {(inst, pin)}:
                    if pin == "Q_N":
                        sys.exit(f"FAIL eco: {inst} reads Q_N, which the spare flop lacks")
                    created[net] = base.pin_net[(spare, "Q")]
            report.append(f"  flop {inst} is spare {spare} ({spares[spare]['group']}, {spares[spare]['region']}), "
                          f"{distance(spares[spare]['place'], target) / 1000:.1f} um from its anchors")
    added_q = {inst: base.pin_net.get((flop_of.get(inst, inst), "Q")) for inst in added}
    aliases = {("cell", spare, "Q"): ("cell", inst, "Q") for inst, spare in flop_of.items()}

    # rewiring: a base net whose every load wants it gated by a new register's output takes one gate, so only the
    # inputs that this cannot mend get their cones rebuilt
    if args.rewire:
        unmended = rewire(base, new, signatures, base_numbers, new_numbers, new_support, added_q, changed, connect,
                          new_net, fresh, edits, new_gates, location, where, report, args.rewire_depth,
                          Miter(read_smt_functions(args.liberty), aliases=aliases), roles, spare_mode,
                          [spare["place"] for spare in spares.values() if spare["group"] == "loop"])
        changed = [(inst, pin) for inst, pin in changed if (inst, pin) in unmended
                   or base_numbers[base.pin_net[(inst, pin)]] != new_numbers[new.pin_net[(inst, pin)]]]

    # cones of the changed inputs; the old driving nets are kept for the sweep
    old_nets = set()
    for inst, pin in changed:
        near = where(inst)
        before = len(new_gates)
        target = resolve(new.pin_net[(inst, pin)], near)
        report.append(f"  cone of {inst} {pin}: {len(new_gates) - before} new gates")
        for gate in new_gates[before:]:
            roles.setdefault(gate, "read word" if fnmatch.fnmatchcase(inst, args.read_word) else "comparison")
        old = base.pin_net.get((inst, pin))
        if old != target:
            old_nets.add(old)
            connect(inst, pin, target)

    # new registers: data, reset, clock leaf with room and scan enable
    clock_leaves = collections.Counter()
    chains = scan_chains(base)
    chain_of = {flop: index for index, chain in enumerate(chains) for flop in chain}
    if len(chains) <= args.core_chains:
        sys.exit(f"FAIL eco: {len(chains)} scan chains traced in the base, fewer than {args.core_chains} core chains and one more")
    for inst in added if spare_mode else []:
        spare = flop_of[inst]
        near = where(inst)
        q_net = base.pin_net[(spare, "Q")]
        for pin in ("CLK", "RESET_B"):
            net = new.pin_net.get((inst, pin))
            if net is None or (spare, pin) not in base.pin_net:
                sys.exit(f"FAIL eco: {inst} or its spare {spare} has no {pin} net")
        # a spare flop whose reset is not the register's takes the register's reset net, so that it resets to the
        # RTL's value; no clock pin moves
        reset = new.pin_net[(inst, "RESET_B")]
        if new_numbers[reset] != base_numbers[base.pin_net[(spare, "RESET_B")]]:
            before = len(new_gates)
            connect(spare, "RESET_B", resolve(reset, near))
            for gate_name in new_gates[before:]:
                roles.setdefault(gate_name, "reset")
            report.append(f"  flop {inst}: {spare} RESET_B moves to {base.pin_net[(spare, 'RESET_B')]}, the register's reset")
        # the RTL's clock gate becomes a hold mux, X = S ? data : Q with S the gate's enable, on the spare's own clock
        clock_net = new.pin_net[(inst, "CLK")]
        driver = new.driver(clock_net)
        while driver and driver[0] != "PIN" and TRANSPARENT.match(new.master[driver[0]]):
            driver = new.driver(new.inputs(driver[0])["A"])
        gate = driver[0] if driver and driver[0] != "PIN" and new.is_clock_gate(driver[0]) else None
        root = new.pin_net[(gate, "CLK")] if gate else clock_net
        if new_numbers[root] != base_numbers[base.pin_net[(spare, "CLK")]]:
            sys.exit(f"FAIL eco: {inst} is clocked by another clock than its spare {spare}")
        before = len(new_gates)
        data = resolve(new.pin_net[(inst, "D")], near)
        for gate_name in new_gates[before:]:
            roles.setdefault(gate_name, "comparison")
        if gate is None:
            connect(spare, "D", data)
            report.append(f"  flop {inst}: {spare} D takes the data directly, its clock is ungated")
            continue
        before = len(new_gates)
        enable = resolve(new.pin_net[(gate, "GATE")], near)
        mux = fresh("cell")
        base.master[mux] = "sg13g2_mux2_1"
        location[mux] = near
        edits.append(("inst", mux, "sg13g2_mux2_1"))
        new_gates.append(mux)
        for gate_name in new_gates[before:]:
            roles.setdefault(gate_name, "enable")
        held = new_net(fresh("net"))
        connect(mux, "A0", q_net)
        connect(mux, "A1", data)
        connect(mux, "S", enable)
        connect(mux, "X", held)
        connect(spare, "D", held)
        report.append(f"  flop {inst}: {spare} D holds through {mux} on the enable of {gate}")

    for inst in added if not spare_mode else []:
        near = where(inst)
        for pin, net in sorted(new.inputs(inst).items()):
            if net is None or pin == "CLK":
                continue
            connect(inst, pin, resolve(net, near))
        clock_number = new_numbers[new.pin_net[(inst, "CLK")]]
        leaf = choose(clock_number, near, clock=True)
        gate = new.driver(new.pin_net[(inst, "CLK")])[0]
        if leaf is None and gate != "PIN" and new.is_clock_gate(gate):
            # every leaf of the gate is full: the flop takes the gate's own clock and its enable as a hold mux
            leaf = choose(new_numbers[new.pin_net[(gate, "CLK")]], near, clock=True)
            if leaf is not None:
                mux = fresh("cell")
                base.master[mux] = "sg13g2_mux2_1"
                location[mux] = near
                edits.append(("inst", mux, "sg13g2_mux2_1"))
                new_gates.append(mux)
                data = base.pin_net[(inst, "D")]
                held = new_net(fresh("net"))
                connect(mux, "X", held)
                connect(mux, "A1", data)
                connect(mux, "S", resolve(new.pin_net[(gate, "GATE")], near))
                q_net = base.pin_net.get((inst, "Q"))
                if q_net is None:
                    q_net = new_net(fresh("net"))
                    connect(inst, "Q", q_net)
                connect(mux, "A0", q_net)
                connect(inst, "D", held)
                report.append(f"  flop {inst}: the leaves of {gate} are full, so it holds through {mux}")
        if leaf is None:
            sys.exit(f"FAIL eco: no clock leaf with room for {inst}")
        connect(inst, "CLK", leaf)
        clock_leaves[leaf] += 1
        connect(inst, "SCE", choose(base_numbers[base.pin_net[("PIN", "scan_en")]], near))

        # the flop stands beside the nearest register of its leaf
        same_leaf = [i for i, p in base.loads(leaf) if i != inst and (i, "SCD") in base.pin_net and i not in added]
        if not same_leaf:
            same_leaf = [i for i, p in base.loads(leaf) if i != inst and (i, "SCD") in base.pin_net]
        anchor = min(same_leaf, key=lambda i: distance(where(i), near))

        # stitch after the nearest register of a shortest core chain, so that the core chains stay within one flop
        shortest = min(len(chains[index]) for index in range(args.core_chains))
        open_chains = {index for index in range(args.core_chains) if len(chains[index]) == shortest}
        neighbours = [i for i in same_leaf if chain_of.get(i) in open_chains]
        if not neighbours:
            neighbours = [i for i, index in chain_of.items() if index in open_chains and i not in added]
        neighbour = min(neighbours, key=lambda i: distance(where(i), where(anchor)))
        index = chain_of[neighbour]
        chains[index].insert(chains[index].index(neighbour) + 1, inst)
        chain_of[inst] = index
        successor = chain_successor(base, neighbour)
        if successor is None:
            sys.exit(f"FAIL eco: no chain successor of {neighbour}")
        scan_net = base.pin_net[successor]
        if successor[0] == "PIN":
            edits.append(("port_disconnect", successor[1]))
            base.disconnect(*successor)
        else:
            base.disconnect(*successor)
            edits.append(("disconnect",) + successor)
        touched.update([scan_net, q_net_before := base.pin_net.get((inst, "Q"))])
        base.connect(inst, "SCD", scan_net)
        edits.append(("connect", inst, "SCD", scan_net))
        q_net = base.pin_net.get((inst, "Q"))
        if q_net is None:
            q_net = new_net(fresh("net"))
            connect(inst, "Q", q_net)
        if successor[0] == "PIN":
            base.connect(*successor, q_net)
            edits.append(("port_connect", successor[1], q_net))
            touched.add(q_net)
        else:
            connect(successor[0], successor[1], q_net)
        location[inst] = where(anchor)
        report.append(f"  flop {inst} on clock net {leaf}, scan chain {index} after {neighbour}, before {successor[0]}")

    # sweep: gates and buffers whose outputs drive nothing, repeated until none is left
    # a metal-only change keeps every cell: gates that now drive nothing stay as they are
    swept = []
    pending = sorted(n for n in old_nets if n) if not spare_mode else []
    while pending:
        net = pending.pop(0)
        if net is None or base.loads(net):
            continue
        driver = base.driver(net)
        if driver is None or driver[0] == "PIN":
            continue
        inst = driver[0]
        if base.is_sequential(inst) or base.is_macro(inst) or base.is_clock_gate(inst):
            continue
        if any(base.loads(base.pin_net[(inst, p)]) for p, kind in lef_pins[base.master[inst]].items()
               if kind == "OUTPUT" and (inst, p) in base.pin_net):
            continue
        for pin, input_net in base.inputs(inst).items():
            if input_net is not None:
                base.disconnect(inst, pin)
                pending.append(input_net)
        for p, kind in lef_pins[base.master[inst]].items():
            if kind == "OUTPUT" and (inst, p) in base.pin_net:
                edits.append(("dead_net", base.disconnect(inst, p)))
        swept.append(inst)
        edits.append(("destroy", inst))

    if spare_mode:
        finish_spares(args, base, spares, flop_of, new_gates, roles, location, edits, touched, report, lef_pins)
        return

    # places of the new gates: the mean of what they connect to, a few rounds
    movable = set(new_gates) | set(added)
    for _ in range(30):
        for inst in new_gates:
            points = []
            for pin in lef_pins[base.master[inst]]:
                net = base.pin_net.get((inst, pin))
                if net is None:
                    continue
                for other, _ in base.net_pins[net]:
                    if other != inst and other != "PIN" and (other in base.place or other in location):
                        if len(base.net_pins[net]) <= 12 or other in movable:
                            points.append(where(other))
            if points:
                location[inst] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    dead = {edit[1] for edit in edits if edit[0] == "dead_net"}
    write_tcl(args.tcl, edits, location, movable, sorted(n for n in touched - dead if n))
    report.append(f"gates added: {len(new_gates)}")
    report.append(f"flops added: {len(added)}")
    report.append(f"cells swept: {len(swept)}")
    report.extend(f"  swept {inst}" for inst in swept)
    for index, chain in enumerate(scan_chains(base)):
        report.append(f"scan: chain {index}, {len(chain)} flops, from {chain[0]} to {chain[-1]}")
    report.append(f"clock leaves joined: {len(clock_leaves)}")
    report.extend(f"  leaf {net} takes {count}" for net, count in sorted(clock_leaves.items()))
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print(f"eco: {len(changed)} changed inputs, {len(added)} flops and {len(new_gates)} gates added, {len(swept)} cells swept")


def read_spares(path, base):
    spares = {}
    for line in open(path):
        if line.startswith("#") or line.startswith("name\t"):
            continue
        name, kind, master, group, region = line.split("\t")[:5]
        if name not in base.place:
            sys.exit(f"FAIL eco: spare {name} of {path} is not in the base")
        spares[name] = {"type": kind, "master": master, "group": group, "region": region, "place": base.place[name]}
    if not spares:
        sys.exit(f"FAIL eco: no spares listed in {path}")
    return spares


def family(master):
    return DRIVE.sub("", master)[len("sg13g2_"):]


# roles in the order in which they take spares: the loop's gates first, beside the loop
ROLE_ORDER = ("loop", "inverter", "enable", "reset", "comparison", "read word", "isolation")


# delay of a spare gate in ns: a fixed part and its output wire, for the assignment's own estimate
STAGE_DELAY = 0.2
WIRE_DELAY = 0.004 / 1000
CLOCK_TO_OUTPUT = 0.9
WIRE_WEIGHT = 0.05
# where a base net's own loads need it, in ns from the launching edge: the period less uncertainty and setup
REQUIRED = 7.9
BASE_STAGE_DELAY = 0.35


def improve_assignment(base, spares, spare_of, free, roles, level, gates, lef_pins, report, moves, slacks, seed=1,
                       arrivals=None):
    """Swaps the patch's gates between spares of their type so that the latest estimated arrival, and then the wire,
    falls. Each gate's delay grows with the span of the net that it drives, so chains of gates draw together."""
    # gates in the patch's own order, so that the swaps repeat from run to run
    gates = [g for g in spare_of if g in gates]
    movable = [g for g in gates if roles.get(g) != "loop"]
    if not movable or moves <= 0:
        return
    nets = {}
    driver_of = {}
    for gate in gates:
        for pin, kind in lef_pins[base.master[gate]].items():
            net = base.pin_net.get((gate, pin))
            if net is None or net in nets:
                continue
            pins = base.net_pins[net]
            fixed, members = [], []
            for other, other_pin in pins:
                if other == "PIN":
                    continue
                if other in gates:
                    members.append(other)
                    if base.direction(other, other_pin) == "OUTPUT":
                        driver_of[net] = other
                elif other in base.place and (len(pins) <= 12 or base.direction(other, other_pin) == "OUTPUT"):
                    fixed.append(base.place[other])
            nets[net] = (fixed, members)
    output_net = {}
    input_nets = collections.defaultdict(list)
    for net, (_, members) in nets.items():
        for gate in members:
            if driver_of.get(net) == gate:
                output_net[gate] = net
            else:
                input_nets[gate].append(net)
    gate_nets = collections.defaultdict(set)
    for net, (_, members) in nets.items():
        for gate in members:
            gate_nets[gate].add(net)
    order = sorted(gates, key=lambda g: level[g])
    place = {g: spares[spare_of[g]]["place"] for g in gates}

    # a base net arrives as late as the base's own setup slack at its driver says, so that inputs that come late from
    # other units weigh more than those straight from registers; without a slack, after a stage for each gate between
    arrivals = arrivals or {}
    depth = net_levels(base) if slacks else {}
    base_arrival = {}
    for net in nets:
        if net in driver_of:
            continue
        if not slacks:
            base_arrival[net] = 0.0
        elif net in arrivals:
            base_arrival[net] = arrivals[net]
        elif net in slacks:
            base_arrival[net] = max(CLOCK_TO_OUTPUT, REQUIRED - slacks[net])
        else:
            base_arrival[net] = CLOCK_TO_OUTPUT + BASE_STAGE_DELAY * depth.get(net, 0)

    def span(net):
        fixed, members = nets[net]
        xs = [p[0] for p in fixed] + [place[g][0] for g in members]
        ys = [p[1] for p in fixed] + [place[g][1] for g in members]
        return max(xs) - min(xs) + max(ys) - min(ys)

    spans = {net: span(net) for net in nets}
    # the latest arrival is judged on the patch's logic alone: a loop gate reads base nets whose slack is set by other
    # loads, which would fix the maximum where no swap can move it; with the base's own arrivals a hold mux is judged
    # too, since it ends the comparison's path at the flag's flop
    judged_roles = ("comparison", "read word", "inverter") + (("enable",) if arrivals else ())
    judged = [g for g in gates if roles.get(g) in judged_roles] if slacks else gates

    def cost():
        arrival = {}
        for gate in order:
            # a base net's new loads lengthen its wire, so a far tap arrives later
            start = max([arrival[driver_of[net]] if net in driver_of else base_arrival[net] + WIRE_DELAY * spans[net]
                         for net in input_nets[gate]] or [0.0])
            out = output_net.get(gate)
            arrival[gate] = start + STAGE_DELAY + (WIRE_DELAY * spans[out] if out else 0.0)
        # the latest arrival of each role counts on its own, so that the comparison's chain still draws together
        # where the read word or a hold mux ends later
        latest = {}
        for g in judged:
            role = roles.get(g, "comparison")
            latest[role] = max(latest.get(role, 0.0), arrival[g])
        return sum(latest.values()) + WIRE_WEIGHT * WIRE_DELAY * sum(spans.values())

    holder = {spare: gate for gate, spare in spare_of.items()}
    pool = collections.defaultdict(list)
    for name, spare in spares.items():
        if spare["group"] != "loop" and spare["type"] not in ("flop", "diode") and (name in free[spare["type"]] or
                                                                                    holder.get(name) in movable):
            pool[spare["type"]].append(name)
    nearest = {}
    generator = random.Random(seed)
    current = cost()
    start_cost = current
    temperature = 0.3
    for step in range(moves):
        gate = generator.choice(movable)
        kind = family(base.master[gate])
        here = spare_of[gate]
        if here not in nearest:
            nearest[here] = sorted(pool[kind], key=lambda n: distance(spares[n]["place"], spares[here]["place"]))[1:25]
        if not nearest[here]:
            continue
        there = generator.choice(nearest[here])
        other = holder.get(there)
        if other is not None and other not in movable:
            continue
        touched = set(gate_nets[gate]) | (gate_nets[other] if other else set())
        saved = {net: spans[net] for net in touched}
        place[gate] = spares[there]["place"]
        if other:
            place[other] = spares[here]["place"]
        for net in touched:
            spans[net] = span(net)
        trial = cost()
        if trial <= current or generator.random() < math.exp((current - trial) / temperature):
            current = trial
            spare_of[gate], holder[there] = there, gate
            if other:
                spare_of[other], holder[here] = here, other
            else:
                del holder[here]
                free[kind].remove(there)
                free[kind].append(here)
        else:
            place[gate] = spares[here]["place"]
            if other:
                place[other] = spares[there]["place"]
            spans.update(saved)
        temperature = 0.3 * (0.002 / 0.3) ** (step / moves)
    report.append(f"assignment: estimated latest arrival and wire {start_cost:.2f} before swaps, {current:.2f} after {moves}")
    print(report[-1], file=sys.stderr)


def finish_spares(args, base, spares, flop_of, new_gates, roles, location, edits, touched, report, lef_pins):
    """Gives every new gate a free spare of its type and turns the edits into rewiring of those spares."""
    free = collections.defaultdict(list)
    for name, spare in sorted(spares.items()):
        if spare["type"] in ("flop", "diode"):
            continue
        output = [pin for pin, kind in lef_pins[spare["master"]].items() if kind == "OUTPUT"]
        if any((name, pin) in base.pin_net for pin in output):
            continue
        free[spare["type"]].append(name)
    gates = set(new_gates)
    level = {}

    def gate_level(gate):
        if gate not in level:
            level[gate] = 0
            inputs = [base.driver(net) for net in base.inputs(gate).values() if net]
            level[gate] = 1 + max([gate_level(d[0]) for d in inputs if d and d[0] in gates] or [0])
        return level[gate]

    for gate in new_gates:
        gate_level(gate)
    order = sorted(new_gates, key=lambda g: (ROLE_ORDER.index(roles.get(g, "comparison")), level[g], new_gates.index(g)))
    needed = collections.Counter((roles.get(g, "comparison"), family(base.master[g])) for g in new_gates)
    report.append("patch gates by role and type: " + ", ".join(f"{role} {kind} {count}" for (role, kind), count in sorted(needed.items())))
    print(report[-1], file=sys.stderr)
    spare_of = {}
    groups_used = collections.defaultdict(set)

    def centre(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def placed_neighbours(gate):
        """Places of the base cells and spare flops that the gate connects to, and its patch gates as placed so far."""
        fixed, patch = [], []
        for pin in lef_pins[base.master[gate]]:
            net = base.pin_net.get((gate, pin))
            if net is None:
                continue
            pins = base.net_pins[net]
            for other, other_pin in pins:
                if other in (gate, "PIN"):
                    continue
                if other in gates:
                    if other in spare_of:
                        patch.append((level[other], base.direction(other, other_pin) == "OUTPUT",
                                      spares[spare_of[other]]["place"]))
                    continue
                if len(pins) > 12 and base.direction(other, other_pin) != "OUTPUT":
                    continue
                if other in base.place:
                    fixed.append(base.place[other])
        return fixed, patch

    # each role keeps to the groups nearest the centre of what it connects to, as many as its gates need of every type
    allowed = {}
    group_places = collections.defaultdict(list)
    for name in (n for names in free.values() for n in names):
        group_places[spares[name]["group"]].append(spares[name]["place"])
    for role in sorted(set(roles.get(g, "comparison") for g in new_gates) - {"loop"}):
        members = [g for g in new_gates if roles.get(g, "comparison") == role]
        points = [p for g in members for p in placed_neighbours(g)[0]]
        if not points:
            continue
        home = centre(points)
        need = collections.Counter(family(base.master[g]) for g in members)
        have = collections.Counter()
        chosen = set()
        for group in sorted(group_places, key=lambda g: distance(centre(group_places[g]), home)):
            if group == "loop" or all(have[kind] >= count for kind, count in need.items()):
                continue
            chosen.add(group)
            have.update(spares[n]["type"] for n in (n for names in free.values() for n in names) if spares[n]["group"] == group)
        allowed[role] = chosen
        report.append(f"role {role}: {len(chosen)} groups nearest {home[0] / 1000:.0f} {home[1] / 1000:.0f} um hold its types")

    # a first place for every gate: the mean of the cells that it connects to, the other gates' first places included,
    # a few rounds, so that the patch's logic gathers between its registers and the base nets that it reads
    mean_place = {}
    for gate in new_gates:
        fixed = []
        for pin in lef_pins[base.master[gate]]:
            net = base.pin_net.get((gate, pin))
            if net is None or len(base.net_pins[net]) > 12:
                continue
            fixed.extend(base.place[other] for other, _ in base.net_pins[net] if other not in gates and other in base.place)
        mean_place[gate] = centre(fixed) if fixed else location.get(gate, (0, 0))
    for _ in range(30):
        for gate in new_gates:
            points = []
            for pin in lef_pins[base.master[gate]]:
                net = base.pin_net.get((gate, pin))
                if net is None:
                    continue
                for other, _ in base.net_pins[net]:
                    if other in (gate, "PIN"):
                        continue
                    if other in gates:
                        points.append(mean_place[other])
                    elif other in base.place and len(base.net_pins[net]) <= 12:
                        points.append(base.place[other])
            if points:
                mean_place[gate] = centre(points)

    for gate in order:
        kind = family(base.master[gate])
        role = roles.get(gate, "comparison")
        fixed, patch = placed_neighbours(gate)
        inputs = [p for p in patch if p[1]]
        base_drivers = [base.place[d[0]] for d in (base.driver(net) for net in base.inputs(gate).values() if net)
                        if d and d[0] not in gates and d[0] not in spares and d[0] in base.place]
        if role in ("comparison", "read word"):
            target = mean_place[gate]
        elif role == "loop" and base_drivers:
            # a loop gate takes the loop spares beside the driver of the base net that it reads
            target = base_drivers[0]
        elif inputs:
            # beside the deepest of its placed inputs, so that the slowest chain stays in one group where it can
            target = max(inputs, key=lambda p: p[0])[2]
        elif fixed or patch:
            target = centre(fixed + [p[2] for p in patch])
        else:
            target = location.get(gate, (0, 0))
        candidates = [name for name in free[kind] if (spares[name]["group"] == "loop") == (role == "loop")
                      and (role not in allowed or spares[name]["group"] in allowed[role])]
        if not candidates:
            candidates = [name for name in free[kind] if (spares[name]["group"] == "loop") == (role == "loop")]
        if not candidates:
            sys.exit(f"FAIL eco: no free spare {kind} for {gate} ({role})")
        bonus = args.group_bonus * 1000

        def cost(name):
            held = role != "loop" and spares[name]["group"] in groups_used[role]
            return distance(spares[name]["place"], target) - (bonus if held else 0)

        spare = min(candidates, key=cost)
        free[kind].remove(spare)
        spare_of[gate] = spare
        groups_used[role].add(spares[spare]["group"])

    slacks = {}
    arrivals = {}
    if args.base_slack:
        for line in open(args.base_slack):
            fields = line.rstrip("\n").split("\t")
            slacks[fields[0]] = float(fields[1])
            if len(fields) > 2:
                arrivals[fields[0]] = float(fields[2])
    improve_assignment(base, spares, spare_of, free, roles, level, gates, lef_pins, report, args.anneal_moves, slacks,
                       args.anneal_seed, arrivals)

    # a register enable whose hold muxes stand far from its driver feeds them through a spare buffer beside them, so
    # that the long new wire breaks neither the slew limit nor the base's own paths on that net
    # a base net of little slack whose new loads stand apart from its driver feeds them through a spare buffer beside
    # the driver, so that the base's path on that net sees one short load
    isolated = 0
    enables = [g for g in new_gates if roles.get(g) == "enable"]
    enable_nets = {base.pin_net[(g, "S")] for g in enables if (g, "S") in base.pin_net}
    # a loop gate stands beside its net's driver already, and a buffer there would lengthen the loop
    read_nets = {base.pin_net[(g, p)] for g in gates for p in base.inputs(g)
                 if (g, p) in base.pin_net and roles.get(g) != "loop"}
    tight_nets = {net for net in read_nets if slacks.get(net, math.inf) < args.isolate_slack}
    for net in sorted(enable_nets | tight_nets):
        driver = base.driver(net)
        if driver is None or driver[0] == "PIN" or driver[0] in gates or driver[0] not in base.place:
            continue
        loads = [(g, p) for g, p in base.loads(net) if g in gates]
        points = [spares[spare_of[g]]["place"] for g, _ in loads]
        middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        if net in enable_nets:
            if distance(middle, base.place[driver[0]]) < args.isolate_distance * 1000:
                continue
            near = middle
        else:
            if max(distance(p, base.place[driver[0]]) for p in points) < args.isolate_reach * 1000:
                continue
            near = base.place[driver[0]]
        if not free["buf"]:
            sys.exit(f"FAIL eco: no free spare buf to isolate {net}")
        buffer = min(free["buf"], key=lambda name: distance(spares[name]["place"], near))
        if args.isolate_buffer_reach is not None and net not in enable_nets:
            # a buffer far from the driver would leave the driver the longer wire: the loads then join the net itself
            reach = distance(spares[buffer]["place"], base.place[driver[0]])
            if reach > args.isolate_buffer_reach * 1000 or reach >= distance(middle, base.place[driver[0]]):
                report.append(f"  not isolated {net}: {len(loads)} new loads {distance(middle, base.place[driver[0]]) / 1000:.0f} um "
                              f"from its driver, the nearest free buffer {buffer} {reach / 1000:.0f} um from it, past "
                              f"{args.isolate_buffer_reach:.0f} um or the loads")
                continue
        free["buf"].remove(buffer)
        name = f"eco_isolate_{isolated}"
        gate = f"eco_isolate_cell_{isolated}"
        isolated += 1
        edits.insert(0, ("net", name))
        touched.add(name)
        for load, pin in loads:
            base.disconnect(load, pin)
            base.connect(load, pin, name)
        edits[:] = [("connect", e[1], e[2], name) if e[0] == "connect" and (e[1], e[2]) in loads and e[3] == net else e
                    for e in edits]
        base.master[gate] = "sg13g2_buf_1"
        base.connect(gate, "A", net)
        base.connect(gate, "X", name)
        edits.extend([("connect", gate, "A", net), ("connect", gate, "X", name)])
        new_gates.append(gate)
        spare_of[gate] = buffer
        roles[gate] = "isolation"
        report.append(f"  isolated {net}: {len(loads)} new loads {distance(middle, base.place[driver[0]]) / 1000:.0f} um "
                      f"from its driver take spare {buffer}, "
                      f"{distance(spares[buffer]['place'], base.place[driver[0]]) / 1000:.0f} um from the driver")
    report.append(f"base nets isolated: {isolated}")

    # the spares' tie connections go first, then the patch's edits with each gate's spare in its place
    renamed = []
    for gate in new_gates:
        spare = spare_of[gate]
        for pin in base.inputs(spare):
            tie = base.pin_net.get((spare, pin))
            if tie is not None:
                renamed.append(("disconnect", spare, pin))
                touched.add(tie)
                base.disconnect(spare, pin)
    for edit in edits:
        if edit[0] == "inst":
            continue
        if edit[0] in ("connect", "disconnect") and edit[1] in spare_of:
            edit = (edit[0], spare_of[edit[1]]) + edit[2:]
        renamed.append(edit)
    for gate in new_gates:
        for pin in list(lef_pins[base.master[gate]]):
            net = base.disconnect(gate, pin)
            if net is not None:
                base.connect(spare_of[gate], pin, net)
        del base.master[gate]
        open_pins = [pin for pin, net in base.inputs(spare_of[gate]).items() if net is None]
        if open_pins:
            sys.exit(f"FAIL eco: spare {spare_of[gate]} would leave {', '.join(open_pins)} open")
    used = sorted(spare_of.values()) + sorted(flop_of.values())
    write_tcl(args.tcl, renamed, {}, set(), sorted(n for n in touched if n), cells=used)
    with open(args.tcl, "a") as out:
        out.write("set eco_flops {" + " ".join(f"{brace(inst)} {brace(spare)}" for inst, spare in sorted(flop_of.items())) + "}\n")

    # base cells whose pins the patch moves
    rewired = sorted({edit[1] for edit in renamed if edit[0] in ("connect", "disconnect")
                      and edit[1] not in spares and edit[1] != "PIN"})
    role_of = {spare_of[gate]: roles.get(gate, "comparison") for gate in new_gates}
    role_of.update({spare: "flop" for spare in flop_of.values()})
    rows = [(name, spares[name]["type"], role_of[name], spares[name]["group"], spares[name]["region"]) for name in used]
    report.append(f"spares used: {len(rows)}")
    for field, title in ((1, "type"), (2, "role"), (4, "region")):
        counts = collections.Counter(row[field] for row in rows)
        report.append(f"spares by {title}: " + ", ".join(f"{key} {count}" for key, count in sorted(counts.items())))
    report.append(f"spare groups used: {len({row[3] for row in rows})}")
    report.extend(f"  spare {name} {kind} {role} {group} {region}" for name, kind, role, group, region in rows)
    report.append(f"base cells rewired: {len(rewired)}")
    report.extend(f"  rewired cell {inst}" for inst in rewired)
    report.append(f"nets touched: {len(touched)}")
    report.append("cells added: 0")
    report.append("cells swept: 0")
    for index, chain in enumerate(scan_chains(base)):
        report.append(f"scan: chain {index}, {len(chain)} flops, from {chain[0]} to {chain[-1]}")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    if args.used:
        with open(args.used, "w") as out:
            out.write("name\ttype\trole\tgroup\tregion\n")
            out.writelines("\t".join(row) + "\n" for row in rows)
    print(f"eco: {len(new_gates)} gates and {len(flop_of)} flops on spares, {len(rewired)} base cells rewired, "
          f"{len(touched)} nets touched")


def scan_chains(netlist):
    """Flops of each chain in shift order, from scan_in[N] to scan_out[N]."""
    chains = []
    while ("PIN", f"scan_in[{len(chains)}]") in netlist.pin_net:
        index = len(chains)
        chain = []
        following = scan_next(netlist, netlist.pin_net[("PIN", f"scan_in[{index}]")])
        while following is not None and following[0] != "PIN":
            if len(chain) > len(netlist.master):
                sys.exit(f"FAIL eco: scan chain {index} loops")
            chain.append(following[0])
            following = chain_successor(netlist, following[0])
        if following != ("PIN", f"scan_out[{index}]") or not chain:
            sys.exit(f"FAIL eco: scan chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        chains.append(chain)
    return chains


def chain_successor(netlist, flop):
    """The scan input or scan port that the flop's output reaches through buffers and inverter pairs alone."""
    return scan_next(netlist, netlist.pin_net[(flop, "Q")])


def scan_next(netlist, start):
    frontier = [(start, 0)]
    seen = set()
    while frontier:
        net, parity = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in netlist.loads(net):
            if parity == 0 and inst == "PIN" and pin.startswith("scan_out"):
                return (inst, pin)
            if parity == 0 and inst != "PIN" and pin == "SCD":
                return (inst, pin)
            if inst == "PIN":
                continue
            master = netlist.master[inst]
            if TRANSPARENT.match(master):
                frontier.append((netlist.pin_net[(inst, "X")], parity))
            elif DRIVE.sub("", master) == "sg13g2_inv" and (inst, "Y") in netlist.pin_net:
                frontier.append((netlist.pin_net[(inst, "Y")], 1 - parity))
    return None


def brace(name):
    return "{" + name + "}"


def write_tcl(path, edits, location, movable, touched, cells=None):
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", "set dbu [$block getDbUnitsPerMicron]", ""]
    for edit in edits:
        kind = edit[0]
        if kind == "net":
            lines.append(f"odb::dbNet_create $block {brace(edit[1])}")
        elif kind == "inst":
            lines.append(f"odb::dbInst_create $block [$db findMaster {edit[2]}] {brace(edit[1])}")
        elif kind == "connect":
            lines.append(f"eco_connect {brace(edit[1])} {edit[2]} {brace(edit[3])}")
        elif kind == "disconnect":
            lines.append(f"eco_disconnect {brace(edit[1])} {edit[2]}")
        elif kind == "port_disconnect":
            lines.append(f"[$block findBTerm {brace(edit[1])}] disconnect")
        elif kind == "port_connect":
            lines.append(f"[$block findBTerm {brace(edit[1])}] connect [$block findNet {brace(edit[2])}]")
        elif kind == "destroy":
            lines.append(f"eco_destroy {brace(edit[1])}")
        elif kind == "dead_net":
            if edit[1]:
                lines.append(f"eco_dead_net {brace(edit[1])}")
    lines.append("")
    for inst in sorted(movable):
        x, y = location.get(inst, (0, 0))
        lines.append(f"eco_place {brace(inst)} {int(x)} {int(y)}")
    lines.append("")
    lines.append("set eco_cells {" + " ".join(brace(inst) for inst in sorted(movable if cells is None else cells)) + "}")
    lines.append("set eco_nets {" + " ".join(brace(net) for net in touched) + "}")
    open(path, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
