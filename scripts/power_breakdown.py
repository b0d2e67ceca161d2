#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
CLOCK_PASS_CELL = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)\w*$")
GATE_CELL = re.compile(r"^sg13g2_slgcp\w*$")
MACRO_CELL = re.compile(r"^RM_")
DRIVE = re.compile(r"_(\d+)$")
RTL_NAME = re.compile(r"^[A-Za-z_]\w*(\[\d+\])*(\.[A-Za-z_]\w*(\[\d+\])*)*$")
CLOCK_PORTS = ("clk_core", "clk_fabric")
TOLERANCE_MW = 0.01


class InputError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    return path


# sign-off per-instance power, in mW
def read_instances(path):
    instances = {}
    with open(need_file(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected 6")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed power figure in {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                raise InputError(f"{path}:{number}: total is not the sum of its parts")
            instances[fields[0]] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


# toggle rate and duty of every pin and port in the workload run
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            # the annotation loop that follows the table
            if line.startswith("foreach") and activity:
                break
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise InputError(f"{path}:{number}: unparsed line {line[:80]!r}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed rate {match.group(2)!r}")
    if not activity:
        raise InputError(f"{path}: no pins")
    return activity


# final netlist: cell and pin connections of every instance
def verilog_name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def read_netlist(path):
    with open(need_file(path)) as handle:
        text = handle.read()
    if not text.lstrip().startswith("module"):
        raise InputError(f"{path}: no module")
    cells = {}
    for statement in text.split(";")[1:]:
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "inout", "assign", "endmodule", "//")):
            continue
        match = STATEMENT.match(statement + ";")
        if not match:
            raise InputError(f"{path}: unparsed statement {statement[:80]!r}")
        pins = {pin: verilog_name(net) for pin, net in CONNECTION.findall(match.group(3))}
        cells[verilog_name(match.group(2))] = (match.group(1), pins)
    if not cells:
        raise InputError(f"{path}: no instances")
    return cells


# clock pin energy of each memory port by the state of its enables, from the run's macro views
def read_macro_clock_energy(folder):
    energy = {}
    names = sorted(name for name in os.listdir(folder) if re.match(r"macro\d+\.lib$", name)) if os.path.isdir(folder) else []
    if not names:
        raise InputError(f"no macro views in {folder}")
    for name in names:
        with open(os.path.join(folder, name)) as handle:
            text = handle.read()
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if not cell:
            raise InputError(f"{folder}/{name}: no cell")
        for port in ("A", "B"):
            start = text.find(f"pin({port}_CLK)")
            if start < 0:
                continue
            end = text.find("pin(", start + 5)
            block = text[start:end if end > 0 else len(text)]
            states = {}
            for when, value in re.findall(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([\d.eE+-]+)\)', block):
                literals = {}
                for literal in when.split("&"):
                    literal = literal.strip()
                    inverted = literal.startswith("!")
                    pin = literal.lstrip("!").strip()
                    if not re.fullmatch(rf"{port}_(MEN|WEN|REN)", pin):
                        raise InputError(f"{folder}/{name}: unexpected condition {when!r}")
                    literals[pin[2:]] = not inverted
                if len(literals) != 3:
                    raise InputError(f"{folder}/{name}: unexpected condition {when!r}")
                states[(literals["MEN"], literals["WEN"], literals["REN"])] = float(value)
            if len(states) != 8:
                raise InputError(f"{folder}/{name}: {port}_CLK has {len(states)} enable states, expected 8")
            energy[(cell.group(1), port)] = states
    return energy


def model_power(states, clock_rate, men, wen, ren):
    # the power check weighs each state by the product of the pins' duties
    total = 0.0
    for (memory, write, read), picojoule in states.items():
        probability = (men if memory else 1 - men) * (wen if write else 1 - wen) * (ren if read else 1 - ren)
        total += probability * picojoule
    return total * clock_rate * 1e-9


