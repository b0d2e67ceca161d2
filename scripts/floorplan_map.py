#!/usr/bin/env python3
"""Reads a placed or routed DEF against its floorplan's parts: the placed density of each part of the middle band, the
density and global-route congestion over the labeler's run queue and line buffer, and the wire lengths from the pixel
input to the banks and from the blob lists to the tracker, beside those of a reference DEF; draws the cell density with
the parts, the run queue and line buffer, and the congested gcells as a PNG written with zlib alone."""
import argparse
import math
import os
import re
import struct
import sys
import zlib
from collections import defaultdict

import netlist_area

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")
MEMORIES = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist",
            "RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist")
BANKS = re.compile(r"^u_background\.g_bank\[\d\]\.u_bank\.u_macro$")
LISTS = re.compile(r"^u_labeler\.u_list_[ab]\.u_macro$")
LIST_WORD = re.compile(r"^u_labeler\.list_[ab]_capture")
WATCH = re.compile(r"^u_labeler\.(g_queue|g_line_group)")


def fail(message):
    sys.exit(f"FAIL floorplan_map: {message}")


def read_lef(paths):
    """Size of each macro and, for memories, the centre of each signal pin's first shape."""
    sizes, pins = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "RECT" and macro in MEMORIES and pin and pin not in pins[macro]:
                x0, y0, x1, y1 = map(float, words[1:5])
                pins[macro][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pins


class Def:
    def __init__(self, path, sizes):
        text = open(path).read()
        found = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not found:
            fail(f"{path} has no UNITS")
        self.units = int(found.group(1))
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        self.die = [int(v) / self.units for v in die.groups()]
        self.rows = [(int(x) / self.units, int(y) / self.units, int(n) * int(step) / self.units)
                     for x, y, n, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
        if not self.rows:
            fail(f"{path} has no rows")
        ys = sorted({row[1] for row in self.rows})
        self.row_height = min(b - a for a, b in zip(ys, ys[1:]))
        self.cells = {}
        section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
        for entry in section.split(";"):
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            if not found:
                continue
            name, master, x, y, orient = found.groups()
            if master not in sizes:
                fail(f"{path}: no LEF size for {master}")
            self.cells[name.replace("\\", "")] = (master, int(x) / self.units, int(y) / self.units, orient)
        self.ports = {}
        section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
        for entry in (section.group(1).split(";") if section else []):
            found = re.match(r"\s*-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
            if found:
                self.ports[found.group(1).replace("\\", "")] = (int(found.group(2)) / self.units, int(found.group(3)) / self.units)
        self.nets = {}
        section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
        for entry in (section.group(1).split(";") if section else []):
            found = re.match(r"\s*-\s+(\S+)", entry)
            if not found:
                continue
            head = entry.split("+ ROUTED")[0]
            self.nets[found.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin)
                                                          for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]


def pin_place(layout, sizes, macro_pins, inst, pin):
    if inst == "PIN":
        return layout.ports.get(pin)
    if inst not in layout.cells:
        return None
    master, x, y, orient = layout.cells[inst]
    width, height = sizes[master]
    if master in MEMORIES and pin in macro_pins[master]:
        px, py = macro_pins[master][pin]
        if orient in ("FS", "S"):
            py = height - py
        if orient in ("FN", "S"):
            px = width - px
        return (x + px, y + py)
    return (x + width / 2, y + height / 2)


def wire_figures(layout, sizes, macro_pins):
    """Half-perimeter wire length of the nets that join the banks, and of those that carry the blob lists' words,
    from the memories' pins and their capture registers, towards the tracker."""
    figures = {}
    for label, select in (("banks", lambda inst, pin: bool(BANKS.match(inst))),
                          ("lists", lambda inst, pin: bool(LISTS.match(inst)) or (bool(LIST_WORD.match(inst)) and pin == "Q"))):
        total, count, tracker = 0.0, 0, 0.0
        for name, pins in layout.nets.items():
            if not any(select(inst, pin) for inst, pin in pins):
                continue
            places = [place for place in (pin_place(layout, sizes, macro_pins, inst, pin) for inst, pin in pins) if place]
            if len(places) < 2:
                continue
            xs, ys = [p[0] for p in places], [p[1] for p in places]
            total += max(xs) - min(xs) + max(ys) - min(ys)
            count += 1
        figures[label] = (count, total)
    # the pixel pins' middle to the banks' pin middle, and the lists' capture registers' middle to the tracker's
    pixel = [place for name, place in layout.ports.items() if name.startswith("s_axis_")]
    banks = [pin_place(layout, sizes, macro_pins, inst, pin) for inst, (master, *_rest) in layout.cells.items() if BANKS.match(inst)
             for pin in macro_pins[master] if pin.startswith(("A_DIN", "A_DOUT", "A_ADDR"))]
    word = [pin_place(layout, sizes, macro_pins, inst, "Q") for inst in layout.cells if LIST_WORD.match(inst)]
    tracker = [pin_place(layout, sizes, macro_pins, inst, "Q") for inst in layout.cells if inst.startswith("u_tracker.pre[")]

    def middle(points):
        points = [p for p in points if p]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) if points else None

    def apart(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1]) if a and b else float("nan")

    figures["pixel_to_banks"] = apart(middle(pixel), middle(banks))
    figures["lists_to_tracker"] = apart(middle(word), middle(tracker))
    return figures


