"""Cell areas of a gate netlist, from the kit's Liberty and the memories' LEF."""
import os
import re
from collections import Counter

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
MACRO_LEF = os.path.join(KIT, "sg13g2_sram", "lef")

# each plain flop and the scan flop that replaces it after the floorplan
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def liberty_areas(path=LIBERTY):
    areas = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def macro_size(name):
    with open(os.path.join(MACRO_LEF, name + ".lef")) as handle:
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    return float(found.group(1)), float(found.group(2))


def instances(netlist):
    """(master, instance name) of every cell in the netlist's top module."""
    pattern = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)\w*)\s+(\\\S+|[^\s(]+)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                yield found.group(1), found.group(2).lstrip("\\")


def summary(netlist):
    areas = liberty_areas()
    masters = Counter(master for master, _ in instances(netlist))
    result = {"cells": 0, "flops": 0, "std_area": 0.0, "scan_area": 0.0, "macro_area": 0.0, "macros": 0}
    for master, count in masters.items():
        if master.startswith("RM_IHPSG13"):
            width, height = macro_size(master)
            result["macro_area"] += count * width * height
            result["macros"] += count
            continue
        result["cells"] += count
        result["std_area"] += count * areas[master]
        twin = SCAN_TWIN.get(master, master)
        result["scan_area"] += count * areas[twin]
        if master in SCAN_TWIN:
            result["flops"] += count
    return result
