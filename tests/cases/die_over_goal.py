#!/usr/bin/env python3
"""Writes a copy of a DEF whose die is 50 um taller, on the row grid's units, for the floorplan check's goal item to fail."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
found = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not found:
    sys.exit(f"FAIL die_over_goal: no DIEAREA in {source}")
x0, y0, x1, y1 = map(int, found.groups())
taller = f"DIEAREA ( {x0} {y0} ) ( {x1} {y1 + 50 * units} ) ;"
open(target, "w").write(text[:found.start()] + taller + text[found.end():])
print(f"die_over_goal: {source} with its die {(y1 - y0) / units:.2f} um high made {(y1 - y0) / units + 50:.2f}")
