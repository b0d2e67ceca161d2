#!/usr/bin/env python3
"""Checks the hand-off views against the routed DEF and the committed constraints."""
import argparse
import os
import re
import sys

from handoff_sdc import Unevaluated, written_lines
from items import Items
from liberty import liberty_groups, liberty_pins

SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYER = "TopMetal1"
CLOCKS = ("clk_core", "clk_fabric")
FOOTPRINT = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")


def read_def(path):
    """Die size in um, ports with direction and use, and the nets with their connection count and wiring."""
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    corners = [float(value) / units for value in re.search(r"^DIEAREA ([^;]*);", text, re.M).group(1).replace("(", " ").replace(")", " ").split()]
    die = (max(corners[0::2]) - min(corners[0::2]), max(corners[1::2]) - min(corners[1::2]))
    ports = {}
    pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for entry in pins.split(";\n    - ")[0:]:
        found = re.search(r"- (\S+) \+ NET .*?\+ DIRECTION (\w+)(?: \+ USE (\w+))?", entry) or re.search(r"^(\S+) \+ NET .*?\+ DIRECTION (\w+)(?: \+ USE (\w+))?", entry)
        if found:
            ports[found.group(1).replace("\\", "")] = (found.group(2).lower(), (found.group(3) or "SIGNAL").upper())
    nets = {}
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for entry in body.split("\n    - ")[1:]:
        name = entry.split()[0].replace("\\", "")
        nets[name] = (len(re.findall(r"\( \S+ \S+ \)", entry)), "ROUTED" in entry)
    return die, ports, nets


def lef_pins(text):
    """{pin: (direction, use, [(layer, rectangle)])} of the abstract's macro."""
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin.group(2)).group(1).lower()
        use = re.search(r"USE (\w+)", pin.group(2)).group(1).upper()
        shapes = [(layer, tuple(map(float, rect.groups())))
                  for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT [^;]*;)+)", pin.group(2))
                  for rect in re.finditer(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rects)]
        pins[pin.group(1)] = (direction, use, shapes)
    return pins


def lef_checks(items, lef_path, die, ports):
    text = open(lef_path).read()
    size = tuple(map(float, re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M).groups()))
    items.check("lef_size", all(abs(a - b) < 0.001 for a, b in zip(size, die)), f"{size[0]} x {size[1]} um against the die's {die[0]} x {die[1]}")

    pins = lef_pins(text)
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    wrong = sorted(name for name in set(pins) & set(ports) if pins[name][0] != ports[name][0] or pins[name][1] != ports[name][1])
    items.check("lef_pins", not missing and not extra and not wrong,
                f"{len(pins)} pins against {len(ports)} ports" + "".join(f"; {label} {', '.join(names[:5])}" for label, names in
                                                                   (("missing", missing), ("extra", extra), ("direction or use differs on", wrong)) if names))

    signal_off = sorted(name for name, (_, use, shapes) in pins.items() if use == "SIGNAL" and (not shapes or any(layer not in SIGNAL_LAYERS for layer, _ in shapes)))
    items.check("lef_signal_layers", not signal_off, "every signal pin on Metal1 to Metal5" if not signal_off else f"off those layers or without shapes: {', '.join(signal_off[:5])}")

    supply = {name: shapes for name, (_, use, shapes) in pins.items() if use in ("POWER", "GROUND")}
    supply_off = sorted(name for name, shapes in supply.items() if not shapes or any(layer != SUPPLY_LAYER for layer, _ in shapes))
    items.check("lef_supply_pins", len(supply) == 2 and not supply_off,
                f"{len(supply)} supply pins ({', '.join(sorted(supply))}), {sum(len(shapes) for shapes in supply.values())} shapes on {SUPPLY_LAYER}" + (f"; not only on {SUPPLY_LAYER}: {', '.join(supply_off)}" if supply_off else ""))

    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    boxes = {}
    if obstruction:
        for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT [^;]*;)+)", obstruction.group(1)):
            boxes.setdefault(layer, []).extend(tuple(map(float, rect.groups())) for rect in re.finditer(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rects))
    open_layers = sorted(layer for layer in SIGNAL_LAYERS if not any(box[0] <= 0.0 and box[1] <= 0.0 and box[2] >= die[0] - 0.001 and box[3] >= die[1] - 0.001 for box in boxes.get(layer, [])))
    items.check("lef_obstructions", not open_layers, "Metal1 to Metal5 closed over the die" if not open_layers else f"not closed over the die: {', '.join(open_layers)}")

    covered = [(name, shape) for name, shapes in supply.items() for layer, shape in shapes for box in boxes.get(SUPPLY_LAYER, [])
               if layer == SUPPLY_LAYER and box[0] < shape[2] and shape[0] < box[2] and box[1] < shape[3] and shape[1] < box[3]]
    items.check("lef_supply_open", bool(boxes.get(SUPPLY_LAYER)) and not covered,
                f"{len(boxes.get(SUPPLY_LAYER, []))} {SUPPLY_LAYER} obstruction boxes, none over a supply pin" if not covered else f"{len(covered)} supply shapes under an obstruction, first of {covered[0][0]} at {covered[0][1]}")


