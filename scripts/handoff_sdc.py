#!/usr/bin/env python3
"""Writes the functional constraints as one file, with the project's own sourced files written in place."""
import argparse
import re

SOURCE = re.compile(r"^\s*source\s+(constraints/\S+)\s*$")


def flatten(path, drop, lines):
    for line in open(path):
        found = SOURCE.match(line)
        if found:
            flatten(found.group(1), drop, lines)
        elif not any(line.lstrip().startswith(command) for command in drop):
            lines.append(line if line.endswith("\n") else line + "\n")
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("sdc")
parser.add_argument("output")
parser.add_argument("--drop", action="append", default=[], help="leave out the lines of this command")
args = parser.parse_args()

lines = flatten(args.sdc, args.drop, [])
with open(args.output, "w") as output:
    output.writelines(lines)
print(f"handoff_sdc: {args.output}, {len(lines)} lines from {args.sdc}" + (f" without {', '.join(args.drop)}" if args.drop else ""))
