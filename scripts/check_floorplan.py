#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

from items import Items

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEF_FILES = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(KIT, "sg13g2_sram", "lef", name + ".lef")
    for name in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist",
                 "RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist")]
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}

# targets of the floorplan and scan plan
TARGETS = {"utilization": 0.52, "aspect": 1.6, "macro_halo": 20.0, "macro_spacing": 40.0,
           "core_chains": 8, "max_chain_length": 1350, "signal_layers": "Metal1-Metal5",
           "pin_supply_layer": "TopMetal1"}
# the placed cells and memories over the core, at most
MAX_PLACED_UTILIZATION = 0.60
UTILIZATION_TOLERANCE = 0.005
# a level's own figures in place of the released plan's: the compact derivative's cells with scan flops and memories
# fill about 65% of its smaller core at the floorplan, and the routed cells about 70% (62% of the rows that the flow
# cuts); its rows may hold at most 66% of standard cells (doc/floorplan.rst)
LEVEL_TARGETS = {
    "ptk_compact": {"utilization": 0.65, "utilization_tolerance": 0.01, "max_placed_utilization": 0.72,
                    "max_rows_utilization": 0.66},
}
ROWS = {  # memory master: (edge, orientation in DEF)
    "RM_IHPSG13_1P_512x64_c2_bm_bist": None,
    "RM_IHPSG13_2P_256x16_c2_bm_bist": ("south", "FS"),
    "RM_IHPSG13_1P_512x32_c2_bm_bist": ("north", "N"),
}

items = Items()


def read_settings(path):
    values = {}
    for line in open(path):
        found = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if found:
            values[found.group(1)] = found.group(2).strip("{}")
    return values


