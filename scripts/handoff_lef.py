#!/usr/bin/env python3
"""Opens the supply pins of an abstract LEF on their layer: the layer's obstruction then covers only the die outside
the pins, kept one spacing away from them, so that the chip's vias can land on the pins."""
import argparse
import re


def layer_spacing(tech_lef, layer):
    inside = False
    for line in open(tech_lef):
        words = line.split()
        if words[:2] == ["LAYER", layer]:
            inside = True
        elif inside and words[:1] == ["SPACING"]:
            return float(words[1])
        elif inside and words[:1] == ["END"] and words[1:2] == [layer]:
            break
    raise SystemExit(f"handoff_lef: no spacing of {layer} in {tech_lef}")


def free_boxes(die, blocked):
    """Boxes that cover the die outside the blocked ones, column by column."""
    width, height = die
    edges = sorted({0.0, width} | {x for box in blocked for x in (box[0], box[2]) if 0.0 < x < width})
    boxes = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in blocked if box[0] <= left and box[2] >= right)
        bottom = 0.0
        for low, high in spans:
            if low > bottom:
                boxes.append((left, bottom, right, low))
            bottom = max(bottom, high)
        if bottom < height:
            boxes.append((left, bottom, right, height))
    return boxes


parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("output")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--layer", required=True)
args = parser.parse_args()

text = open(args.lef).read()
width, height = map(float, re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M).groups())

# supply pin shapes on the layer, grown by its spacing
spacing = layer_spacing(args.tech_lef, args.layer)
blocked = []
for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
    body = pin.group(2)
    if not re.search(r"USE (POWER|GROUND)", body):
        continue
    for layer_part in re.finditer(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", body, re.S):
        if layer_part.group(1) != args.layer:
            continue
        for rect in re.finditer(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", layer_part.group(2)):
            x1, y1, x2, y2 = map(float, rect.groups())
            blocked.append((max(0.0, x1 - spacing), max(0.0, y1 - spacing), min(width, x2 + spacing), min(height, y2 + spacing)))
if not blocked:
    raise SystemExit(f"handoff_lef: no supply pin on {args.layer} in {args.lef}")

# the layer's part of the obstruction, rewritten
obstruction = re.search(rf"(^\s*LAYER {re.escape(args.layer)} ;\n)((?:\s*RECT .*\n)+)", text[text.index("\n  OBS"):], re.M)
if obstruction is None:
    raise SystemExit(f"handoff_lef: no obstruction on {args.layer} in {args.lef}")
boxes = free_boxes((width, height), blocked)
rects = "".join(f"     RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;\n" for x1, y1, x2, y2 in boxes)
start = text.index("\n  OBS") + obstruction.start(2)
end = text.index("\n  OBS") + obstruction.end(2)
with open(args.output, "w") as output:
    output.write(text[:start] + rects + text[end:])
print(f"handoff_lef: {args.output}, {len(blocked)} supply shapes on {args.layer} kept open, {len(boxes)} obstruction boxes")
