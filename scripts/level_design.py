#!/usr/bin/env python3
"""Writes a level's design description: DESIGN with clk_core's period and target set to the level's core period,
read from its period file (constraints/period_LEVEL.sdc), so that the bench and the power run apply it."""
import argparse
import json
import re
import sys

PERIOD = re.compile(r"^\s*set\s+core_period\s+([0-9.]+)\s*$")

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("period_file")
parser.add_argument("output")
args = parser.parse_args()

periods = [float(found.group(1)) for found in map(PERIOD.match, open(args.period_file)) if found]
if len(periods) != 1:
    sys.exit(f"FAIL level_design: {args.period_file} sets core_period {len(periods)} times, not once")
design = json.load(open(args.design))
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(clocks) != 1:
    sys.exit(f"FAIL level_design: {args.design} has {len(clocks)} clk_core entries, not one")
clocks[0]["period_ns"] = clocks[0]["target_ns"] = periods[0]
with open(args.output, "w") as out:
    json.dump(design, out, indent=1)
    out.write("\n")
print(f"level_design: {args.output}, clk_core at {periods[0]} ns from {args.period_file}")