def lef_sizes():
    sizes = {}
    for path in LEF_FILES:
        macro = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def def_sections(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        found = re.search(r"\n%s \d+ ;(.*?)\nEND %s" % (name, name), text, re.S)
        return [entry.strip() for entry in found.group(1).split(";") if entry.strip()] if found else []

    return units, die, section("COMPONENTS"), section("PINS"), section("NETS"), text


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--settings", action="append", required=True, help="flow settings, the level's last, which win")
parser.add_argument("--level", default="ptk", help="the level, whose own figures replace the released plan's")
parser.add_argument("--limits", help="the level's locked limits, whose die_area_um2 goal the die must meet")
parser.add_argument("--outline", required=True)
parser.add_argument("--pending", default="tb/pending")
parser.add_argument("--base", help="DEF whose memory places and orientations the layout must keep")
args = parser.parse_args()

# settings, the last file's value of each
settings = {}
for path in args.settings:
    settings.update(read_settings(path))
level_targets = LEVEL_TARGETS.get(args.level, {})
TARGETS.update({key: value for key, value in level_targets.items() if key in TARGETS})
utilization_tolerance = level_targets.get("utilization_tolerance", UTILIZATION_TOLERANCE)
max_placed = level_targets.get("max_placed_utilization", MAX_PLACED_UTILIZATION)
max_rows = level_targets.get("max_rows_utilization")
for key, target in TARGETS.items():
    value = settings.get(key)
    item = f"setting_{key}"
    if value is None:
        items.check(item, False, f"{key} is not set")
    elif isinstance(target, str):
        items.check(item, value == target, f"{key} is {value}, target {target}")
    elif key in ("macro_halo", "macro_spacing"):
        items.check(item, float(value) >= target, f"{key} is {value}, at least {target}")
    elif key == "max_chain_length":
        items.check(item, int(value) <= target, f"{key} is {value}, at most {target}")
    else:
        items.check(item, abs(float(value) - target) <= 1e-9, f"{key} is {value}, target {target}")
for key in ("pin_hor_layer", "pin_ver_layer"):
    items.check("setting_pin_layers", settings.get(key) in SIGNAL_LAYERS, f"{key} is {settings.get(key)}, within Metal1 to Metal5")

# outline
outline = read_settings(args.outline)
core_width, core_height = float(outline["core_width"]), float(outline["core_height"])
items.check("outline_aspect", abs(core_width / core_height - TARGETS["aspect"]) <= 0.01 * TARGETS["aspect"],
            f"core {core_width} x {core_height} um, aspect {core_width / core_height:.3f}, target {TARGETS['aspect']}")
found = re.search(r"# utilization ([\d.]+) %", open(args.outline).read())
items.check("outline_utilization", bool(found) and abs(float(found.group(1)) / 100 - TARGETS["utilization"]) <= utilization_tolerance,
            f"utilization {found.group(1) if found else 'missing'} % at the floorplan, target {100 * TARGETS['utilization']:.0f} % "
            f"within {100 * utilization_tolerance:.1f}")

sizes = lef_sizes()
units, die, components, pins, nets, text = def_sections(args.def_file)
die_width, die_height = die[2] - die[0], die[3] - die[1]
items.check("outline_die", abs(die_width - core_width - 2 * float(outline["core_margin_x"])) <= 0.01 and abs(die_height - core_height - 2 * float(outline["core_margin_y"])) <= 0.01,
            f"die {die_width:.2f} x {die_height:.2f} um against {args.outline}")
# the die against the locked goal of the level's outline
if args.limits:
    goals = [goal for goal in tomllib.load(open(args.limits, "rb")).get("goal", []) if goal.get("figure") == "die_area_um2"]
    area = die_width * die_height
    if len(goals) != 1:
        items.check("outline_goal", False, f"{args.limits} has {len(goals)} die_area_um2 goals, not one")
    else:
        low, high = goals[0].get("min", 0.0), goals[0].get("max", float("inf"))
        items.check("outline_goal", low <= area <= high,
                    f"die {die_width:.2f} x {die_height:.2f} um, {area:,.0f} um2, against the goal "
                    f"{'at least ' + format(low, ',') + ' and ' if low else ''}at most {high:,} um2 of {args.limits}")
rows = [tuple(int(value) / units for value in row) for row in
        re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
heights = sorted({row[1] for row in rows})
row_height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0.0)
if rows:
    row_box = (min(row[0] for row in rows), heights[0],
               max(row[0] + row[2] * units * row[3] for row in rows), heights[-1] + row_height)
    good = all(abs(found - wanted) <= 0.01 for found, wanted in zip(row_box, (
        float(outline["core_margin_x"]), float(outline["core_margin_y"]),
        float(outline["core_margin_x"]) + core_width, float(outline["core_margin_y"]) + core_height)))
    items.check("outline_core", good, f"rows span {row_box[2] - row_box[0]:.2f} x {row_box[3] - row_box[1]:.2f} um from "
                f"({row_box[0]:.2f}, {row_box[1]:.2f}) against {args.outline}")
else:
    items.check("outline_core", False, f"{args.def_file} has no rows")
    row_box = (0.0, 0.0, 0.0, 0.0)
frozen_die = [float(value) for value in settings.get("frozen_die", "").split()]
frozen_core = [float(value) for value in settings.get("frozen_core", "").split()]
found_sizes = [die_width, die_height, row_box[2] - row_box[0], row_box[3] - row_box[1]]
good = len(frozen_die + frozen_core) == 4 and all(abs(found - wanted) <= 0.01 for found, wanted in zip(found_sizes, frozen_die + frozen_core))
items.check("outline_frozen", good, f"die {die_width:.2f} x {die_height:.2f} um and core {found_sizes[2]:.2f} x {found_sizes[3]:.2f} um, "
            f"frozen at die {' x '.join(f'{value:.2f}' for value in frozen_die) or 'unset'} and core {' x '.join(f'{value:.2f}' for value in frozen_core) or 'unset'}")

# components
cells = {}
for entry in components:
    found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
    items.check("placement_placed", bool(found), f"{len(components)} components placed" if found else f"component not placed: {entry[:80]}")
    if not found:
        continue
    name, master, x, y, orientation = found.groups()
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x) / units, int(y) / units
    cells[name.replace("\\", "")] = {"master": master, "box": (x, y, x + width, y + height), "orient": orientation}

