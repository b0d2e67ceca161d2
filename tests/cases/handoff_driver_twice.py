#!/usr/bin/env python3
"""Copies a timing model as if it had been written with the clock port's driver (55 ps, a four-strength buffer
on the clock pin at the slow corner) counted into the clock path of clk_core."""
import re
import sys

DRIVER = 0.055
SHIFT = {"rising_edge": DRIVER, "min_clock_tree_path": DRIVER, "max_clock_tree_path": DRIVER,
         "setup_rising": -DRIVER, "hold_rising": DRIVER}


def shifted(arc, clock_pin):
    kind = re.search(r"timing_type : (\w+);", arc).group(1)
    related = re.search(r'related_pin : "(\w+)";', arc)
    on_clock = clock_pin if kind.endswith("clock_tree_path") else bool(related) and related.group(1) == "clk_core"
    if kind not in SHIFT or not on_clock:
        return arc
    tables = r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{.*?\}"
    return re.sub(tables, lambda table: re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + SHIFT[kind]:.5f}",
                                               table.group(0)), arc, flags=re.S)


def pin(group):
    clock_pin = group.group(1) == "clk_core"
    return re.sub(r"^      timing\(\) \{\n.*?^      \}\n", lambda arc: shifted(arc.group(0), clock_pin), group.group(0), flags=re.M | re.S)


text = open(sys.argv[1]).read()
open(sys.argv[2], "w").write(re.sub(r'^    pin\("([^"]+)"\) \{\n.*?^    \}\n', pin, text, flags=re.M | re.S))
