#!/usr/bin/env python3
"""Counts the spare cells of a routed DEF and holds them to the spare listing and the level's ceiling."""
import argparse
import re
import sys
from collections import Counter

from items import Items
from spare_data import SPARE_NAME, InputError, Layout, read_listing, read_settings

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(?:\\\S+|\S+)\s*\(", re.M)

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--spares", required=True, help="spares.tsv of the level's build")
parser.add_argument("--netlist", required=True, help="synthesized netlist, for the share of the logic cells")
parser.add_argument("--settings", required=True, help="the level's flow settings with spare_max_cells")
parser.add_argument("--pending", default="tb/pending")
args = parser.parse_args()

try:
    region, spares = read_listing(args.spares)
    layout = Layout(args.def_file, connections=False)
    settings = read_settings(args.settings)
    maximum = int(settings["spare_max_cells"])
    netlist = open(args.netlist).read()
except (InputError, OSError, KeyError, ValueError) as error:
    print(f"FAIL spare_inputs: {error}")
    sys.exit(1)

items = Items()


def judge(key, failures, summary):
    for text in failures:
        items.check(key, False, text)
    if not failures:
        items.check(key, True, summary)


# listed spares against the DEF
missing, masters, unfixed, moved = [], [], [], []
for spare in spares:
    cell = layout.cells.get(spare["name"])
    if cell is None:
        missing.append(f"{spare['name']} is listed but not in {args.def_file}")
        continue
    master, status, x, y, _ = cell
    if master != spare["master"]:
        masters.append(f"{spare['name']} is a {master}, listed as {spare['master']}")
    if status != "FIXED":
        unfixed.append(f"{spare['name']} is {status}")
    expected = (round(spare["x_um"] * layout.units), round(spare["y_um"] * layout.units))
    if status != "UNPLACED" and (x, y) != expected:
        moved.append(f"{spare['name']} at ({layout.um(x):.2f}, {layout.um(y):.2f}) um, listed at "
                     f"({spare['x_um']:.2f}, {spare['y_um']:.2f})")

# the level's own type map and the listed region
level_masters = dict(zip(*[iter(settings.get("spare_masters", "").split())] * 2))
for spare in spares:
    if level_masters.get(spare["type"]) != spare["master"]:
        masters.append(f"{spare['name']} is listed as {spare['master']}, the level's {spare['type']} is "
                       f"{level_masters.get(spare['type'], 'not a spare type')}")
regions = []
for spare in spares:
    inside = region[0] <= spare["x_um"] < region[2] and region[1] <= spare["y_um"] < region[3]
    if inside != (spare["region"] == "tracker"):
        regions.append(f"{spare['name']} at ({spare['x_um']:.2f}, {spare['y_um']:.2f}) um is listed as {spare['region']}")

# spare cells of the DEF that the listing lacks
listed = {spare["name"] for spare in spares}
ties = [name for name in layout.cells if name.startswith("spare_") and SPARE_NAME.match(name)
        and SPARE_NAME.match(name).group(2) == "tie"]
in_layout = [name for name in layout.cells if name.startswith("spare_") and name not in ties]
unlisted = sorted(f"{name} ({layout.cells[name][0]}) is not listed" for name in in_layout if name not in listed)

# counts by type, overall and over the tracker region
types = list(level_masters) or sorted({spare["type"] for spare in spares})
types += sorted({spare["type"] for spare in spares} - set(types))
overall = Counter(spare["type"] for spare in spares)
tracker = Counter(spare["type"] for spare in spares if spare["region"] == "tracker")
groups = {spare["group"] for spare in spares}
print(f"spares of {args.def_file}, tracker region ({region[0]:.2f}, {region[1]:.2f}) to ({region[2]:.2f}, {region[3]:.2f}) um")
print(f"{'type':8} {'master':18} {'all':>6} {'tracker':>8} {'other':>6}")
for spare_type in types:
    print(f"{spare_type:8} {level_masters.get(spare_type, '-'):18} {overall[spare_type]:6} {tracker[spare_type]:8} "
          f"{overall[spare_type] - tracker[spare_type]:6}")
total, in_region = sum(overall.values()), sum(tracker.values())
print(f"{'total':8} {'':18} {total:6} {in_region:8} {total - in_region:6}")
print(f"{'tie':8} {'':18} {len(ties):6}")
print(f"groups: {sum(1 for g in groups if g.startswith('t'))} over the tracker region, "
      f"{sum(1 for g in groups if g.startswith('g'))} elsewhere, "
      f"{sum(1 for spare in spares if spare['group'] == 'loop')} loop spares")

# share of the logic cells, buffers and ties aside as the planned-size check counts them
masters_in_netlist = Counter(INSTANCE.findall(netlist))
logic = sum(count for master, count in masters_in_netlist.items()
            if master.startswith("sg13g2_") and not master.startswith("sg13g2_buf_")
            and master not in ("sg13g2_tiehi", "sg13g2_tielo"))
if logic == 0:
    print(f"FAIL spare_inputs: no logic cells in {args.netlist}")
    sys.exit(1)
print(f"share: {total:,} spares to {logic:,} logic cells of {args.netlist} (buffers and ties aside), "
      f"{100 * total / logic:.2f} %")

judge("spare_missing", missing, f"all {len(spares)} listed spares are in the DEF")
judge("spare_master", masters, "every spare has its listed master, the level's for its type")
judge("spare_fixed", unfixed, "every spare is FIXED")
judge("spare_moved", moved, "every spare stands where it is listed")
judge("spare_region", regions, "every spare's region agrees with the tracker region's box")
judge("spare_unlisted", unlisted, f"no spare cell of the DEF is missing from the listing ({len(ties)} tie cells aside)")
judge("spare_total", [f"{len(in_layout):,} spare cells in the DEF, over the level's {maximum:,}"] if len(in_layout) > maximum else [],
      f"{len(in_layout):,} spare cells in the DEF, at most {maximum:,}")
sys.exit(1 if items.judge(args.pending) else 0)