memories = {name: cell for name, cell in cells.items() if cell["master"].startswith("RM_IHPSG13")}
standard = {name: cell for name, cell in cells.items() if not cell["master"].startswith("RM_IHPSG13")}
items.check("memory_count", len(memories) == 8, f"{len(memories)} memories placed, target 8")

core = (float(outline["core_margin_x"]), float(outline["core_margin_y"]),
        float(outline["core_margin_x"]) + core_width, float(outline["core_margin_y"]) + core_height)
placed_area = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in cells.values() if not c["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
utilization = placed_area / (core_width * core_height)
items.check("placement_utilization", utilization <= max_placed, f"placed utilization {100 * utilization:.1f} %, at most {100 * max_placed:.0f} %")
# standard cells over the rows that the flow cut, where the halos end the rows
row_area = sum(int(count) * int(step) / units * row_height for count, step in
               re.findall(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M))
standard_area = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in cells.values()
                    if not c["master"].startswith(("sg13g2_fill", "sg13g2_decap", "RM_IHPSG13")))
rows_utilization = standard_area / row_area if row_area else float("inf")
if max_rows is not None:
    items.check("placement_rows_utilization", rows_utilization <= max_rows,
                f"standard cells {standard_area / 1e6:.3f} mm2 on rows of {row_area / 1e6:.3f} mm2, {100 * rows_utilization:.1f} %, at most {100 * max_rows:.0f} %")

# memory rows, orientation, spacing and halos
halo = float(settings.get("macro_halo", 20))
spacing = float(settings.get("macro_spacing", 40))
middle = (core[1] + core[3]) / 2
for name, cell in memories.items():
    x0, y0, x1, y1 = cell["box"]
    edge = "south" if y0 - core[1] < halo else "north" if core[3] - y1 < halo else "middle"
    master = cell["master"]
    if master == "RM_IHPSG13_1P_512x64_c2_bm_bist":
        expected = ("south", "FS") if y0 < middle else ("north", "N")
    elif master == "RM_IHPSG13_1P_256x48_c2_bm_bist":
        expected = ("middle", "FS" if y0 < middle else "N")
    else:
        expected = ROWS[master]
    items.check("memory_rows", (edge, cell["orient"]) == expected,
                "every memory in its row and orientation" if (edge, cell["orient"]) == expected else
                f"{name} in the {edge} row, orientation {cell['orient']}, not {expected[0]} row, {expected[1]}")
    if master == "RM_IHPSG13_1P_512x32_c2_bm_bist":
        items.check("memory_history_east", core[2] - x1 <= halo, f"history {max(core[2] - x1, 0.0):.1f} um from the east edge of the core, at most {halo}")
names = sorted(memories)
for index, first in enumerate(names):
    for second in names[index + 1:]:
        a, b = memories[first]["box"], memories[second]["box"]
        gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
        items.check("memory_spacing", gap >= spacing - 1e-6,
                    f"every pair of memories at least {spacing} um apart" if gap >= spacing - 1e-6 else f"{first} and {second} {gap:.2f} um apart, under {spacing}")
lists = sorted((cell["box"] for cell in memories.values() if cell["master"] == "RM_IHPSG13_1P_256x48_c2_bm_bist"), key=lambda box: box[1])
items.check("memory_lists_stacked", len(lists) == 2 and abs(lists[0][0] - lists[1][0]) <= 1e-6 and lists[1][1] >= lists[0][3],
            "the blob lists stand one above the other")
intruders = 0
for cell in standard.values():
    x0, y0, x1, y1 = cell["box"]
    for memory in memories.values():
        m0, n0, m1, n1 = memory["box"]
        if x0 < m1 + halo and x1 > m0 - halo and y0 < n1 + halo and y1 > n0 - halo:
            intruders += 1
            break
items.check("memory_halo", intruders == 0, f"{intruders} standard cells inside a memory's {halo} um halo")

