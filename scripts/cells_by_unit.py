#!/usr/bin/env python3
"""Cells, flops and area of each unit, from a netlist whose cells carry their instance path."""
import argparse
import re
from collections import defaultdict

import netlist_area

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--output")
args = parser.parse_args()

areas = netlist_area.liberty_areas()
units = defaultdict(lambda: {"cells": 0, "flops": 0, "area": 0.0, "scan_area": 0.0})
for master, name in netlist_area.instances(args.netlist):
    if master.startswith("RM_IHPSG13"):
        continue
    unit = re.split(r"[/.]", name)[0] if re.match(r"u_\w+[/.]", name) else "(top)"
    entry = units[unit]
    entry["cells"] += 1
    entry["area"] += areas[master]
    entry["scan_area"] += areas[netlist_area.SCAN_TWIN.get(master, master)]
    if master in netlist_area.SCAN_TWIN:
        entry["flops"] += 1

rows = sorted(units.items(), key=lambda item: -item[1]["cells"])
total = {key: sum(entry[key] for _, entry in rows) for key in ("cells", "flops", "area", "scan_area")}
lines = [f"{'unit':<18}{'cells':>8}{'flops':>8}{'area um2':>12}{'with scan':>12}"]
for unit, entry in rows + [("total", total)]:
    lines.append(f"{unit:<18}{entry['cells']:>8}{entry['flops']:>8}{entry['area']:>12.0f}{entry['scan_area']:>12.0f}")
text = "\n".join(lines) + "\n"
print(text, end="")
if args.output:
    with open(args.output, "w") as out:
        out.write(text)
