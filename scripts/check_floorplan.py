#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEF_FILES = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(KIT, "sg13g2_sram", "lef", name + ".lef")
    for name in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist",
                 "RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist")]
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}

# targets of the floorplan and scan plan
TARGETS = {"utilization": 0.52, "aspect": 1.6, "macro_halo": 20.0, "macro_spacing": 40.0,
           "core_chains": 8, "max_chain_length": 1000, "signal_layers": "Metal1-Metal5",
           "pin_supply_layer": "TopMetal1"}
ROWS = {  # memory master: (edge, orientation in DEF)
    "RM_IHPSG13_1P_512x64_c2_bm_bist": None,
    "RM_IHPSG13_2P_256x16_c2_bm_bist": ("south", "FS"),
    "RM_IHPSG13_1P_512x32_c2_bm_bist": ("north", "N"),
}

failures = []


def fail(text):
    failures.append(text)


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
parser.add_argument("--settings", required=True)
parser.add_argument("--outline", required=True)
args = parser.parse_args()

# settings
settings = read_settings(args.settings)
for key, target in TARGETS.items():
    value = settings.get(key)
    if value is None:
        fail(f"settings: {key} is not set")
    elif isinstance(target, str):
        if value != target:
            fail(f"settings: {key} is {value}, not {target}")
    elif key in ("macro_halo", "macro_spacing"):
        if float(value) < target:
            fail(f"settings: {key} is {value}, under {target}")
    elif key == "max_chain_length":
        if int(value) > target:
            fail(f"settings: {key} is {value}, over {target}")
    elif abs(float(value) - target) > 1e-9:
        fail(f"settings: {key} is {value}, not {target}")
for key in ("pin_hor_layer", "pin_ver_layer"):
    if settings.get(key) not in SIGNAL_LAYERS:
        fail(f"settings: {key} is {settings.get(key)}, outside Metal1 to Metal5")

# outline
outline = read_settings(args.outline)
core_width, core_height = float(outline["core_width"]), float(outline["core_height"])
if abs(core_width / core_height - TARGETS["aspect"]) > 0.01 * TARGETS["aspect"]:
    fail(f"outline: aspect {core_width / core_height:.3f}, not {TARGETS['aspect']}")
found = re.search(r"# utilization ([\d.]+) %", open(args.outline).read())
if not found or abs(float(found.group(1)) / 100 - TARGETS["utilization"]) > 0.005:
    fail(f"outline: utilization {found.group(1) if found else 'missing'} %, not {100 * TARGETS['utilization']:.0f} %")

sizes = lef_sizes()
units, die, components, pins, nets, text = def_sections(args.def_file)
die_width, die_height = die[2] - die[0], die[3] - die[1]
if abs(die_width - core_width - 2 * float(outline["core_margin_x"])) > 0.01 or abs(die_height - core_height - 2 * float(outline["core_margin_y"])) > 0.01:
    fail(f"outline: die {die_width} x {die_height} does not match {args.outline}")

# components
cells = {}
for entry in components:
    found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
    if not found:
        fail(f"def: component not placed: {entry[:80]}")
        continue
    name, master, x, y, orientation = found.groups()
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x) / units, int(y) / units
    cells[name.replace("\\", "")] = {"master": master, "box": (x, y, x + width, y + height), "orient": orientation}

memories = {name: cell for name, cell in cells.items() if cell["master"].startswith("RM_IHPSG13")}
standard = {name: cell for name, cell in cells.items() if not cell["master"].startswith("RM_IHPSG13")}
if len(memories) != 8:
    fail(f"memories: {len(memories)} placed, not 8")

core = (float(outline["core_margin_x"]), float(outline["core_margin_y"]),
        float(outline["core_margin_x"]) + core_width, float(outline["core_margin_y"]) + core_height)