# memories where the base has them
if args.base:
    base_places = {}
    for entry in def_sections(args.base)[2]:
        found = re.match(r"-\s+(\S+)\s+(RM_IHPSG13\w+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            base_places[found.group(1).replace("\\", "")] = (int(found.group(3)) / units, int(found.group(4)) / units, found.group(5))
    for name in sorted(set(base_places) | set(memories)):
        place = (memories[name]["box"][0], memories[name]["box"][1], memories[name]["orient"]) if name in memories else None
        good = place == base_places.get(name)
        items.check("memory_frozen", good, f"{len(base_places)} memories at the places and orientations of {args.base}" if good else
                    f"{name} at {place}, in {args.base} at {base_places.get(name)}")

# pins: side, band and layer
sides = {}
for entry in pins:
    name = re.match(r"-\s+(\S+)", entry).group(1).replace("\\", "")
    layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
    placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
    if "USE POWER" in entry or "USE GROUND" in entry:
        good = not layer or layer.group(1) == TARGETS["pin_supply_layer"]
        items.check("pin_supply_layer", good, f"supply pins on {TARGETS['pin_supply_layer']}" if good else f"supply pin {name} on {layer.group(1)}")
        continue
    if not layer or not placed:
        items.check("pin_placed", False, f"{name} not placed")
        continue
    x, y = int(placed.group(1)) / units, int(placed.group(2)) / units
    distance, side = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))
    items.check("pin_placed", distance <= 1.0, "every signal pin placed on the die's edge" if distance <= 1.0 else
                f"{name} {distance:.1f} um inside the {side} edge of the die")
    sides[name] = (side, x, y, layer.group(1))
    good = layer.group(1) in SIGNAL_LAYERS and layer.group(1) == settings.get("pin_hor_layer" if side in ("west", "east") else "pin_ver_layer")
    items.check("pin_layers", good, "signal pins on the settings' layer of their edge" if good else f"{name} on {layer.group(1)} at the {side} edge")
for name, (side, x, y, layer) in sides.items():
    if name.startswith("s_axis_"):
        expected, band = "west", abs(y - die_height / 2) < die_height / 6
    elif name.startswith("m_axis_"):
        expected, band = "east", abs(y - die_height / 2) < die_height / 6
    elif name.startswith("ahb_") or name in ("clk_fabric", "rst_fabric_n"):
        expected, band = "north", x > die_width / 2
    elif name in ("clk_core", "rst_core_n"):
        expected, band = "south", True
    elif name.startswith("scan_"):
        expected, band = "west", y < die_height / 2
    else:
        items.check("pin_sides", False, f"{name} has no side in the pin plan")
        continue
    good = side == expected and band
    items.check("pin_sides", good, "every signal pin in its band of its edge" if good else f"{name} at the {side} edge ({x:.1f}, {y:.1f}), outside its place on the {expected} edge")

# scan chains, traced through SCD and Q
net_of_pin = {}
pins_of_net = defaultdict(list)
for entry in nets:
    name = re.match(r"-\s+(\S+)", entry).group(1)
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
        instance = instance.replace("\\", "")
        net_of_pin[(instance, pin)] = name
        pins_of_net[name].append((instance, pin))
scan_flops = {name for name, cell in standard.items() if cell["master"].startswith("sg13g2_sdf")}
plain_flops = [name for name, cell in standard.items() if re.match(r"sg13g2_df", cell["master"])]
items.check("scan_flops", not plain_flops, f"{len(scan_flops)} scan flops" if not plain_flops else f"{len(plain_flops)} flops are not scan flops, such as {plain_flops[0]}")