# grouping table
def read_groups(path):
    rules, memories, events, plans, settings = [], [], [], [], {}
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = [field.strip() for field in line.split("\t") if field.strip()]
            kind = fields[0]
            try:
                if kind in ("register", "unprobed") and len(fields) == 5:
                    rules.append({"row": fields[1], "family": fields[2], "group": fields[3],
                                  "pattern": re.compile(fields[4]), "probe": kind == "register"})
                elif kind == "memory" and len(fields) in (4, 5):
                    memories.append({"row": fields[1], "instance": fields[2], "port": fields[3],
                                     "used": fields[4] if len(fields) == 5 else ""})
                elif kind == "event" and len(fields) == 3:
                    events.append({"name": fields[1], "expression": fields[2]})
                elif kind == "plan" and len(fields) == 6:
                    plans.append({"change": fields[1], "rows": fields[2], "families": re.compile(fields[3]),
                                  "share": fields[4], "gates": fields[5]})
                elif kind == "set" and len(fields) == 3:
                    settings[fields[1]] = fields[2]
                else:
                    raise InputError(f"{path}:{number}: unparsed rule {line!r}")
            except re.error as error:
                raise InputError(f"{path}:{number}: bad pattern ({error})")
    for key in ("clock", "scope", "frames"):
        if key not in settings:
            raise InputError(f"{path}: no '{key}' setting")
    return rules, memories, events, plans, settings


def unit_of(name):
    head = name.split(".", 1)[0]
    return head if head.startswith("u_") and "." in name else "top"


def row_number(row):
    return tuple(int(number) for number in re.findall(r"\d+", row)) or (0,)


