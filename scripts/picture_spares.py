#!/usr/bin/env python3
"""Draws the placed base with its spare groups marked, as a PNG written with zlib alone."""
import argparse
import struct
import sys
import zlib
from collections import defaultdict

from spare_data import InputError, Layout, lef_macros, read_listing

WHITE = (255, 255, 255)
DIE = (120, 120, 120)
CORE = (0, 0, 0)
MEMORY = (165, 165, 165)
MEMORY_EDGE = (95, 95, 95)
CELLS = (150, 170, 205)
REGION = (200, 30, 30)
GROUP_COLOURS = {"tracker": (215, 40, 40), "other": (30, 90, 210), "loop": (0, 150, 60)}
EDGE_COLOURS = {"tracker": (110, 0, 0), "other": (0, 30, 110), "loop": (0, 70, 20)}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

try:
    region, spares = read_listing(args.spares)
    layout = Layout(args.def_file, connections=False)
    macros = lef_macros()
except (InputError, OSError) as error:
    sys.exit(f"picture_spares: {error}")

margin = 10
x0, y0, x1, y1 = (layout.um(value) for value in layout.die)
scale = (args.width - 2 * margin) / (x1 - x0)
width = args.width
height = int(round((y1 - y0) * scale)) + 2 * margin
pixels = bytearray(bytes(WHITE) * (width * height))


def to_pixel(x, y):
    return margin + (x - x0) * scale, height - margin - (y - y0) * scale


def fill(box, colour):
    left, top = to_pixel(box[0], box[3])
    right, bottom = to_pixel(box[2], box[1])
    left, right = max(0, int(left)), min(width, max(int(left) + 1, int(round(right))))
    top, bottom = max(0, int(top)), min(height, max(int(top) + 1, int(round(bottom))))
    row = bytes(colour) * (right - left)
    for y in range(top, bottom):
        start = (y * width + left) * 3
        pixels[start:start + len(row)] = row


def outline(box, colour, thickness=1):
    step = thickness / scale
    fill((box[0], box[1], box[2], box[1] + step), colour)
    fill((box[0], box[3] - step, box[2], box[3]), colour)
    fill((box[0], box[1], box[0] + step, box[3]), colour)
    fill((box[2] - step, box[1], box[2], box[3]), colour)


# standard cells as a density shading on bins of a few pixels
bin_pixels = 4
bin_um = bin_pixels / scale
area = defaultdict(float)
memories = []
for name, (master, status, x, y, _) in layout.cells.items():
    if status == "UNPLACED" or master not in macros or macros[master]["size"] is None:
        continue
    cell_width, cell_height = macros[master]["size"]
    x, y = layout.um(x), layout.um(y)
    if master.startswith("RM_IHPSG13"):
        memories.append((x, y, x + cell_width, y + cell_height))
        continue
    if "fill" in master or "decap" in master:
        continue
    area[(int((x + cell_width / 2 - x0) / bin_um), int((y + cell_height / 2 - y0) / bin_um))] += cell_width * cell_height
# averaged over five bins each way, because a bin holds only a row or two of cells
smoothed = defaultdict(float)
for (column, row), used in area.items():
    for step_x in range(-2, 3):
        for step_y in range(-2, 3):
            smoothed[(column + step_x, row + step_y)] += used / 25
for (column, row), used in smoothed.items():
    share = min(1.0, used / (bin_um * bin_um))
    colour = tuple(int(round(white + (cell - white) * share)) for white, cell in zip(WHITE, CELLS))
    fill((x0 + column * bin_um, y0 + row * bin_um, x0 + (column + 1) * bin_um, y0 + (row + 1) * bin_um), colour)

# memories, die and core
for box in memories:
    fill(box, MEMORY)
    outline(box, MEMORY_EDGE)
outline([layout.um(value) for value in layout.die], DIE)
outline([layout.um(value) for value in layout.core], CORE)

# spare groups as marks of at least five pixels over their cells, and the tracker region's box
boxes = {}
for spare in spares:
    cell_width, cell_height = macros[spare["master"]]["size"]
    box = (spare["x_um"], spare["y_um"], spare["x_um"] + cell_width, spare["y_um"] + cell_height)
    kind = "loop" if spare["group"] == "loop" else "tracker" if spare["group"].startswith("t") else "other"
    key = (spare["name"] if kind == "loop" else spare["group"], kind)
    old = boxes.get(key, box)
    boxes[key] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
outline(region, REGION, 2)
smallest = 5 / scale
for (group, kind), box in sorted(boxes.items(), key=lambda item: item[0][1] == "loop"):
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    half_x, half_y = max(smallest, box[2] - box[0]) / 2, max(smallest, box[3] - box[1]) / 2
    mark = (centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y)
    fill(mark, GROUP_COLOURS[kind])
    outline(mark, EDGE_COLOURS[kind])


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


stride = width * 3
raw = b"".join(b"\x00" + bytes(pixels[row * stride:(row + 1) * stride]) for row in range(height))
with open(args.output, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))
groups = len({group for group, kind in boxes if kind != "loop"})
print(f"{args.output}: {width} x {height} px, {groups} spare groups and {len(boxes) - groups} loop spares, {len(memories)} memories")
