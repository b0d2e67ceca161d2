#!/usr/bin/env python3
"""Nets whose wires differ between a routed base and its revision, with the cause of each, and one path timed in both."""

import argparse
import collections
import math
import re
import sys

ROUTING = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b")
NET_PROPERTY = re.compile(r"\+ (?:USE|WEIGHT|SOURCE|NONDEFAULTRULE|PROPERTY|ORIGINAL|PATTERN|ESTCAP|FREQUENCY|XTALK|SHIELDNET)\b")
VIA_NAME = re.compile(r"^(?:[Vv]ia|VIA)(\d)|^TopVia(\d)")
CLOCK_PIN = re.compile(r"^(?:CLK|GCLK)$")


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


class Net:
    def __init__(self, pins, use, statements):
        self.pins = pins
        self.use = use
        self.statements = statements


class Layout:
    """Nets, cells and the fixed sections of a routed DEF."""

    def __init__(self, path):
        self.path = path
        self.nets = {}
        self.masters = {}
        self.sections = collections.defaultdict(list)
        self.tracks = collections.defaultdict(int)
        self.units = 0
        self.read(path)
        if not self.nets:
            raise InputError(f"no nets in {path}")
        if not self.units:
            raise InputError(f"no UNITS DISTANCE MICRONS in {path}")
        self.pin_net = {}
        for name, net in self.nets.items():
            for pin in net.pins:
                self.pin_net[pin] = name

    def read(self, path):
        section = None
        record = []
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if line[0] != " " and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section is None:
                    if words[0] == "UNITS" and len(words) > 3:
                        self.units = int(words[3])
                    elif words[0] == "TRACKS":
                        layer = words[words.index("LAYER") + 1]
                        self.tracks[layer] = max(self.tracks[layer], int(words[words.index("STEP") + 1]))
                    continue
                if section != "NETS":
                    self.sections[section].append(line.strip())
                    if section == "COMPONENTS" and words[0] == "-":
                        self.masters[plain(words[1])] = words[2]
                    continue
                record.append(line.strip())
                if line.rstrip().endswith(";"):
                    self.add_net(" ".join(record))
                    record = []

    def add_net(self, text):
        text = text.rstrip(";").strip()
        routing_match = ROUTING.search(text)
        head = text[: routing_match.start()] if routing_match else text
        name = plain(head.split()[1])
        pins = frozenset((plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        use_match = re.search(r"\+ USE (\w+)", text)
        statements = collections.Counter()
        if routing_match:
            routing = text[routing_match.start():]
            tail = NET_PROPERTY.search(routing)
            if tail:
                routing = routing[: tail.start()]
            for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", routing):
                statement = " ".join(statement.split())
                if statement:
                    statements[statement] += 1
        self.nets[name] = Net(pins, use_match.group(1) if use_match else "SIGNAL", statements)

    def um(self, value):
        return value / self.units


def metal_above(layer):
    match = re.match(r"Metal(\d)$", layer)
    if match:
        return "Metal%d" % (int(match.group(1)) + 1) if int(match.group(1)) < 5 else "TopMetal1"
    return "TopMetal2" if layer == "TopMetal1" else layer


def via_layers(name, layer):
    match = VIA_NAME.match(name)
    if match and match.group(1):
        return ("Metal%s" % match.group(1), metal_above("Metal%s" % match.group(1)))
    if match:
        return ("Metal5", "TopMetal1") if match.group(2) == "1" else ("TopMetal1", "TopMetal2")
    return (layer, metal_above(layer))


def shapes(statement):
    """Boxes of one routing statement in database units: wire centrelines, via points and patches."""
    items = re.findall(r"\(([^)]*)\)|(\S+)", statement)
    layer = items[0][1]
    boxes = []
    point = None
    after_rect = False
    for group, word in items[1:]:
        if group:
            values = group.split()
            if after_rect:
                dx1, dy1, dx2, dy2 = (int(value) for value in values[:4])
                boxes.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                after_rect = False
                continue
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                boxes.append((layer, min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y)))
            point = (x, y)
        elif word == "RECT":
            after_rect = True
        elif word in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL") or word.isdigit() or point is None:
            continue
        else:
            for via_layer in via_layers(word, layer):
                boxes.append((via_layer, point[0], point[1], point[0], point[1]))
    if not boxes and point is not None:
        boxes.append((layer, point[0], point[1], point[0], point[1]))
    return boxes


def gap(first, second):
    dx = max(0, max(first[1], second[1]) - min(first[3], second[3]))
    dy = max(0, max(first[2], second[2]) - min(first[4], second[4]))
    return math.hypot(dx, dy)


class Patch:
    """Nets and cells that the patch's edit script names."""

    def __init__(self, path):
        text = open(path).read()
        self.nets = set(self.braced_list(text, "eco_nets"))
        self.connected = collections.defaultdict(set)
        for inst, pin, net in re.findall(r"^eco_connect \{([^}]*)\} (\S+) \{([^}]*)\}", text, re.M):
            self.connected[plain(net)].add((plain(inst), pin))
        if not self.nets:
            raise InputError(f"no eco_nets list in {path}")

    @staticmethod
    def braced_list(text, variable):
        match = re.search(r"^set %s \{(.*)\}\s*$" % variable, text, re.M)
        return [plain(name) for name in re.findall(r"\{([^{}]*)\}", match.group(1))] if match else []


def congestion_boxes(path, units):
    boxes = []
    sources = set()
    for line in open(path):
        if "srcs:" in line:
            sources.update(plain(name) for name in re.findall(r"net:(\S+)", line))
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            x1, y1, x2, y2 = (round(float(value) * units) for value in match.groups())
            boxes.append((x1, y1, x2, y2))
    return boxes, sources


def pin_text(pins):
    return " ".join(sorted(f"{inst}/{pin}" for inst, pin in pins))


def classify(base, revision, patch, congestion):
    """Cause of every net whose wiring or pins differ, and the nets left without one."""
    empty = Net(frozenset(), "SIGNAL", collections.Counter())
    changed = []
    for name in sorted(set(base.nets) | set(revision.nets)):
        before = base.nets.get(name, empty)
        after = revision.nets.get(name, empty)
        if before.statements != after.statements or before.pins != after.pins:
            changed.append(name)
    causes = {}
    added_shapes = {}
    for name in changed:
        before = base.nets.get(name, empty)
        after = revision.nets.get(name, empty)
        added_shapes[name] = [box for statement in (after.statements - before.statements).elements() for box in shapes(statement)]
    hold_buffers = {inst for name, net in revision.nets.items() if name.startswith("eco_hold_net") for inst, _ in net.pins}
    pending = []
    for name in changed:
        before = base.nets.get(name, empty)
        after = revision.nets.get(name, empty)
        gained = after.pins - before.pins
        lost = before.pins - after.pins
        diodes = {pin for pin in gained | lost if re.search(r"antenna|diode", revision.masters.get(pin[0], ""), re.I)}
        holds = {pin for pin in gained | lost if pin[0] in hold_buffers}
        unlisted = gained - patch.connected[name] - diodes - holds
        if name in patch.nets and not unlisted:
            if name not in base.nets:
                detail = f"new net, pins {pin_text(after.pins)}"
            elif gained or lost:
                detail = "base net" + (f", gains {pin_text(gained)}" if gained else "") + (f", loses {pin_text(lost)}" if lost else "")
            else:
                detail = "base net, pins unchanged"
            if not after.statements:
                detail += ", no wire left"
            causes[name] = ("patch", detail)
        elif diodes and not unlisted - diodes:
            causes[name] = ("antenna diode", pin_text(diodes))
        elif holds and not unlisted - holds:
            causes[name] = ("hold buffer", pin_text(holds))
        elif gained or lost:
            causes[name] = ("pins changed outside the patch",
                            (f"gains {pin_text(gained)} " if gained else "") + (f"loses {pin_text(lost)}" if lost else ""))
        elif after.use == "CLOCK" or any(CLOCK_PIN.match(pin) for inst, pin in after.pins if inst != "PIN"):
            causes[name] = ("clock net", f"use {after.use}")
        else:
            pending.append(name)

    # nets left: the old wire against a new one, of a touched net first, then of a net already moved
    removed = {name: [box for statement in (base.nets[name].statements - revision.nets[name].statements).elements()
                      for box in shapes(statement)] for name in pending}
    movers = [name for name in changed if causes.get(name, ("",))[0] == "patch"]
    label = "beside a touched net's new wire"
    while movers and pending:
        moved = []
        for name in list(pending):
            best = None
            for old in removed[name] or [box for statement in revision.nets[name].statements for box in shapes(statement)]:
                for other in movers:
                    for new in added_shapes[other]:
                        if new[0] == old[0]:
                            distance = gap(old, new)
                            if best is None or distance < best[0]:
                                best = (distance, other, old)
            if best and best[0] <= base.tracks.get(best[2][0], 0):
                x, y = base.um(best[2][1]), base.um(best[2][2])
                causes[name] = (label, f"{best[1]} on {best[2][0]}, {base.um(best[0]):.2f} um from the old wire at ({x:.2f}, {y:.2f})")
                pending.remove(name)
                moved.append(name)
        movers = moved
        label = "beside a moved net's new wire"

    for name in pending:
        boxes, sources = congestion
        near = name in sources or any(
            box[1] <= cell[2] and box[3] >= cell[0] and box[2] <= cell[3] and box[4] >= cell[1]
            for box in removed[name] for cell in boxes)
        causes[name] = ("in an overflowed global-route cell", "") if near else ("unexplained", "")
    unexplained = [name for name in changed if causes[name][0] in ("unexplained", "pins changed outside the patch")]
    return changed, causes, unexplained


def change_extent(base, revision, name):
    """Box around the wire ends that only one side has, and the change of wire length."""
    before = base.nets[name].statements
    after = revision.nets[name].statements
    ends = collections.Counter()
    for statement in (before - after).elements():
        for box in shapes(statement):
            ends[box[:3]] += 1
            ends[(box[0],) + box[3:]] += 1
    for statement in (after - before).elements():
        for box in shapes(statement):
            ends[box[:3]] -= 1
            ends[(box[0],) + box[3:]] -= 1
    moved = [end for end, count in ends.items() if count]
    if not moved:
        return "same wire, statements reordered or split"
    width = max(end[1] for end in moved) - min(end[1] for end in moved)
    height = max(end[2] for end in moved) - min(end[2] for end in moved)
    layers = "/".join(sorted({end[0] for end in moved}))
    growth = wire_length(revision, name) - wire_length(base, name)
    return f"ends moved within {base.um(width):.2f} x {base.um(height):.2f} um on {layers}, wire {growth:+.2f} um"


def wire_length(layout, name):
    net = layout.nets.get(name)
    if net is None:
        return 0.0
    total = 0
    for statement, count in net.statements.items():
        if "RECT" in statement:
            continue
        total += count * sum(box[3] - box[1] + box[4] - box[2] for box in shapes(statement))
    return layout.um(total)


def near_changes(base, revision, changed, nets, reach):
    """Distance from each of these nets' wires to the nearest removed or added wire on any layer, where one lies within reach."""
    bins = collections.defaultdict(list)
    for name in changed:
        before = base.nets.get(name)
        after = revision.nets.get(name)
        old = before.statements if before else collections.Counter()
        new = after.statements if after else collections.Counter()
        for statement in ((old - new) + (new - old)).elements():
            for box in shapes(statement):
                for x in range(box[1] // reach, box[3] // reach + 1):
                    for y in range(box[2] // reach, box[4] // reach + 1):
                        bins[(x, y)].append(box)
    distances = {}
    for name in nets:
        best = None
        for statement in revision.nets[name].statements:
            for box in shapes(statement):
                for x in range(box[1] // reach - 1, box[3] // reach + 2):
                    for y in range(box[2] // reach - 1, box[4] // reach + 2):
                        for other in bins.get((x, y), ()):
                            distance = gap(box, other)
                            if best is None or distance < best:
                                best = distance
        distances[name] = best
    return distances


class Parasitics:
    """Total capacitance of every net, and ground and coupling parts of the nets asked for, in fF."""

    def __init__(self, path, wanted, layout):
        self.total = {}
        self.ground = {}
        self.coupling = {}
        names = {}
        nets = set()
        scale = None
        current = None
        in_caps = False
        raw = collections.defaultdict(list)
        with open(path) as text:
            for line in text:
                if line.startswith("*C_UNIT"):
                    value, unit = line.split()[1:3]
                    scale = float(value) * {"FF": 1.0, "PF": 1e3, "NF": 1e6}[unit.upper()]
                elif line.startswith("*D_NET"):
                    words = line.split()
                    current = plain(names.get(words[1], words[1]))
                    nets.add(words[1])
                    self.total[current] = float(words[2])
                    in_caps = False
                elif line.startswith("*CAP"):
                    in_caps = True
                elif line.startswith("*RES") or line.startswith("*END"):
                    in_caps = False
                elif in_caps and current in wanted:
                    words = line.split()
                    if len(words) == 3:
                        self.ground[current] = self.ground.get(current, 0.0) + float(words[2])
                    elif len(words) == 4:
                        raw[current].append((words[1], words[2], float(words[3])))
                elif line.startswith("*") and current is None:
                    words = line.split()
                    if len(words) == 2 and words[0][1:].isdigit():
                        names[words[0]] = words[1]
        if scale is None or not self.total:
            raise InputError(f"no *C_UNIT or no nets in {path}")
        for name in self.total:
            self.total[name] *= scale
        for name in self.ground:
            self.ground[name] *= scale
        for name, entries in raw.items():
            partners = collections.Counter()
            for first, second, value in entries:
                node = second if self.owner(first, names, nets, layout) == name else first
                partners[self.owner(node, names, nets, layout)] += value * scale
            self.coupling[name] = partners

    @staticmethod
    def owner(node, names, nets, layout):
        head, _, pin = node.partition(":")
        if head in nets:
            return plain(names.get(head, head))
        if head.startswith("*") and pin:
            return layout.pin_net.get((plain(names.get(head, head)), pin), "?")
        return layout.pin_net.get(("PIN", plain(head)), plain(head))


STAGE = re.compile(r"^\s*(?:(\d+)\s+(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")


def read_paths(path):
    paths = []
    current = None
    for line in open(path):
        if line.startswith("Startpoint:"):
            current = {"from": plain(line.split()[1]), "stages": [], "part": "launch"}
            paths.append(current)
            continue
        if current is None:
            continue
        words = line.split()
        if line.startswith("Endpoint:"):
            current["to"] = plain(words[1])
        elif line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
        elif "clocked by" in line:
            current.setdefault("clocks", set()).add(line.split("clocked by")[1].strip(" )\n"))
        elif line.rstrip().endswith("slack (MET)") or line.rstrip().endswith("slack (VIOLATED)"):
            current["slack"] = float(words[0])
        elif line.rstrip().endswith("data arrival time") and current["part"] != "done":
            if current["part"] == "data":
                current["arrival"] = float(words[0])
            current["part"] = "capture" if current["part"] == "data" else current["part"]
        elif line.rstrip().endswith("data required time") and "required" not in current:
            current["required"] = float(words[0])
            current["part"] = "done"
        elif current["part"] in ("launch", "data", "capture"):
            match = STAGE.match(line)
            if match:
                fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
                current["stages"].append({"part": current["part"], "pin": plain(pin), "cell": cell, "edge": edge,
                                          "fanout": fanout, "cap": float(cap) if cap else None, "slew": float(slew),
                                          "delay": float(delay), "time": float(time)})
                if current["part"] == "launch" and pin.split("/")[0] == current["from"].split("/")[0] and cell != "in":
                    current["part"] = "data"
    for path_entry in paths:
        if "slack" not in path_entry or "to" not in path_entry:
            raise InputError(f"a path without slack or endpoint in {path}")
    if not paths:
        raise InputError(f"no paths in {path}")
    return paths


def stage_net(layout, stage):
    if stage["cell"] == "in":
        return layout.pin_net.get(("PIN", stage["pin"]), stage["pin"])
    inst, _, pin = stage["pin"].rpartition("/")
    return layout.pin_net.get((inst, pin))


def worst(paths):
    chosen = [entry for entry in paths if entry.get("group") in entry.get("clocks", set())]
    return min(chosen or paths, key=lambda entry: entry["slack"])


def find_path(paths, start, end):
    for entry in paths:
        if (start is None or entry["from"] == start) and entry["to"] == end:
            return entry
    return None


def compare_path(args, base, revision, changed, causes, failures):
    base_paths = read_paths(args.base_timing)
    revision_paths = read_paths(args.revision_timing)
    chosen = find_path(revision_paths, args.start, plain(args.end)) if args.end else worst(revision_paths)
    before = chosen and find_path(base_paths, chosen["from"], chosen["to"])
    if not chosen or not before:
        where = args.revision_timing if not chosen else args.base_timing
        raise InputError(f"the path to {args.end or chosen['to']} is not in {where}")
    print()
    for label, paths in (("base", base_paths), ("revision", revision_paths)):
        entry = worst(paths)
        print(f"worst clock path of the {label}: {entry['from']} to {entry['to']}, slack {entry['slack']:+.4f} ns")
    print(f"path {chosen['from']} to {chosen['to']}: slack {before['slack']:+.4f} ns in the base, {chosen['slack']:+.4f} ns "
          f"in the revision ({chosen['slack'] - before['slack']:+.4f} ns)")

    path_nets = {stage_net(revision, stage) for stage in chosen["stages"] if stage["fanout"]} - {None}
    base_rc = Parasitics(args.base_spef, path_nets, base)
    revision_rc = Parasitics(args.revision_spef, path_nets, revision)
    old_stages = {(stage["part"], stage["pin"]): stage for stage in before["stages"]}
    totals = collections.Counter()
    print()
    print("part\tpin\tcell\tnet\tnet change\twire um base/rev\tnet fF base/rev\tload fF base/rev\tslew ns base/rev\t"
          "delay ns base/rev\tdelta ns")
    for stage in chosen["stages"]:
        old = old_stages.get((stage["part"], stage["pin"]))
        if old is None:
            print(f"{stage['part']}\t{stage['pin']}\t{stage['cell']}\tnot on the base's path")
            failures.append(f"the path's pin {stage['pin']} is not on the base's path")
            continue
        delta = stage["delay"] - old["delay"]
        totals[stage["part"]] += delta
        net = stage_net(revision, stage) if stage["fanout"] else None
        columns = ["", "", "", "", ""]
        if net:
            columns = [net, causes[net][0] if net in causes else "unchanged",
                       f"{wire_length(base, net):.1f}/{wire_length(revision, net):.1f}",
                       f"{base_rc.total.get(net, math.nan):.2f}/{revision_rc.total.get(net, math.nan):.2f}",
                       f"{old['cap']:.2f}/{stage['cap']:.2f}"]
        print("\t".join([stage["part"], stage["pin"], stage["cell"]] + columns +
                        [f"{old['slew']:.4f}/{stage['slew']:.4f}", f"{old['delay']:.4f}/{stage['delay']:.4f}", f"{delta:+.4f}"]))
    print()
    for part in ("launch", "data", "capture"):
        print(f"delay change, {part} part: {totals[part]:+.4f} ns")
    print(f"arrival {before['arrival']:.4f} -> {chosen['arrival']:.4f} ns, required {before['required']:.4f} -> "
          f"{chosen['required']:.4f} ns")

    # coupling of the path's nets, grounded and to each neighbour
    print()
    print(f"capacitance of the path's nets that changed, in fF (base/rev), with coupling changes of {args.coupling_min} fF or more")
    for net in sorted(path_nets):
        if abs(revision_rc.total.get(net, 0) - base_rc.total.get(net, 0)) < args.coupling_min / 10:
            continue
        old = base_rc.coupling.get(net, collections.Counter())
        new = revision_rc.coupling.get(net, collections.Counter())
        print(f"{net}: total {base_rc.total[net]:.2f}/{revision_rc.total[net]:.2f}, ground {base_rc.ground.get(net, 0):.2f}/"
              f"{revision_rc.ground.get(net, 0):.2f}, coupling {sum(old.values()):.2f}/{sum(new.values()):.2f}")
        moves = sorted((partner for partner in set(old) | set(new) if abs(new[partner] - old[partner]) >= args.coupling_min),
                       key=lambda partner: -abs(new[partner] - old[partner]))
        for partner in moves[:8]:
            print(f"  {partner}\t{old[partner]:.3f}/{new[partner]:.3f}\t{causes[partner][0] if partner in causes else 'unchanged'}")
        arrived = sorted(partner for partner in set(new) - set(old) if partner in causes)
        left = sorted(partner for partner in set(old) - set(new) if partner in causes)
        if arrived or left:
            print(f"  changed nets that became neighbours: {' '.join(arrived) or 'none'}; that ceased to be: {' '.join(left) or 'none'}")

    # nets with the same wires whose extracted capacitance moved, against their distance to a changed wire
    reach = 5 * base.units
    steady = [name for name in revision_rc.total if name not in causes and name in base_rc.total and name in revision.nets
              and abs(revision_rc.total[name] - base_rc.total[name]) >= 0.01]
    distances = near_changes(base, revision, changed, steady, reach)
    change = lambda name: revision_rc.total[name] - base_rc.total[name]
    print()
    print(f"nets with the same wires and pins whose extracted capacitance changed by 0.01 fF or more: {len(steady)}")
    for label, group in (("within", [name for name in steady if distances[name] is not None and distances[name] <= reach]),
                         ("farther than", [name for name in steady if distances[name] is None or distances[name] > reach])):
        largest = max(group, key=lambda name: abs(change(name)), default=None)
        farthest = max((distances[name] for name in group if distances[name] is not None), default=None)
        print(f"  {len(group)} {label} {base.um(reach):.0f} um of a removed or added wire on any layer"
              + (f", largest {largest} {base_rc.total[largest]:.2f} -> {revision_rc.total[largest]:.2f} fF" if largest else "")
              + (f", farthest {base.um(farthest):.2f} um" if farthest is not None else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--revision-def", required=True)
    parser.add_argument("--edits", required=True, help="the patch's edit script, with its eco_nets and eco_cells lists")
    parser.add_argument("--congestion", help="the revision's global-route congestion report")
    parser.add_argument("--base-spef")
    parser.add_argument("--revision-spef")
    parser.add_argument("--base-timing", help="setup report of the base, full_clock_expanded with cap and slew")
    parser.add_argument("--revision-timing")
    parser.add_argument("--from", dest="start", help="startpoint of the path; the revision's worst clock path if neither is given")
    parser.add_argument("--to", dest="end")
    parser.add_argument("--coupling-min", type=float, default=0.05, help="smallest coupling change listed, in fF")
    args = parser.parse_args()
    timing = [args.base_spef, args.revision_spef, args.base_timing, args.revision_timing]
    if any(timing) and not all(timing):
        parser.error("the path comparison needs both SPEFs and both timing reports")

    try:
        base = Layout(args.base_def)
        revision = Layout(args.revision_def)
        patch = Patch(args.edits)
        congestion = congestion_boxes(args.congestion, base.units) if args.congestion else ([], set())
    except (InputError, OSError) as error:
        print(f"FAIL eco_compare inputs: {error}")
        return 1
    failures = []

    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        same = base.sections[section] == revision.sections[section]
        print(f"{section.lower()}: {'unchanged' if same else 'CHANGED'} ({len(base.sections[section])} lines)")
    missing = sorted(name for name in patch.nets if name not in revision.nets)
    if missing:
        failures.append(f"{len(missing)} nets of the patch's list are not in the revision ({' '.join(missing[:5])})")

    changed, causes, unexplained = classify(base, revision, patch, congestion)
    unrouted = sorted(name for name in patch.nets & set(changed) if name in revision.nets and not revision.nets[name].statements)
    counts = collections.Counter(causes[name][0] for name in changed)
    print(f"nets whose wires or pins changed: {len(changed)}, of {len(patch.nets)} in the patch's list")
    for cause, count in counts.most_common():
        print(f"  {cause}: {count}")
    created = sum(1 for name in patch.nets & set(changed) if name not in base.nets)
    print(f"  of the patch's nets, new: {created}, base nets: {len(patch.nets & set(changed)) - created}, "
          f"left without wires: {len(unrouted)}")
    listed_unchanged = sorted(patch.nets - set(changed) - set(missing))
    if listed_unchanged:
        print(f"  in the patch's list with the same wires: {len(listed_unchanged)} ({' '.join(listed_unchanged[:5])})")
    print()
    print("net\tcause\tdetail\tchange")
    for name in sorted(changed, key=lambda name: (causes[name][0] == "patch", name)):
        cause, detail = causes[name]
        extent = change_extent(base, revision, name) if cause != "patch" else ""
        print(f"{name}\t{cause}\t{detail}\t{extent}")
    if unexplained:
        failures.append(f"{len(unexplained)} nets changed with no cause found ({' '.join(unexplained[:5])})")

    if all(timing):
        try:
            compare_path(args, base, revision, changed, causes, failures)
        except (InputError, OSError) as error:
            print(f"FAIL eco_compare inputs: {error}")
            return 1

    print()
    for failure in failures:
        print(f"FAIL eco_compare: {failure}")
    if not failures:
        print(f"PASS eco_compare: every one of the {len(changed)} changed nets has a cause")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