class Design:
    def __init__(self, run, groups_path):
        self.instances = read_instances(os.path.join(run, "power", "instances.tsv"))
        self.activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
        self.cells = read_netlist(os.path.join(run, "layout", "final.v"))
        self.report = self.read_report(os.path.join(run, "report.json"))
        self.power_folder = os.path.join(run, "power")
        self.rules, self.memory_rules, self.events, self.plans, self.settings = read_groups(groups_path)
        missing = [name for name in self.instances if self.instances[name][4] > 0 and name not in self.cells]
        if missing:
            raise InputError(f"{len(missing)} powered instances not in the netlist, first {missing[0]}")
        self.trace_clocks()
        self.classify()

    @staticmethod
    def read_report(path):
        with open(need_file(path)) as handle:
            report = json.load(handle)
        for key in ("power_mw", "workload_ns"):
            if key not in report.get("figures", {}):
                raise InputError(f"{path}: no {key} figure")
        return report

    def rate(self, pin):
        if pin not in self.activity:
            raise InputError(f"no activity for {pin}")
        return self.activity[pin][0]

    def duty(self, pin):
        if pin not in self.activity:
            raise InputError(f"no activity for {pin}")
        return self.activity[pin][1]

    def trace_clocks(self):
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        # forward from each clock port through buffers, inverters and gates
        self.clock_root = {}
        self.gate_of_net = {}
        self.clock_cells = set()
        roots = [port for port in CLOCK_PORTS if port in self.loads]
        if self.settings["clock"] not in roots:
            raise InputError(f"clock port {self.settings['clock']} drives nothing in the netlist")
        for root in roots:
            stack = [(root, None)]
            while stack:
                net, gate = stack.pop()
                if net in self.clock_root:
                    continue
                self.clock_root[net] = root
                self.gate_of_net[net] = gate
                for name, pin in self.loads[net]:
                    cell, pins = self.cells[name]
                    if GATE_CELL.match(cell) and pin == "CLK":
                        self.clock_cells.add(name)
                        stack.append((pins["GCLK"], name))
                    elif CLOCK_PASS_CELL.match(cell) and pin == "A":
                        self.clock_cells.add(name)
                        stack.append((pins.get("X") or pins.get("Y"), gate))

    def classify(self):
        self.kind = {}
        for name, (cell, *_) in self.instances.items():
            pins = self.cells.get(name, (cell, {}))[1]
            if MACRO_CELL.match(cell):
                self.kind[name] = "memory"
            elif GATE_CELL.match(cell):
                self.kind[name] = "gate"
            elif name in self.clock_cells:
                self.kind[name] = "clock"
            elif "CLK" in pins and "Q" in pins:
                self.kind[name] = "register"
            else:
                self.kind[name] = "logic"

        # a combinational cell belongs to the unit of the nearest register, gate or memory in its fanout
        self.owner = {}
        frontier = []
        for name, kind in self.kind.items():
            if kind in ("register", "memory", "gate"):
                self.owner[name] = unit_of(name)
                frontier.append(name)
        while frontier:
            following = []
            for name in frontier:
                for pin, net in self.cells.get(name, ("", {}))[1].items():
                    if pin in OUTPUT_PINS or net not in self.drivers:
                        continue
                    driver = self.drivers[net][0]
                    if driver in self.owner or self.kind.get(driver) != "logic":
                        continue
                    self.owner[driver] = self.owner[name]
                    following.append(driver)
            frontier = following
        for name, kind in self.kind.items():
            if kind == "logic" and name not in self.owner:
                self.owner[name] = unit_of(name)

    # power of each clock leaf shared out over the sinks of its net
    def leaf_share(self, name):
        net = self.cells[name][1]["CLK"]
        driver = self.drivers.get(net, (None, None))[0]
        if driver is None or self.kind.get(driver) != "clock":
            return 0.0
        return self.instances[driver][4] / len(self.loads[net])

    def register_groups(self):
        groups = {}
        root_rates = {root: self.rate(root) for root in CLOCK_PORTS if root in self.loads}
        for name, kind in self.kind.items():
            if kind != "register":
                continue
            bit = name.split("$", 1)[0]
            net = self.cells[name][1]["CLK"]
            if net not in self.clock_root:
                raise InputError(f"register {name} has no clock from a clock port (net {net})")
            gate = self.gate_of_net[net]
            root = self.clock_root[net]
            for rule in self.rules:
                match = rule["pattern"].search(bit)
                if match:
                    row, probe = rule["row"].format(*match.groups()), rule["probe"]
                    family = rule["family"].format(*match.groups())
                    group = rule["group"].format(*match.groups())
                    break
            else:
                register = bit.rsplit("[", 1)[0] if re.search(r"\[\d+\]$", bit) else bit
                row, family, group, probe = "", re.sub(r"\[\d+\]", "", register), register, bool(RTL_NAME.match(bit))
            entry = groups.setdefault((family, group), {
                "row": row, "family": family, "group": group, "flops": 0, "power": 0.0, "leaf": 0.0,
                "clocked": 0.0, "gates": set(), "bits": [], "probe": probe})
            entry["flops"] += 1
            entry["power"] += self.instances[name][4]
            entry["leaf"] += self.leaf_share(name)
            entry["clocked"] += self.rate(name + ".CLK") / root_rates[root]
            entry["gates"].add(gate or root)
            entry["bits"].append(bit)
        for entry in groups.values():
            entry["clocked"] /= entry["flops"]
        return groups

    def check_memories(self):
        macros = sorted(name for name, kind in self.kind.items() if kind == "memory")
        self.macro_energy = read_macro_clock_energy(self.power_folder) if macros else {}
        listed = {rule["instance"] for rule in self.memory_rules}
        for name in macros:
            if name not in listed:
                raise InputError(f"memory {name} has no row in the grouping table")
        for name in listed:
            if name not in self.kind:
                raise InputError(f"memory {name} of the grouping table is not in the run")
        return macros


# probe for the exact change counts, bound into the testbench
def in_scope(expression, scope):
    return re.sub(r"(?<![\w.$])(u_\w+)", scope + r".\1", expression)