def read_parts(path):
    text = open(path).read()
    found = re.search(r"^set part_spans \{(.*)\}\s*$", text, re.M)
    if not found:
        fail(f"{path} has no part_spans")
    words = found.group(1).replace("{", " ").replace("}", " ").split()
    return [(words[i], float(words[i + 1]), float(words[i + 2])) for i in range(0, len(words), 3)]


def read_congestion(path):
    boxes = []
    for block in open(path).read().split("violation type:")[1:]:
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        level = re.search(r"congestion:(\d+)", block)
        if found:
            boxes.append((tuple(map(float, found.groups())), int(level.group(1)) if level else 1,
                          "Horizontal" if block.strip().startswith("Horizontal") else "Vertical"))
    return boxes


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--parts", help="the floorplan's parts (build/LEVEL/parts.tcl)")
parser.add_argument("--congestion", help="the global route's congestion report")
parser.add_argument("--reference", help="a DEF of the released layout at the same stage, for the wire lengths")
parser.add_argument("--output", help="PNG to draw")
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

sizes, macro_pins = read_lef([CELL_LEF] + [os.path.join(KIT, "sg13g2_sram", "lef", m + ".lef") for m in MEMORIES])
layout = Def(args.def_file, sizes)
standard = {name: cell for name, cell in layout.cells.items()
            if cell[0] not in MEMORIES and not cell[0].startswith(("sg13g2_fill", "sg13g2_decap"))}


def area_in(box, cells):
    x0, y0, x1, y1 = box
    total = 0.0
    for master, x, y, _ in cells.values():
        width, height = sizes[master]
        if x0 <= x + width / 2 < x1 and y0 <= y + height / 2 < y1:
            total += width * height
    return total


def rows_in(box):
    x0, y0, x1, y1 = box
    total = 0.0
    for x, y, length in layout.rows:
        if y0 <= y + layout.row_height / 2 < y1:
            total += max(0.0, min(x + length, x1) - max(x, x0)) * layout.row_height
    return total


core = (min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
        max(r[0] + r[2] for r in layout.rows), max(r[1] for r in layout.rows) + layout.row_height)
cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in standard.values())
row_area = rows_in((core[0], core[1], core[2] + 1, core[3] + 1))
print(f"floorplan_map: {args.def_file}: {len(standard)} standard cells, {cell_area / 1e6:.3f} mm2 on {row_area / 1e6:.3f} mm2 of rows, "
      f"{100 * cell_area / row_area:.1f} %")

parts = read_parts(args.parts) if args.parts else []
units = {}
if args.parts:
    found = re.search(r"^set part_units \{(.*)\}\s*$", open(args.parts).read(), re.M)
    if found:
        words = re.findall(r"(\w+) \{([^}]*)\}", found.group(1))
        units = {part: names.split() for part, names in words}
for part, left, right in parts:
    box = (left, core[1], right, core[3] + 1)
    placed, rows = area_in(box, standard), rows_in(box)
    own = [name for name in standard if name.split(".")[0] in units.get(part, [])]
    inside = 0
    for name in own:
        master, x, y, _ = standard[name]
        inside += left <= x + sizes[master][0] / 2 < right
    print(f"part {part}: {left:.1f} to {right:.1f} um, cells {placed / 1e6:.3f} mm2 on rows of {rows / 1e6:.3f} mm2, "
          f"placed density {100 * placed / rows:.1f} %; {inside} of {len(own)} named cells of its units inside it")

watched = [cell for name, cell in standard.items() if WATCH.match(name)]
if not watched:
    fail("no register of the labeler's run queue or line buffer in the DEF")