def lef_base_check(items, lef_path, base_path):
    """A revision keeps the base's outline, pins and obstructions, so its abstract must equal the base's."""
    lines = open(lef_path).read().splitlines()
    base = open(base_path).read().splitlines()
    first = next((number for number, (a, b) in enumerate(zip(lines, base), 1) if a != b), None)
    if first is None and len(lines) != len(base):
        first = min(len(lines), len(base)) + 1
    items.check("lef_base", first is None, f"{len(lines)} lines, equal to {base_path}" if first is None else
                f"differs from {base_path} at line {first} of {len(lines)} against {len(base)}")


def lef_footprint(text):
    """The macro's statements ahead of its first pin that fix its place in a chip, with numbers read as numbers."""
    header = re.search(r"^MACRO \S+\n(.*?)^  (?:PIN|OBS)\b", text, re.M | re.S)
    footprint = {}
    for line in (header.group(1) if header else "").splitlines():
        words = line.replace(";", " ").split()
        if words and words[0] in FOOTPRINT:
            footprint[words[0]] = " ".join(str(float(word)) if re.fullmatch(r"-?\d+(?:\.\d*)?", word) else word for word in words[1:])
    return footprint


def lef_grade_check(items, lef_path, released_path):
    """Another grade of the block takes the released grade's place in the chip, so footprint and pins must be the same;
    obstructions and antenna figures belong to the routing inside and may differ."""
    text, released = open(lef_path).read(), open(released_path).read()
    footprint, released_footprint = lef_footprint(text), lef_footprint(released)
    differ = [f"{keyword} {footprint.get(keyword, 'none')} against {released_footprint.get(keyword, 'none')}"
              for keyword in FOOTPRINT if footprint.get(keyword) != released_footprint.get(keyword)]
    items.check("lef_grade_footprint", "SIZE" in footprint and not differ,
                f"{', '.join(f'{keyword} {footprint[keyword]}' for keyword in FOOTPRINT if keyword in footprint)}, as in {released_path}"
                if not differ else f"differs from {released_path}: {'; '.join(differ)}")

    pins, released_pins = lef_pins(text), lef_pins(released)
    problems = [f"missing {name}" for name in sorted(set(released_pins) - set(pins))]
    problems += [f"extra {name}" for name in sorted(set(pins) - set(released_pins))]
    for name in sorted(set(pins) & set(released_pins)):
        (direction, use, shapes), (released_direction, released_use, released_shapes) = pins[name], released_pins[name]
        if (direction, use) != (released_direction, released_use):
            problems.append(f"{name} {direction} {use} against {released_direction} {released_use}")
        elif sorted(shapes) != sorted(released_shapes):
            moved = sorted(set(shapes) - set(released_shapes)) or shapes
            was = sorted(set(released_shapes) - set(shapes)) or released_shapes
            problems.append(f"{name} {moved[0][0]} {' '.join(map(str, moved[0][1]))} against {was[0][0]} {' '.join(map(str, was[0][1]))}"
                            + (f" ({len(shapes)} shapes against {len(released_shapes)})" if len(shapes) != len(released_shapes) else ""))
    shape_count = sum(len(shapes) for _, _, shapes in pins.values())
    items.check("lef_grade_pins", bool(pins) and not problems,
                f"{len(pins)} pins with {shape_count} shapes equal to {released_path} in name, direction, use, layer and rectangle"
                if not problems else f"{len(problems)} of {len(released_pins)} pins differ from {released_path}: {'; '.join(problems[:4])}")


def clock_to_output(pins):
    """Latest clock-to-output value of any output arc, in ns."""
    latest = 0.0
    for pin in pins.values():
        for timing in (child for child in pin[3] if child[0] == "timing"):
            if timing[2].get("timing_type") in ("rising_edge", "falling_edge"):
                for table in (child for child in timing[3] if child[0] in ("cell_rise", "cell_fall")):
                    values = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table[2].get("values", "") or "")]
                    latest = max([latest] + values)
    return latest


