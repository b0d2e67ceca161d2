#!/usr/bin/env python3
"""Holds the synthesized cell count to the planned size, buffers and ties aside as sign-off's size check counts."""
import argparse
import re
import sys
from collections import Counter

from items import Items

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(?:\\\S+|\S+)\s*\(", re.M)


def read_settings(path):
    values = {}
    for line in open(path):
        found = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if found:
            values[found.group(1)] = found.group(2).strip("{}")
    return values


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--settings", default="flow/settings.tcl")
parser.add_argument("--pending", default="tb/pending")
args = parser.parse_args()

settings = read_settings(args.settings)
planned = int(settings["planned_cells"])
tolerance = float(settings["planned_cells_tolerance"])

masters = Counter(INSTANCE.findall(open(args.netlist).read()))
memories = sum(count for master, count in masters.items() if master.startswith("RM_IHPSG13"))
buffers = sum(count for master, count in masters.items() if master.startswith("sg13g2_buf_"))
ties = sum(count for master, count in masters.items() if master in ("sg13g2_tiehi", "sg13g2_tielo"))
standard = sum(masters.values()) - memories
logic = standard - buffers - ties
print(f"{args.netlist}: {standard:,} standard cells ({buffers:,} buffers, {ties:,} ties), {memories} memories")

items = Items()
low, high = planned * (1 - tolerance), planned * (1 + tolerance)
items.check("cell_count", low <= logic <= high,
            f"{logic:,} cells without buffers and ties, planned {planned:,} within {100 * tolerance:.0f} % ({low:,.0f} to {high:,.0f})")
unlisted = items.judge(args.pending)
sys.exit(1 if unlisted else 0)