def write_probe(design, path):
    scope = design.settings["scope"]
    groups = design.register_groups()
    families = defaultdict(list)
    counters = []
    for key in sorted(groups):
        entry = groups[key]
        if entry["probe"]:
            families[entry["family"]].extend(entry["bits"])
            counters.append(("group", entry["family"], entry["group"], entry["bits"]))
    for family in sorted(families):
        counters.append(("family", family, "", families[family]))

    lines = ["module ptk_power_probe;", "", f"  wire clk = {scope}.{design.settings['clock']};",
             "  longint unsigned cycles = 0;", "  int counts_file;", "  string counts_path;", ""]
    for number, (kind, family, group, bits) in enumerate(counters):
        refs = ",\n      ".join(f"{scope}.{bit}" for bit in bits)
        lines += [f"  // {kind} {family} {group}".rstrip(),
                  f"  wire [{len(bits) - 1}:0] now_{number} = {{\n      {refs}}};",
                  f"  logic [{len(bits) - 1}:0] last_{number};",
                  f"  longint unsigned changes_{number} = 0;", ""]

    lines.append("  // memory ports")
    for number, rule in enumerate(design.memory_rules):
        macro = f"{scope}.{rule['instance']}.{rule['port']}"
        used = in_scope(rule["used"], scope) if rule["used"] else "1'b0"
        lines += [f"  wire men_{number} = {macro}_MEN;", f"  wire ren_{number} = {macro}_REN;",
                  f"  wire wen_{number} = {macro}_WEN;", f"  wire used_{number} = {used};",
                  f"  longint unsigned reads_{number} = 0, writes_{number} = 0, used_reads_{number} = 0;",
                  f"  longint unsigned idle_{number} = 0, idle_read_{number} = 0, idle_write_{number} = 0;"]
    lines += ["", "  // events that the planned enables use"]
    for number, event in enumerate(design.events):
        lines += [f"  wire event_{number} = {in_scope(event['expression'], scope)};",
                  f"  longint unsigned event_count_{number} = 0;"]

    lines += ["", "  always @(posedge clk) begin", "    cycles <= cycles + 1;"]
    for number in range(len(counters)):
        lines += [f"    if (cycles != 0 && now_{number} != last_{number}) changes_{number} <= changes_{number} + 1;",
                  f"    last_{number} <= now_{number};"]
    for number in range(len(design.memory_rules)):
        lines += [f"    if (men_{number} && ren_{number} && !wen_{number}) reads_{number} <= reads_{number} + 1;",
                  f"    if (men_{number} && wen_{number}) writes_{number} <= writes_{number} + 1;",
                  f"    if (!men_{number} && (ren_{number} || wen_{number})) idle_{number} <= idle_{number} + 1;",
                  f"    if (!men_{number} && ren_{number}) idle_read_{number} <= idle_read_{number} + 1;",
                  f"    if (!men_{number} && wen_{number}) idle_write_{number} <= idle_write_{number} + 1;",
                  f"    if (used_{number}) used_reads_{number} <= used_reads_{number} + 1;"]
    for number in range(len(design.events)):
        lines.append(f"    if (event_{number}) event_count_{number} <= event_count_{number} + 1;")
    lines += ["  end", "", "  final begin",
              '    if (!$value$plusargs("power_counts=%s", counts_path)) counts_path = "power_counts.tsv";',
              '    counts_file = $fopen(counts_path, "w");',
              '    $fdisplay(counts_file, "cycles\\t%0d", cycles);']
    for number, (kind, family, group, _) in enumerate(counters):
        lines.append(f'    $fdisplay(counts_file, "{kind}\\t{family}\\t{group}\\t%0d", changes_{number});')
    for number, rule in enumerate(design.memory_rules):
        lines.append(f'    $fdisplay(counts_file, "memory\\t{rule["instance"]}\\t{rule["port"]}\\t%0d\\t%0d\\t%0d\\t%0d\\t%0d\\t%0d", '
                     f"reads_{number}, writes_{number}, used_reads_{number}, idle_{number}, idle_read_{number}, idle_write_{number});")
    for number, event in enumerate(design.events):
        lines.append(f'    $fdisplay(counts_file, "event\\t{event["name"]}\\t%0d", event_count_{number});')
    lines += ["    $fclose(counts_file);", "  end", "", "endmodule", "",
              f"bind {scope.split('.')[0]} ptk_power_probe u_power_probe ();", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def read_counts(path):
    counts = {"groups": {}, "families": {}, "memories": {}, "events": {}}
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "cycles" and len(fields) == 2:
                    counts["cycles"] = int(fields[1])
                elif fields[0] == "group" and len(fields) == 4:
                    counts["groups"][(fields[1], fields[2])] = int(fields[3])
                elif fields[0] == "family" and len(fields) == 4:
                    counts["families"][fields[1]] = int(fields[3])
                elif fields[0] == "memory" and len(fields) == 9:
                    counts["memories"][(fields[1], fields[2])] = [int(value) for value in fields[3:]]
                elif fields[0] == "event" and len(fields) == 3:
                    counts["events"][fields[1]] = int(fields[2])
                else:
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line {line.strip()!r}")
    if not counts.get("cycles"):
        raise InputError(f"{path}: no cycle count")
    return counts


# reStructuredText tables
def rst_table(header, rows):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in text[1:]]
    return "\n".join(lines + [rule]) + "\n"