def liberty_checks(items, paths, ports):
    latest = {}
    for path in paths:
        corner = re.search(r"(slow|typ|fast)_(\d+)p(\d+)V_(m?)(\d+)C", path)
        label = corner.group(0) if corner else path
        library = liberty_groups(path)[3][0]
        cells = [child for child in library[3] if child[0] == "cell"]
        items.check(f"lib_cell_{label}", len(cells) == 1 and cells[0][1] == "ptk", f"cells {', '.join(cell[1] for cell in cells) or 'none'}")
        if not cells:
            continue
        pins = {pin[1]: pin for pin in liberty_pins(cells[0])}
        signal = {name: direction for name, (direction, use) in ports.items() if use == "SIGNAL"}
        missing = sorted(set(signal) - set(pins))
        wrong = sorted(name for name in set(signal) & set(pins) if pins[name][2].get("direction") != signal[name])
        items.check(f"lib_pins_{label}", not missing and not wrong and len(pins) == len(signal),
                    f"{len(pins)} pins against {len(signal)} signal ports" + "".join(f"; {text} {', '.join(names[:5])}" for text, names in (("missing", missing), ("direction differs on", wrong)) if names))
        not_clock = [name for name in CLOCKS if name not in pins or pins[name][2].get("clock") != "true"]
        items.check(f"lib_clocks_{label}", not not_clock, f"{', '.join(CLOCKS)} are clock pins" if not not_clock else f"not clock pins: {', '.join(not_clock)}")
        if corner:
            volts = float(f"{corner.group(2)}.{corner.group(3)}")
            degrees = float(corner.group(5)) * (-1 if corner.group(4) else 1)
            seen = (float(library[2].get("nom_voltage", "nan")), float(library[2].get("nom_temperature", "nan")))
            items.check(f"lib_corner_{label}", abs(seen[0] - volts) < 0.001 and abs(seen[1] - degrees) < 0.01, f"{seen[0]} V and {seen[1]} C against {volts} V and {degrees} C")
            latest[corner.group(1)] = clock_to_output(pins)
    if len(latest) == 3:
        ordered = latest["fast"] < latest["typ"] < latest["slow"]
        items.check("lib_corner_order", ordered, "latest clock-to-output " + ", ".join(f"{name} {latest[name]:.3f} ns" for name in ("fast", "typ", "slow")))


def spef_checks(items, paths, nets):
    wired = {name for name, (connections, routed) in nets.items() if connections >= 2 and routed}
    wire_capacitance = {}
    for path in paths:
        names = {}
        annotated = set()
        design = None
        unit = None
        total = 0.0
        with open(path) as spef:
            for line in spef:
                if line.startswith("*DESIGN "):
                    design = line.split()[1].strip('"')
                elif line.startswith("*C_UNIT "):
                    scale, prefix = line.split()[1:3]
                    unit = float(scale) * {"PF": 1.0, "FF": 1e-3}[prefix.upper()]
                elif line.startswith("*D_NET "):
                    words = line.split()
                    annotated.add(names.get(words[1], words[1]).replace("\\", ""))
                    total += float(words[2])
                elif line.startswith("*") and line[1:2].isdigit() and not annotated:
                    key, _, name = line.strip().partition(" ")
                    names[key] = name
        label = re.search(r"(slow|typ|fast)_\w+?C", path)
        label = label.group(0) if label else path
        missing = sorted(wired - annotated)
        items.check(f"spef_nets_{label}", design == "ptk" and not missing,
                    f"design {design}, {len(annotated)} nets, every one of the {len(wired)} routed nets" if not missing else f"{len(missing)} of {len(wired)} routed nets missing, first {', '.join(missing[:3])}")
        if unit is not None and label.split("_")[0] in ("slow", "typ", "fast"):
            wire_capacitance[label] = total * unit

    # a corner's wires must carry its own spread: each slower corner more capacitance, by more than 1%
    if len(paths) >= 2:
        order = sorted(wire_capacitance, key=lambda label: ("fast", "typ", "slow").index(label.split("_")[0]))
        spread = len(order) == len(paths) and all(wire_capacitance[slower] > 1.01 * wire_capacitance[faster] for faster, slower in zip(order, order[1:]))
        items.check("spef_corners", spread, "wire capacitance " + ", ".join(f"{label} {wire_capacitance[label]:.2f} pF" for label in order) +
                    ("" if spread else f"; {len(paths)} files, each slower corner must carry more than 1% more"))


