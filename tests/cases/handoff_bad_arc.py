#!/usr/bin/env python3
"""Copies a timing model with the late clock-to-output arc of m_axis_tvalid made 20% longer."""
import re
import sys

text = open(sys.argv[1]).read()
pin = re.search(r'^    pin\("m_axis_tvalid"\) \{\n.*?^    \}\n', text, re.M | re.S)
arcs = list(re.finditer(r"^      timing\(\) \{\n.*?^      \}\n", pin.group(0), re.M | re.S))
late = next(arc for arc in arcs if "rising_edge" in arc.group(0) and "sdf_cond" not in arc.group(0))


def longer(table):
    return re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) * 1.2:.5f}", table.group(0))


arc = re.sub(r"cell_(rise|fall)\(\w+\) \{.*?\}", longer, late.group(0), flags=re.S)
start = pin.start() + late.start()
open(sys.argv[2], "w").write(text[:start] + arc + text[start + len(late.group(0)):])