xs = sorted(x + sizes[m][0] / 2 for m, x, y, _ in watched)
ys = sorted(y + sizes[m][1] / 2 for m, x, y, _ in watched)
quantile = lambda values, q: values[min(len(values) - 1, int(q * len(values)))]
watch_box = (quantile(xs, 0.05), quantile(ys, 0.05), quantile(xs, 0.95), quantile(ys, 0.95))
placed, rows = area_in(watch_box, standard), rows_in(watch_box)
print(f"run queue and line buffer: {len(watched)} cells, 90% of them in ({watch_box[0]:.0f}, {watch_box[1]:.0f}) to "
      f"({watch_box[2]:.0f}, {watch_box[3]:.0f}) um, placed density there {100 * placed / rows:.1f} %")

boxes = read_congestion(args.congestion) if args.congestion else []
if args.congestion:
    overlap = [b for b in boxes if b[0][0] < watch_box[2] and b[0][2] > watch_box[0] and b[0][1] < watch_box[3] and b[0][3] > watch_box[1]]
    kinds = defaultdict(int)
    for _, level, kind in boxes:
        kinds[kind] += 1
    print(f"congestion: {len(boxes)} gcells over their adjusted capacity ({', '.join(f'{n} {k.lower()}' for k, n in sorted(kinds.items()))}), "
          f"at most {max((b[1] for b in boxes), default=0)} tracks over; {len(overlap)} of them over the run queue and line buffer")

figures = wire_figures(layout, sizes, macro_pins)
lines = [("this", figures)]
if args.reference:
    lines.append(("reference", wire_figures(Def(args.reference, sizes), sizes, macro_pins)))
for label, values in lines:
    banks, lists = values["banks"], values["lists"]
    print(f"wires {label}: banks {banks[0]} nets, {banks[1] / 1000:.1f} mm; blob lists' words {lists[0]} nets, {lists[1] / 1000:.1f} mm; "
          f"pixel pins to the banks' pins {values['pixel_to_banks']:.0f} um, list capture to the tracker's pre registers "
          f"{values['lists_to_tracker']:.0f} um (between their middles, x plus y)")

if args.output:
    margin = 10
    x0, y0, x1, y1 = layout.die
    scale = (args.width - 2 * margin) / (x1 - x0)
    width, height = args.width, int(round((y1 - y0) * scale)) + 2 * margin
    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(box, colour):
        left = max(0, int(margin + (box[0] - x0) * scale))
        right = min(width, max(left + 1, int(round(margin + (box[2] - x0) * scale))))
        top = max(0, int(height - margin - (box[3] - y0) * scale))
        bottom = min(height, max(top + 1, int(round(height - margin - (box[1] - y0) * scale))))
        row = bytes(colour) * (right - left)
        for y in range(top, bottom):
            start = (y * width + left) * 3
            pixels[start:start + len(row)] = row

    def outline(box, colour, thickness=2):
        step = thickness / scale
        fill((box[0], box[1], box[2], box[1] + step), colour)
        fill((box[0], box[3] - step, box[2], box[3]), colour)
        fill((box[0], box[1], box[0] + step, box[3]), colour)
        fill((box[2] - step, box[1], box[2], box[3]), colour)

    fill((x0, y0, x1, y1), (235, 235, 235))
    fill(core, (255, 255, 255))
    bin_um = 4 / scale
    density = defaultdict(float)
    for master, x, y, _ in standard.values():
        w, h = sizes[master]
        density[(int((x + w / 2) // bin_um), int((y + h / 2) // bin_um))] += w * h
    for (bx, by), value in density.items():
        level = min(1.0, value / (bin_um * bin_um))
        shade = int(255 - 200 * level)
        fill((bx * bin_um, by * bin_um, (bx + 1) * bin_um, (by + 1) * bin_um), (shade, shade, 255))
    for name, (master, x, y, orient) in layout.cells.items():
        if master in MEMORIES:
            w, h = sizes[master]
            fill((x, y, x + w, y + h), (170, 170, 170))
            outline((x, y, x + w, y + h), (90, 90, 90))
    for master, x, y, _ in watched:
        fill((x, y, x + 1.5, y + 1.5), (0, 150, 60))
    for part, left, right in parts:
        fill((left, core[1], left + 2 / scale, core[3]), (200, 120, 0))
    outline(watch_box, (0, 110, 40), 3)
    for box, level, kind in boxes:
        fill((box[0] - 3, box[1] - 3, box[2] + 3, box[3] + 3), (220, 20, 20))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    with open(args.output, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    print(f"floorplan_map: drew {args.output}: cell density blue, memories grey, parts' borders orange, run queue and "
          f"line buffer green with the box of 90% of them, gcells over capacity red")