def mw(value):
    return "" if value is None else f"{value:.3f}"


def share(value):
    if value is None:
        return ""
    if value == 0 or value >= 0.001:
        return f"{value:.4f}"
    return f"{value:.1e}"


def heading(title, mark="-"):
    return f"{title}\n{mark * len(title)}\n\n"


class Breakdown:
    def __init__(self, design, counts, top):
        self.design = design
        self.counts = counts
        self.top = top
        self.figures = design.report["figures"]
        self.cycles = counts["cycles"] if counts else None
        self.tsv = [["table", "row", "name", "detail", "flops", "power_mw", "leaf_mw", "clocked", "changed",
                     "changed_entry", "note"]]
        self.text = []

    def kinds(self):
        kinds = defaultdict(float)
        units = defaultdict(lambda: defaultdict(float))
        leakage = 0.0
        for name, (cell, internal, switching, leak, total) in self.design.instances.items():
            kind = self.design.kind[name]
            leakage += leak
            if kind == "clock":
                kinds["clock buffers and inverters"] += internal + leak
                kinds["clock-net switching"] += switching
                units["clock tree"]["clock"] += total
            elif kind == "gate":
                kinds["clock gates"] += internal + leak
                kinds["clock-net switching"] += switching
                units[unit_of(name)]["gates"] += total
            elif kind == "register":
                kinds["registers"] += total
                units[unit_of(name)]["registers"] += total
            elif kind == "memory":
                kinds[f"memory {name.rsplit('.', 1)[0]}"] += total
                units[unit_of(name)]["memories"] += total
            else:
                owner = self.design.owner[name]
                kinds[f"combinational {owner}"] += total
                units[owner]["logic"] += total
        self.kind_power = kinds
        self.total = sum(kinds.values())
        self.difference = self.total - self.figures["power_mw"]
        self.leakage = leakage

        order = ["clock buffers and inverters", "clock-net switching", "clock gates", "registers"]
        order += sorted(key for key in kinds if key.startswith("combinational"))
        order += sorted(key for key in kinds if key.startswith("memory"))
        rows = []
        for number, key in enumerate(order, start=1):
            rows.append([f"K{number}", key, mw(kinds[key]), f"{100 * kinds[key] / self.total:.1f}"])
            self.tsv.append(["kind", f"K{number}", key, "", "", mw(kinds[key]), "", "", "", "", ""])
        rows.append(["", "total", mw(self.total), "100.0"])
        clock = kinds["clock buffers and inverters"] + kinds["clock-net switching"] + kinds["clock gates"]
        self.text.append(heading("By kind"))
        self.text.append(rst_table(["row", "kind", "mW", "%"], rows))
        self.text.append(f"\nThe rows add up to {self.total:.3f} mW against the run's power_mw of "
                         f"{self.figures['power_mw']:.3f} mW (difference {self.difference:+.4f} mW). The clock rows give "
                         f"{clock:.3f} mW against its clock_power_mw of {self.figures.get('clock_power_mw', float('nan')):.3f} mW. "
                         f"Leakage is {leakage:.3f} mW of the total.\n\n")

        rows = []
        for number, unit in enumerate(sorted(units, key=lambda name: -sum(units[name].values())), start=1):
            parts = units[unit]
            whole = sum(parts.values())
            rows.append([f"U{number}", unit, mw(parts["registers"]), mw(parts["gates"]), mw(parts["logic"]),
                         mw(parts["memories"]), mw(parts["clock"]), mw(whole)])
            self.tsv.append(["unit", f"U{number}", unit, "", "", mw(whole), "", "", "", "", ""])
        self.text.append(heading("By unit"))
        self.text.append(rst_table(["row", "unit", "registers", "gates", "logic", "memories", "clock tree", "total mW"], rows))
        self.text.append("\nCombinational cells are counted in the unit of the nearest register, gate or memory "
                         "that they feed. The clock tree's buffers and inverters stand in a row of their own.\n\n")

    def registers(self):
        groups = self.design.register_groups()
        families = {}
        for key, entry in groups.items():
            family = families.setdefault(entry["family"], {
                "row": entry["row"], "flops": 0, "power": 0.0, "leaf": 0.0, "clocked": 0.0, "changed_sum": 0.0,
                "gates": set(), "members": 0, "probe": entry["probe"]})
            family["flops"] += entry["flops"]
            family["power"] += entry["power"]
            family["leaf"] += entry["leaf"]
            family["clocked"] += entry["clocked"] * entry["flops"]
            family["gates"] |= entry["gates"]
            family["members"] += 1
            entry["changed"] = None
            if self.counts and entry["probe"]:
                if key not in self.counts["groups"]:
                    raise InputError(f"counts file has no group {key}")
                entry["changed"] = self.counts["groups"][key] / self.cycles
                family["changed_sum"] += entry["changed"] * entry["flops"]
        for name, family in families.items():
            family["clocked"] /= family["flops"]
            family["changed"] = family["changed_entry"] = None
            if self.counts and family["probe"]:
                if name not in self.counts["families"]:
                    raise InputError(f"counts file has no family {name}")
                family["changed"] = self.counts["families"][name] / self.cycles
                family["changed_entry"] = family["changed_sum"] / family["flops"]

        named = sorted((name for name in families if families[name]["row"]),
                       key=lambda name: (row_number(families[name]["row"]), name))
        others = sorted((name for name in families if not families[name]["row"]), key=lambda name: -families[name]["power"])
        last = max((row_number(families[name]["row"])[0] for name in named), default=0)
        for number, name in enumerate(others, start=last + 1):
            families[name]["row"] = f"R{number}"
        self.families = families

        def clock_text(gates):
            return next(iter(gates)).replace(".u_cell", "") if len(gates) == 1 else f"{len(gates)} gates"

        rows = []
        for name in named + others:
            family = families[name]
            values = [family["row"], name, str(family["flops"]), mw(family["power"]), mw(family["leaf"]),
                      share(family["clocked"]), share(family["changed"]), share(family["changed_entry"]),
                      clock_text(family["gates"])]
            if name in named or name in others[:self.top]:
                rows.append(values)
            self.tsv.append(["family", values[0], name, values[8], values[2], values[3], values[4], values[5],
                             values[6], values[7], f"{family['members']} groups"])
        for key in sorted(groups):
            entry = groups[key]
            self.tsv.append(["group", entry["row"] or families[entry["family"]]["row"], entry["family"], entry["group"],
                             str(entry["flops"]), mw(entry["power"]), mw(entry["leaf"]), share(entry["clocked"]),
                             share(entry["changed"]), "", clock_text(entry["gates"])])
        self.text.append(heading("Register groups"))
        self.text.append(rst_table(["row", "group", "flops", "mW", "leaf mW", "clocked", "changed", "entry changed", "clock"], rows))
        self.text.append(f"\nThe {len(groups)} groups hold {sum(entry['flops'] for entry in groups.values())} flops and "
                         f"{sum(entry['power'] for entry in groups.values()):.3f} mW. Named rows come first, then the "
                         f"{min(self.top, len(others))} largest of the other {len(others)} registers. Clocked is the share "
                         "of cycles in which the flops' clock pins rise (flop-weighted), changed the share in which any "
                         "bit of the row changes, and entry changed the same share for each of the row's groups "
                         "(its entries), weighted by flops. Leaf mW is the power of the clock leaves that drive the "
                         "flops, shared out over each leaf's sinks.\n\n")

    def memories(self):
        frames = int(self.design.settings["frames"])
        clock_rate = self.design.rate(self.design.settings["clock"]) / 2
        seconds = self.figures["workload_ns"] * 1e-9
        rows = []
        self.memory_saving = 0.0
        self.memory_idle = 0.0
        self.design.check_memories()
        for rule in self.design.memory_rules:
            instance, port = rule["instance"], rule["port"]
            cell = self.design.instances[instance][0]
            states = self.design.macro_energy.get((cell, port))
            if states is None:
                raise InputError(f"no clock energy for {cell} port {port}")
            first_port = rule is next(other for other in self.design.memory_rules if other["instance"] == instance)
            power = self.design.instances[instance][4] if first_port else None
            men, wen, ren = (self.design.duty(f"{instance}.{port}_{pin}") for pin in ("MEN", "WEN", "REN"))
            now = model_power(states, clock_rate, men, wen, ren)
            values = [""] * 7
            if self.counts:
                key = (instance, port)
                if key not in self.counts["memories"]:
                    raise InputError(f"counts file has no memory {key}")
                reads, writes, used, idle, idle_read, idle_write = self.counts["memories"][key]
                after = model_power(states, clock_rate, men, writes / self.cycles, reads / self.cycles)
                both = idle_read + idle_write - idle
                idle_energy = ((idle_read - both) * states[(False, False, True)] + (idle_write - both) * states[(False, True, False)]
                               + both * states[(False, True, True)])
                idle_mw = idle_energy * 1e-12 / seconds * 1e3
                self.memory_saving += now - after
                self.memory_idle += idle_mw
                values = [f"{reads / frames:.1f}", f"{writes / frames:.1f}", f"{used / frames:.1f}" if rule["used"] else "",
                          str(idle), share(idle / self.cycles), mw(idle_mw), mw(now - after)]
            row = [rule["row"], instance.replace(".u_macro", ""), port, mw(power), mw(now)] + values
            rows.append(row)
            self.tsv.append(["memory", rule["row"], instance, port, "", mw(power), "", "", "", "", ";".join(row[4:])])
        self.text.append(heading("Memories"))
        self.text.append(rst_table(["row", "memory", "port", "mW", "clock pin mW", "reads/frame", "writes/frame",
                                    "used reads/frame", "idle enable cycles", "share", "idle mW", "enables held mW"], rows))
        self.text.append(f"\nAccesses are given per frame over the run's {frames} frames. Idle enable cycles are cycles "
                         "with the port's read or write enable high while its memory enable is low, and idle mW is their "
                         "clock energy from the macro's view, counted cycle by cycle. The power check weighs each enable "
                         "state of the clock pin by the product of the pins' duties. Clock pin mW is that figure for the "
                         "run, and enables held mW is how far it falls when the read and write enables are high only "
                         "in reads and writes. A memory's power stands on its first port.\n\n")
        if self.counts:
            self.text.append(f"Over the eight memories the idle enable cycles draw {self.memory_idle:.3f} mW, and the "
                             f"power check's figure falls by {self.memory_saving:.3f} mW when the enables are held.\n\n")

    def events(self):
        if not self.counts:
            return
        rows = []
        for event in self.design.events:
            if event["name"] not in self.counts["events"]:
                raise InputError(f"counts file has no event {event['name']}")
            count = self.counts["events"][event["name"]]
            rows.append([event["name"], str(count), share(count / self.cycles)])
            self.tsv.append(["event", "", event["name"], "", "", "", "", "", share(count / self.cycles), "", str(count)])
        self.text.append(heading("Events"))
        self.text.append(rst_table(["event", "cycles", "share"], rows))
        self.text.append(f"\nOver {self.cycles} clock cycles of the probe run.\n\n")

    def plan(self):
        if not self.counts or not self.design.plans:
            return
        names = {re.sub(r"\W+", "_", name).strip("_"): count for name, count in self.counts["events"].items()}
        names["cycles"] = self.cycles
        gate_power = self.kind_power["clock gates"] / max(1, sum(1 for kind in self.design.kind.values() if kind == "gate"))
        rows = []
        total = 0.0
        leaf_total = 0.0
        for plan in self.design.plans:
            members = [name for name in self.families if plan["families"].search(name)]
            if not members:
                raise InputError(f"plan {plan['change']}: no register row matches {plan['families'].pattern}")
            try:
                new_share = eval(plan["share"], {"__builtins__": {}}, names)
                gates = int(plan["gates"])
            except (NameError, SyntaxError, ValueError, ZeroDivisionError) as error:
                raise InputError(f"plan {plan['change']}: {error}")
            power = sum(self.families[name]["power"] for name in members)
            leaf = sum(self.families[name]["leaf"] for name in members)
            clocked = sum(self.families[name]["clocked"] * self.families[name]["flops"] for name in members)
            clocked /= sum(self.families[name]["flops"] for name in members)
            saving = power * (1 - new_share / clocked) - gates * gate_power
            leaf_saving = leaf * (1 - new_share / clocked)
            total += saving
            leaf_total += leaf_saving
            rows.append([plan["change"], plan["rows"], mw(power), share(clocked), share(new_share), str(gates),
                         mw(saving), mw(leaf_saving)])
            self.tsv.append(["plan", plan["rows"], plan["change"], plan["share"], "", mw(saving), mw(leaf_saving),
                             share(clocked), share(new_share), "", f"{gates} gates"])
        self.plan_total = (total, leaf_total)
        self.text.append(heading("Planned enables"))
        self.text.append(rst_table(["change", "rows", "mW", "clocked", "new clocked", "new gates", "register saving mW",
                                    "leaf saving mW"], rows))
        self.text.append(f"\nA register saving is the rows' power times one less the ratio of new to present clocked "
                         f"share, less {gate_power * 1e3:.2f} uW for each new gate (the mean of the present gates). The leaf "
                         f"saving is the leaf power of the same flops scaled alike. Together {total:.3f} mW of registers "
                         f"and {leaf_total:.3f} mW of clock leaves.\n\n")

    def sizing(self):
        upsized = 0.0
        for name, (cell, internal, switching, leakage, total) in self.design.instances.items():
            if self.design.kind[name] != "logic":
                continue
            drive = DRIVE.search(cell)
            if drive and int(drive.group(1)) > 1:
                upsized += total
        combinational = sum(value for key, value in self.kind_power.items() if key.startswith("combinational"))
        self.sizing_figures = (combinational, upsized, self.leakage)
        self.text.append(heading("Sizing"))
        self.text.append(f"Combinational cells draw {combinational:.3f} mW, of which {upsized:.3f} mW is in cells above "
                         f"the smallest drive. The whole design leaks {self.leakage:.3f} mW. Resizing every one of those "
                         f"cells one step down would save at most about half of both, {0.5 * (upsized + self.leakage):.3f} mW.\n")

    def write(self, rst_path, tsv_path):
        with open(rst_path, "w") as handle:
            handle.write("".join(self.text))
        with open(tsv_path, "w") as handle:
            handle.write("\n".join("\t".join(row) for row in self.tsv) + "\n")


