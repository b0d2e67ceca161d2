#!/usr/bin/env python3
"""Loop nets of a base netlist found by function: the nets that the revision's patch gates, by the registers they mend."""

import argparse
import fnmatch
import re
import sys

from eco_patch import Miter, Signatures, read_functions, read_lef, read_smt_functions, read_verilog, rewire


def fail(message):
    print(f"FAIL loop nets: {message}")
    sys.exit(1)


def tcl_words(text):
    """The words of a Tcl list, braces taken off one level."""
    words = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            return words
        if text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                raise ValueError(f"unbalanced braces in {text[position:position + 40]}")
            words.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end])
            position = end


def setting(path, name):
    text = open(path).read()
    match = re.search(rf"^\s*set\s+{name}\s", text, re.M)
    if match is None:
        fail(f"no {name} in {path}")
    return tcl_words(text[match.end():])[0]


parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="synthesized netlist of the base")
parser.add_argument("--revision", required=True, help="synthesized netlist of the revision")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--liberty", required=True, help="cell functions")
parser.add_argument("--settings", required=True, help="the level's settings, whose spare_loop_registers give the roles")
parser.add_argument("--output", required=True, help="Tcl file that sets spare_loop_nets")
parser.add_argument("--rewire-depth", type=int, default=10)
args = parser.parse_args()

role_words = tcl_words(setting(args.settings, "spare_loop_registers"))
roles = {role: tcl_words(patterns) for role, patterns in zip(role_words[0::2], role_words[1::2])}
if not roles or len(role_words) % 2:
    fail(f"spare_loop_registers in {args.settings} is no list of roles and register patterns")

lef_pins = read_lef(args.lef)
base = read_verilog(args.base, lef_pins)
new = read_verilog(args.revision, lef_pins)
for path, netlist in ((args.base, base), (args.revision, new)):
    if not netlist.master:
        fail(f"no cells read from {path}")
signatures = Signatures(read_functions(args.liberty))
base_numbers = signatures.evaluate(base)
new_numbers = signatures.evaluate(new)
base_support = Signatures.supports(base)
new_support = Signatures.supports(new)
new_leaves = {("cell", inst, pin) for inst in new.master if inst not in base.master for pin in ("Q", "Q_N")}


def same_function(base_net, new_net):
    if new_support[new_net] & new_leaves:
        return False
    return base_numbers[base_net] == new_numbers[new_net] and base_support[base_net] == new_support[new_net]


# inputs of registers, memories and clock gates whose function the revision changes, as the patch finds them
changed = []
for inst in sorted(new.master):
    if inst not in base.master or not (new.is_sequential(inst) or new.is_macro(inst) or new.is_clock_gate(inst)):
        continue
    for pin, net in new.inputs(inst).items():
        if pin in ("CLK", "RESET_B", "SET_B") or net is None:
            continue
        base_net = base.pin_net.get((inst, pin))
        if base_net is None or not same_function(base_net, net):
            changed.append((inst, pin))
added = [inst for inst in sorted(new.master) if new.is_sequential(inst) and inst not in base.master]
print(f"loop nets: {len(changed)} changed inputs and {len(added)} new registers in {args.revision}")

# each new register stands in the base as a leaf of its own, so that both netlists share it
added_q = {}
for inst in added:
    base.master[inst] = new.master[inst]
    added_q[inst] = f"loop_new_{inst}"
    base.connect(inst, "Q", added_q[inst])
counter = [0]


def fresh(kind):
    counter[0] += 1
    return f"loop_{kind}_{counter[0]}"


def connect(inst, pin, net):
    base.disconnect(inst, pin)
    base.connect(inst, pin, net)


# the patch's own rewiring, each gate proved on every input that it reaches
report = []
gate_roles = {}
rewire(base, new, signatures, base_numbers, new_numbers, new_support, added_q, changed, connect, lambda name: name,
       fresh, [], [], {}, lambda inst: (0, 0), report, args.rewire_depth, Miter(read_smt_functions(args.liberty)),
       gate_roles, True)
rewired = [line.split()[1:4:2] for line in report if line.startswith("  rewired ")]


# registers whose D inputs a net reaches through logic
def reached(net, seen):
    found = set()
    for inst, pin in base.loads(net):
        if inst == "PIN":
            continue
        if base.is_sequential(inst) or base.is_macro(inst) or base.is_clock_gate(inst):
            if pin == "D":
                found.add(inst)
            continue
        if inst in seen:
            continue
        seen.add(inst)
        for out_pin, kind in lef_pins[base.master[inst]].items():
            if kind == "OUTPUT" and (inst, out_pin) in base.pin_net:
                found |= reached(base.pin_net[(inst, out_pin)], seen)
    return found


nets = {role: [] for role in roles}
for net, gate in rewired:
    output = next(base.pin_net[(gate, pin)] for pin, kind in lef_pins[base.master[gate]].items()
                  if kind == "OUTPUT" and (gate, pin) in base.pin_net)
    registers = reached(output, set())
    names = []
    for role, patterns in roles.items():
        count = sum(1 for inst in registers if any(fnmatch.fnmatchcase(inst, pattern) for pattern in patterns))
        if count:
            nets[role].append(net)
            names.append(f"{role} ({count} registers)")
    print(f"loop nets: {net} gated by the patch mends the D inputs of {len(registers)} registers: "
          f"{', '.join(names) or 'none of the loop roles'}")

for role, found in nets.items():
    if len(found) != 1:
        fail(f"{len(found)} nets mended into the D inputs of {' '.join(roles[role])} ({role}), expected exactly one")
    print(f"loop nets: {role} {found[0]}")

with open(args.output, "w") as out:
    out.write(f"# written by scripts/loop_nets.py from {args.base} against {args.revision}\n")
    out.write("set spare_loop_nets {" + " ".join(f"{role} {{{nets[role][0]}}}" for role in roles) + "}\n")