placed_area = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in cells.values() if not c["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
utilization = placed_area / (core_width * core_height)
if utilization > 0.60:
    fail(f"placement: utilization {100 * utilization:.1f} %, over 60 %")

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
    if (edge, cell["orient"]) != expected:
        fail(f"memory {name}: {edge} row, orientation {cell['orient']}, not {expected[0]} row, {expected[1]}")
    if master == "RM_IHPSG13_1P_512x32_c2_bm_bist" and core[2] - x1 > halo:
        fail(f"memory {name}: history is not at the east end")
names = sorted(memories)
for index, first in enumerate(names):
    for second in names[index + 1:]:
        a, b = memories[first]["box"], memories[second]["box"]
        gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
        if gap < spacing - 1e-6:
            fail(f"memories {first} and {second}: {gap:.2f} um apart, under {spacing}")
lists = sorted((cell["box"] for cell in memories.values() if cell["master"] == "RM_IHPSG13_1P_256x48_c2_bm_bist"), key=lambda box: box[1])
if len(lists) == 2 and (abs(lists[0][0] - lists[1][0]) > 1e-6 or lists[1][1] < lists[0][3]):
    fail("memories: the blob lists are not one above the other")
intruders = 0
for cell in standard.values():
    x0, y0, x1, y1 = cell["box"]
    for memory in memories.values():
        m0, n0, m1, n1 = memory["box"]
        if x0 < m1 + halo and x1 > m0 - halo and y0 < n1 + halo and y1 > n0 - halo:
            intruders += 1
            break
if intruders:
    fail(f"halos: {intruders} standard cells inside a memory's {halo} um halo")

# pins: side, band and layer
sides = {}
for entry in pins:
    name = re.match(r"-\s+(\S+)", entry).group(1).replace("\\", "")
    layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
    placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
    if "USE POWER" in entry or "USE GROUND" in entry:
        if layer and layer.group(1) != TARGETS["pin_supply_layer"]:
            fail(f"pin {name}: supply pin on {layer.group(1)}")
        continue
    if not layer or not placed:
        fail(f"pin {name}: not placed")
        continue
    x, y = int(placed.group(1)) / units, int(placed.group(2)) / units
    side = "west" if x <= die[0] + 1 else "east" if x >= die[2] - 1 else "south" if y <= die[1] + 1 else "north"
    sides[name] = (side, x, y, layer.group(1))
    if layer.group(1) not in SIGNAL_LAYERS:
        fail(f"pin {name}: on {layer.group(1)}, outside Metal1 to Metal5")
    if layer.group(1) != settings.get("pin_hor_layer" if side in ("west", "east") else "pin_ver_layer"):
        fail(f"pin {name}: on {layer.group(1)} at the {side} edge")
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
        fail(f"pin {name}: no side in the pin plan")
        continue
    if side != expected or not band:
        fail(f"pin {name}: at the {side} edge ({x:.1f}, {y:.1f}), outside its place on the {expected} edge")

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
if plain_flops:
    fail(f"scan: {len(plain_flops)} flops are not scan flops, such as {plain_flops[0]}")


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
    """SCD pins and ports that a net reaches, through buffers and inverters that repair added."""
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
            elif pin == "A" and re.match(r"sg13g2_(buf|inv)_", standard.get(instance, {}).get("master", "")):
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
            fail(f"scan: chain {index} forks, stops or loops after {chain[-1] if chain else 'its input'}")
            break
        flop = following[0]
        chain.append(flop)
        chained.add(flop)
        net = net_of_pin.get((flop, "Q"))
    if not chain or not ends:
        fail(f"scan: chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        continue
    lengths.append(len(chain))
    if len(chain) > TARGETS["max_chain_length"]:
        fail(f"scan: chain {index} holds {len(chain)} flops, over {TARGETS['max_chain_length']}")
    if re.search(r"(sync|reset)\w*[./]stage1\b", chain[-1]):
        fail(f"scan: chain {index} ends on a synchroniser's first stage, {chain[-1]}")
    clocks = {clock_port(flop) for flop in chain}
    expected = {"clk_fabric"} if index == TARGETS["core_chains"] else {"clk_core"}
    if clocks != expected:
        fail(f"scan: chain {index} is clocked by {sorted(map(str, clocks))}, not {sorted(expected)}")
if len(lengths) == TARGETS["core_chains"] + 1:
    core_lengths = lengths[:-1]
    if max(core_lengths) - min(core_lengths) > 1:
        fail(f"scan: core chains are not balanced, {min(core_lengths)} to {max(core_lengths)} flops")
if scan_flops - chained:
    fail(f"scan: {len(scan_flops - chained)} scan flops are on no chain")

# signal wires above Metal5 (the placed design has only supply wires, but a routed DEF is checked alike)
signal_wires = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
if signal_wires and re.search(r"\b(TopMetal1|TopMetal2)\b", signal_wires.group(1)):
    fail("routing: signal wires above Metal5")

print(f"die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um, placed utilization {100 * utilization:.1f} %")
print(f"chains: {' '.join(map(str, lengths))}")
for text_line in failures:
    print(f"FAIL {text_line}")
if failures:
    sys.exit(1)
print("PASS floorplan and scan targets")
