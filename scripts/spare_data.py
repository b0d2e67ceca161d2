"""Readers for the spare checks and the spare picture: a DEF's cells and pin connections, the spare listing."""
import os
import re

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEF_FILES = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(KIT, "sg13g2_sram", "lef", name + ".lef")
    for name in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist",
                 "RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist")]

SPARE_NAME = re.compile(r"^spare_([a-z]+\d*)_([a-z0-9]+)_(\d+)$")
PLACEMENT = re.compile(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)|\+\s+(UNPLACED)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
LISTING_COLUMNS = ["name", "type", "master", "group", "region", "x_um", "y_um"]


class InputError(Exception):
    pass


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start + 1)
    if start < 0 or end < 0:
        raise InputError(f"no {name} section")
    return text[text.index("\n", start + 1) + 1:end]


class Layout:
    """Cells of a DEF as name -> (master, status, x, y, orient) in DEF units, and its pins as (instance, pin) -> net."""

    def __init__(self, path, connections=True):
        if not os.path.exists(path):
            raise InputError(f"{path} does not exist")
        text = open(path).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            raise InputError(f"{path}: no UNITS or DIEAREA")
        self.path = path
        self.units = int(units.group(1))
        self.die = [int(value) for value in die.groups()]
        rows = [(int(x), int(y), int(count) * int(step))
                for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
        self.row_height = None
        if rows:
            ys = sorted({y for _, y, _ in rows})
            self.row_height = min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else None
            self.core = [min(x for x, _, _ in rows), ys[0], max(x + width for x, _, width in rows),
                         ys[-1] + (self.row_height or 0)]
        else:
            self.core = list(self.die)

        self.cells = {}
        for entry in section(text, "COMPONENTS").split(";"):
            fields = entry.split()
            if not fields:
                continue
            if fields[0] != "-" or len(fields) < 3:
                raise InputError(f"{path}: component not understood: {entry.strip()[:80]}")
            placement = PLACEMENT.search(entry)
            if placement is None:
                raise InputError(f"{path}: component without placement: {entry.strip()[:80]}")
            if placement.group(5):
                self.cells[fields[1]] = (fields[2], "UNPLACED", None, None, None)
            else:
                status, x, y, orient = placement.group(1, 2, 3, 4)
                self.cells[fields[1]] = (fields[2], status, int(x), int(y), orient)

        self.nets = {}
        if connections:
            for entry in section(text, "NETS").split(";"):
                head = entry.split("+", 1)[0].strip()
                if not head:
                    continue
                if not head.startswith("- "):
                    raise InputError(f"{path}: net not understood: {head[:80]}")
                name, _, rest = head[2:].strip().partition(" ")
                for instance, pin in CONNECTION.findall(rest):
                    self.nets[(instance, pin)] = name

    def um(self, value):
        return value / self.units


def read_listing(path):
    """The spare listing: the tracker region's box in um and one dict per spare."""
    if not os.path.exists(path):
        raise InputError(f"{path} does not exist")
    lines = open(path).read().splitlines()
    region = re.match(r"# tracker region (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) um$", lines[0] if lines else "")
    if region is None:
        raise InputError(f"{path}: no tracker region on the first line")
    if len(lines) < 2 or lines[1].split("\t") != LISTING_COLUMNS:
        raise InputError(f"{path}: the header is not {' '.join(LISTING_COLUMNS)}")
    spares = []
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != len(LISTING_COLUMNS) or not SPARE_NAME.match(fields[0]) or fields[4] not in ("tracker", "other"):
            raise InputError(f"{path}:{number}: row not understood: {line}")
        row = dict(zip(LISTING_COLUMNS, fields))
        try:
            row["x_um"], row["y_um"] = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            raise InputError(f"{path}:{number}: row not understood: {line}")
        spares.append(row)
    if not spares:
        raise InputError(f"{path}: no spares listed")
    return [float(value) for value in region.groups()], spares


def read_settings(path):
    """Plain values of a Tcl settings file, and braced lists that span lines as one string."""
    text = open(path).read()
    values = {}
    for name, braced, plain in re.findall(r"^\s*set\s+(\w+)\s+(?:\{([^}]*)\}|(\S+))", text, re.M):
        values[name] = " ".join(braced.split()) if braced else plain
    return values


def lef_macros():
    """Size in um and pin directions of every cell and memory of the kit's views."""
    macros = {}
    for path in LEF_FILES:
        if not os.path.exists(path):
            raise InputError(f"{path} does not exist")
        macro = pin = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = macros.setdefault(fields[1], {"size": None, "pins": {}})
            elif macro is None or not fields:
                continue
            elif fields[0] == "SIZE" and len(fields) >= 4:
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN" and len(fields) >= 2:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and pin:
                macro["pins"][pin] = fields[1]
            elif fields[0] == "USE" and pin and fields[1] in ("POWER", "GROUND"):
                macro["pins"].pop(pin, None)
                pin = None
    return macros
