#!/usr/bin/env python3
"""Write the core and die outline for a target utilization, from the synthesized netlist."""
import argparse
import math

import netlist_area

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--utilization", type=float, default=0.52)
parser.add_argument("--aspect", type=float, default=1.6, help="width over height")
parser.add_argument("--margin", type=float, default=10.0, help="least distance from die edge to core, um")
parser.add_argument("--settings", action="append", default=[],
                    help="flow settings, the level's last; a frozen outline there is kept, the last file's where several set it")
args = parser.parse_args()


def frozen(paths):
    values = {}
    for path in paths:
        for line in open(path):
            words = line.replace("{", " ").replace("}", " ").split()
            if len(words) == 4 and words[0] == "set" and words[1] in ("frozen_die", "frozen_core"):
                values[words[1]] = (float(words[2]), float(words[3]))
    return values if len(values) == 2 else None


area = netlist_area.summary(args.netlist)

# standard cells as scan flops, plus the memories, over the core
placed = area["scan_area"] + area["macro_area"]
core_area = placed / args.utilization
height = math.sqrt(core_area / args.aspect)
rows = math.ceil(height / ROW_HEIGHT)
sites = math.ceil(core_area / (rows * ROW_HEIGHT) / SITE_WIDTH)
core_width = round(sites * SITE_WIDTH, 3)
core_height = round(rows * ROW_HEIGHT, 3)
utilization = placed / (core_width * core_height)

# the core corner sits on the site and row grid
margin_x = round(math.ceil(args.margin / SITE_WIDTH) * SITE_WIDTH, 3)
margin_y = round(math.ceil(args.margin / ROW_HEIGHT) * ROW_HEIGHT, 3)

# after the freeze the outline stays, and only the utilization follows the netlist
held = frozen(args.settings)
if held:
    core_width, core_height = held["frozen_core"]
    margin_x = round((held["frozen_die"][0] - core_width) / 2, 3)
    margin_y = round((held["frozen_die"][1] - core_height) / 2, 3)
    rows = round(core_height / ROW_HEIGHT)
    sites = round(core_width / SITE_WIDTH)
    utilization = placed / (core_width * core_height)

with open(args.output, "w") as out:
    out.write(f"# {area['cells']} cells ({area['flops']} flops) and {area['macros']} memories\n")
    out.write(f"# standard cells {area['std_area']:.0f} um2, as scan flops {area['scan_area']:.0f} um2, memories {area['macro_area']:.0f} um2\n")
    out.write(f"# utilization {100 * utilization:.2f} %\n")
    out.write(f"set core_width {core_width}\n")
    out.write(f"set core_height {core_height}\n")
    out.write(f"set core_margin_x {margin_x}\n")
    out.write(f"set core_margin_y {margin_y}\n")
    out.write(f"set die_width {round(core_width + 2 * margin_x, 3)}\n")
    out.write(f"set die_height {round(core_height + 2 * margin_y, 3)}\n")
print(f"core {core_width} x {core_height} um, {rows} rows of {sites} sites, utilization {100 * utilization:.2f} %")
