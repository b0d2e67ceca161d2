#!/usr/bin/env python3
"""Copies an abstract with the pin s_axis_tvalid moved two Metal3 tracks (0.84 um) north along the west edge."""
import re
import sys

text = open(sys.argv[1]).read()
pin = re.search(r"^  PIN s_axis_tvalid\n.*?^  END s_axis_tvalid\n", text, re.M | re.S)
rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin.group(0)) if pin else None
if not rect:
    sys.exit(f"handoff_moved_pin: no rectangle of s_axis_tvalid in {sys.argv[1]}")
left, bottom, right, top = map(float, rect.groups())
moved = f"RECT  {left:g} {bottom + 0.84:.2f} {right:g} {top + 0.84:.2f} ;"
start = pin.start() + rect.start()
open(sys.argv[2], "w").write(text[:start] + moved + text[start + len(rect.group(0)):])
print(f"handoff_moved_pin: s_axis_tvalid from {' '.join(rect.groups())} to {moved[6:-2]}")