def main():
    parser = argparse.ArgumentParser(description="power breakdown of a sign-off power run")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--groups", required=True, help="grouping table")
    parser.add_argument("--counts", help="change counts from the probe run")
    parser.add_argument("--probe", help="write the probe module here and stop")
    parser.add_argument("--rst", default="breakdown.rst")
    parser.add_argument("--tsv", default="breakdown.tsv")
    parser.add_argument("--top", type=int, default=20, help="other registers listed")
    args = parser.parse_args()
    try:
        design = Design(args.run, args.groups)
        if args.probe:
            write_probe(design, args.probe)
            print(f"probe: {args.probe}")
            return 0
        breakdown = Breakdown(design, read_counts(args.counts) if args.counts else None, args.top)
        breakdown.kinds()
        breakdown.registers()
        breakdown.memories()
        breakdown.events()
        breakdown.plan()
        breakdown.sizing()
        breakdown.write(args.rst, args.tsv)
    except InputError as error:
        print(f"FAIL power breakdown: {error}", file=sys.stderr)
        return 1
    print(f"power breakdown: rows add up to {breakdown.total:.3f} mW, power_mw {breakdown.figures['power_mw']:.3f} mW, "
          f"difference {breakdown.difference:+.4f} mW; written {args.rst} and {args.tsv}")
    if abs(breakdown.difference) > TOLERANCE_MW:
        print(f"FAIL power breakdown: rows differ from power_mw by {breakdown.difference:+.4f} mW (limit {TOLERANCE_MW} mW)",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
