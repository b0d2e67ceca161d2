#!/usr/bin/env python3
"""Writes a revision DEF for the spare check from a base DEF: each used spare drives a new net that takes an input of
some base cells. Only the connections of the NETS section change."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from spare_data import CONNECTION, Layout, lef_macros, read_listing  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--use", action="append", default=[], metavar="TYPE:REGION:COUNT",
                    help="spares to use, REGION tracker, other or any, COUNT a number or a percentage of those there; "
                         "the first by name are taken")
parser.add_argument("--rewire", type=int, default=0, help="base cells whose first input moves onto a used spare's output")
parser.add_argument("--output", required=True)
args = parser.parse_args()

_, spares = read_listing(args.spares)
base = Layout(args.base)
macros = lef_macros()

# spares to use
used = []
for request in args.use:
    spare_type, region, count = request.split(":")
    pool = sorted((spare for spare in spares if spare["type"] == spare_type and region in ("any", spare["region"])
                   and spare not in used), key=lambda spare: spare["name"])
    number = -(-len(pool) * int(count[:-1]) // 100) if count.endswith("%") else int(count)
    if len(pool) < number:
        sys.exit(f"spare_revision_def: {count} {spare_type} asked for in {region}, {len(pool)} there")
    used += pool[:number]

new_nets = []
for number, spare in enumerate(used):
    outputs = [pin for pin, direction in macros[spare["master"]]["pins"].items() if direction == "OUTPUT"]
    new_nets.append([f"revision_net_{number}", [(spare["name"], outputs[0])]])

# base cells to rewire, spread over the design by taking every n-th candidate by name
candidates = []
for name, (master, *_) in sorted(base.cells.items()):
    if name.startswith("spare_") or master not in macros or not master.startswith("sg13g2_"):
        continue
    inputs = [pin for pin, direction in macros[master]["pins"].items()
              if direction == "INPUT" and pin not in ("CLK", "GATE", "RESET_B", "SCE") and (name, pin) in base.nets]
    if inputs:
        candidates.append((name, inputs[0]))
if args.rewire and not new_nets:
    sys.exit("spare_revision_def: cells to rewire but no spare used")
if len(candidates) < args.rewire:
    sys.exit(f"spare_revision_def: {args.rewire} cells to rewire, {len(candidates)} candidates")
stride = max(1, len(candidates) // max(1, args.rewire))
moved = set()
for number, pin in enumerate(candidates[::stride][:args.rewire]):
    new_nets[number % len(new_nets)][1].append(pin)
    moved.add(pin)

# the base's text with the moved pins taken off their nets and the new nets appended
text = open(args.base).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
lines = text[start:end].split("\n")
for index, line in enumerate(lines):
    stripped = line.lstrip()
    if stripped.startswith("- ") or stripped.startswith("("):
        lines[index] = CONNECTION.sub(lambda found: "" if found.groups() in moved else found.group(0), line)
count = int(re.match(r"\nNETS (\d+) ;", text[start:]).group(1))
lines[1] = lines[1].replace(f"NETS {count} ;", f"NETS {count + len(new_nets)} ;")
for name, pins in new_nets:
    lines.append(f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + " + USE SIGNAL ;")
with open(args.output, "w") as output:
    output.write(text[:start] + "\n".join(lines) + text[end:])
print(f"{args.output}: {len(used)} spares used, {len(moved)} base cells rewired")