def clock_port(flop):
    net = net_of_pin.get((flop, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        for instance, pin in pins_of_net[net]:
            if instance == "PIN":
                return pin
        drivers = [(instance, pin) for instance, pin in pins_of_net[net] if pin in ("GCLK", "X", "Y")]
        if not drivers:
            return None
        instance = drivers[0][0]
        net = net_of_pin.get((instance, "CLK")) or net_of_pin.get((instance, "A"))
    return None


def scan_loads(net):
    """SCD pins and ports that a net reaches, through the buffers, inverters and hold delay cells that repair added."""
    found, ports, seen, frontier = [], [], set(), [net]
    while frontier:
        net = frontier.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        for instance, pin in pins_of_net[net]:
            if instance == "PIN":
                ports.append(pin)
            elif pin == "SCD":
                found.append(instance)
            elif pin == "A" and re.match(r"sg13g2_(buf_|inv_|dlygate|dlyb)", standard.get(instance, {}).get("master", "")):
                frontier.append(net_of_pin.get((instance, "X")) or net_of_pin.get((instance, "Y")))
    return found, ports


chained = set()
lengths = []
for index in range(TARGETS["core_chains"] + 1):
    net = net_of_pin.get(("PIN", f"scan_in[{index}]"))
    chain = []
    ends = False
    while net is not None:
        following, ports = scan_loads(net)
        if f"scan_out[{index}]" in ports:
            ends = True
            break
        if len(following) != 1 or following[0] in chained:
            items.check("scan_chain_path", False, f"chain {index} forks, stops or loops after {chain[-1] if chain else 'its input'}")
            break
        flop = following[0]
        chain.append(flop)
        chained.add(flop)
        net = net_of_pin.get((flop, "Q"))
    items.check("scan_chain_path", bool(chain) and ends,
                f"{TARGETS['core_chains'] + 1} chains each run from scan_in to scan_out" if chain and ends else f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
    if not chain or not ends:
        continue
    lengths.append(len(chain))
    last_stage = re.search(r"(sync|reset)\w*[./]stage1\b", chain[-1])
    items.check("scan_chain_end", not last_stage, "no chain ends on a synchroniser's first stage" if not last_stage else f"chain {index} ends on a synchroniser's first stage, {chain[-1]}")
    clocks = {clock_port(flop) for flop in chain}
    expected = {"clk_fabric"} if index == TARGETS["core_chains"] else {"clk_core"}
    items.check("scan_chain_clock", clocks == expected,
                "chains 0 to 7 on clk_core, chain 8 on clk_fabric" if clocks == expected else f"chain {index} is clocked by {sorted(map(str, clocks))}, not {sorted(expected)}")
if lengths:
    longest = max(lengths[:TARGETS["core_chains"]])
    items.check("scan_chain_length", longest <= TARGETS["max_chain_length"],
                f"{longest:,} flops in the longest core chain against {TARGETS['max_chain_length']:,}")
if len(lengths) == TARGETS["core_chains"] + 1:
    core_lengths = lengths[:-1]
    items.check("scan_chain_balance", max(core_lengths) - min(core_lengths) <= 1, f"core chains of {min(core_lengths)} to {max(core_lengths)} flops")
else:
    items.check("scan_chain_balance", False, f"{len(lengths)} chains traced, not {TARGETS['core_chains'] + 1}")
items.check("scan_unchained", not scan_flops - chained, f"{len(scan_flops - chained)} scan flops on no chain")

# signal wires above Metal5 (the placed design has only supply wires, but a routed DEF is checked alike)
signal_wires = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
high = bool(signal_wires and re.search(r"\b(TopMetal1|TopMetal2)\b", signal_wires.group(1)))
items.check("routing_layers", not high, "no signal wire above Metal5" if not high else "signal wires above Metal5")

print(f"die {die_width:.2f} x {die_height:.2f} um ({die_width * die_height / 1e6:.3f} mm2), core {core_width:.2f} x {core_height:.2f} um "
      f"({core_width * core_height / 1e6:.3f} mm2), placed utilization {100 * utilization:.1f} %, "
      f"standard cells on the rows {100 * rows_utilization:.1f} % ({standard_area / 1e6:.3f} of {row_area / 1e6:.3f} mm2)")
print(f"chains: {' '.join(map(str, lengths))}")
unlisted = items.judge(args.pending)
if unlisted:
    print(f"FAIL floorplan and scan targets: {unlisted} failing items that {args.pending} does not list")
    sys.exit(1)
print("PASS floorplan and scan targets, open items aside")