def netlist_checks(items, path, ports, components):
    text = open(path).read()
    module = re.search(r"^module (\S+)\s*\((.*?)\);", text, re.M | re.S)
    declared = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.replace(",", " ").split():
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    declared[f"{name}[{bit}]"] = direction
            else:
                declared[name] = direction
    signal = {name: direction for name, (direction, use) in ports.items() if use == "SIGNAL"}
    differ = sorted(set(signal) ^ set(declared)) + sorted(name for name in set(signal) & set(declared) if signal[name] != declared[name])
    items.check("netlist_ports", module is not None and module.group(1) == "ptk" and not differ,
                f"module {module.group(1) if module else 'none'}, {len(declared)} port bits against {len(signal)}" + (f"; differ: {', '.join(differ[:5])}" if differ else ""))
    instances = dict((name.replace("\\", ""), master) for master, name in re.findall(r"^\s*(\w+)\s+(\S+)\s*\((?:\.|\);)", text, re.M))
    lost = sorted(set(components) - set(instances))
    extra = sorted(set(instances) - set(components))
    swapped = sorted(name for name in set(instances) & set(components) if instances[name] != components[name])
    items.check("netlist_cells", not lost and not extra and not swapped, f"{len(instances)} instances against {len(components)} placed cells" +
                "".join(f"; {text} {', '.join(names[:3])}" for text, names in (("missing", lost), ("extra", extra), ("other master for", swapped)) if names))


def sdc_checks(items, path, committed):
    written = [line.rstrip("\n") for line in open(path)]
    try:
        expected = [line.rstrip("\n") for line in written_lines(committed)]
    except Unevaluated as error:
        items.check("sdc_lines", False, f"{committed} leaves {len(error.args[0])} value(s) unevaluated, first: {error.args[0][0][1]}")
        expected = None
    if expected is not None:
        first = next((number for number, (a, b) in enumerate(zip(expected, written), 1) if a != b), None)
        same = written == expected
        items.check("sdc_lines", same, f"{len(written)} lines, the committed {committed} with its sourced files in place and its numbers evaluated"
                    if same else f"{len(written)} lines against {len(expected)}, first difference at line {first or min(len(written), len(expected)) + 1}")
    periods = dict(re.findall(r"create_clock -name (\S+) -period (\S+)", "\n".join(written)))
    items.check("sdc_clocks", set(periods) >= set(CLOCKS), f"clocks {', '.join(f'{name} {periods[name]} ns' for name in sorted(periods)) or 'none'}")


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
parser.add_argument("--lef")
parser.add_argument("--base-lef", help="the base's abstract, which a revision's must equal")
parser.add_argument("--grade-lef", help="the released grade's abstract, whose footprint and pins another grade's must keep")
parser.add_argument("--liberty", nargs="*", default=[])
parser.add_argument("--spef", nargs="*", default=[])
parser.add_argument("--netlist")
parser.add_argument("--sdc")
parser.add_argument("--committed-sdc", default=f"constraints/{os.environ['LEVEL']}_func.sdc" if "LEVEL" in os.environ else None,
                    help="the level's functional constraints, by default those of the level in LEVEL")
args = parser.parse_args()
if args.sdc and not args.committed_sdc:
    sys.exit("check_handoff: --sdc needs --committed-sdc or LEVEL")

die, ports, nets = read_def(args.def_file)
components = dict(re.findall(r"^    - (\S+) (\S+)", open(args.def_file).read().split("\nCOMPONENTS ")[1].split("\nEND COMPONENTS")[0], re.M))
components = {name.replace("\\", ""): master for name, master in components.items()}
items = Items()
if args.lef:
    lef_checks(items, args.lef, die, ports)
    if args.base_lef:
        lef_base_check(items, args.lef, args.base_lef)
    if args.grade_lef:
        lef_grade_check(items, args.lef, args.grade_lef)
if args.liberty:
    liberty_checks(items, args.liberty, ports)
if args.spef:
    spef_checks(items, args.spef, nets)
if args.netlist:
    netlist_checks(items, args.netlist, ports, components)
if args.sdc:
    sdc_checks(items, args.sdc, args.committed_sdc)
if not items.order:
    sys.exit("check_handoff: no view named")
sys.exit(1 if items.judge("/dev/null") else 0)
