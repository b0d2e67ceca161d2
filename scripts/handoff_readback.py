#!/usr/bin/env python3
"""Reads the hand-off views back: a wrapper around the block's timing model and abstract, the pins of the views
against the netlist, and the slack of every port path through the model against the flat routed block."""
import argparse
import re
import statistics
import sys

from items import Items
from liberty import liberty_groups

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
MINIMUM_BOUND = 0.010
PERIOD_SHARE = 0.01


def netlist_ports(path):
    """{base name: (direction, msb, lsb)} of the netlist's top module; msb and lsb are None on a single bit."""
    text = open(path).read()
    header = re.search(r"^module ptk\s*\((.*?)\);(.*?)^\s*(?:wire|endmodule)\b", text, re.M | re.S)
    if not header:
        sys.exit(f"handoff_readback: no module ptk in {path}")
    ports = {}
    for direction, msb, lsb, names in DECLARATION.findall(header.group(2)):
        for name in names.replace(",", " ").split():
            ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    return ports


def bits(base, msb, lsb):
    if msb is None:
        return [base]
    return [f"{base}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]


# wrapper and constraints

def write_wrapper(args):
    ports = netlist_ports(args.netlist)
    lines = ["module ptk_wrapper ("]
    lines.append(",\n".join(f"  {name}" for name in ports) + ");")
    for name, (direction, msb, lsb) in ports.items():
        lines.append(f"  {direction} {f'[{msb}:{lsb}] ' if msb is not None else ''}{name};")
    lines.append("")
    lines.append("  ptk u_ptk (")
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(args.wrapper, "w") as output:
        output.write("\n".join(lines) + "\n")

    # a model arc counts the block's clock tree, so it cannot carry a bound that ignores clock latency: both sides leave
    # the reset bound out and time the reset pins by their recovery checks, and the wrapper drops what names internal pins
    commands = logical_lines(args.sdc)
    flat, wrapper, dropped_both, dropped_wrapper = [], [], 0, 0
    for command in commands:
        words = command.split()
        if words and words[0] in ("set_max_delay", "set_min_delay") and "-ignore_clock_latency" in words and "get_ports" in command:
            dropped_both += 1
            continue
        flat.append(command)
        if "get_pins" in command or "get_cells" in command:
            dropped_wrapper += 1
            continue
        wrapper.append(command)
    for name, text in ((args.flat_sdc, flat), (args.wrapper_sdc, wrapper)):
        with open(name, "w") as output:
            output.write("\n".join(text) + "\n")
    print(f"handoff_readback: {args.wrapper} with {len(ports)} ports; {args.flat_sdc} without {dropped_both} port bound(s) "
          f"that count no clock latency; {args.wrapper_sdc} also without {dropped_wrapper} line(s) on the block's own pins")


def logical_lines(path):
    """The SDC's lines with continuations joined."""
    joined = []
    pending = ""
    for line in open(path):
        line = line.rstrip("\n")
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        joined.append(pending + line)
        pending = ""
    return joined


# pins of the abstract, the timing models and the netlist

def lef_pins(path):
    """{pin: (direction, use)} of the abstract's macro."""
    text = open(path).read()
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin.group(2))
        use = re.search(r"USE (\w+)", pin.group(2))
        pins[pin.group(1)] = (direction.group(1).lower() if direction else "none", use.group(1).upper() if use else "SIGNAL")
    return pins


def liberty_view(path):
    """Bit pins with direction, buses with their declared range and bit pins, and supply pins of cell ptk."""
    library = liberty_groups(path)[3][0]
    types = {group[1]: group[2] for group in library[3] if group[0] == "type"}
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == "ptk"]
    if len(cells) != 1:
        return None
    bit_pins, buses, supplies = {}, {}, {}
    for child in cells[0][3]:
        if child[0] == "pin":
            bit_pins[child[1]] = child[2].get("direction", "none")
        elif child[0] == "bus":
            declared = types.get(child[2].get("bus_type", ""), {})
            members = []
            for pin in child[3]:
                if pin[0] == "pin":
                    bit_pins[pin[1]] = pin[2].get("direction", child[2].get("direction", "none"))
                    members.append(pin[1])
            buses[child[1]] = (int(declared.get("bit_from", -1)), int(declared.get("bit_to", -1)), sorted(members))
        elif child[0] == "pg_pin":
            supplies[child[1]] = child[2].get("pg_type", "none")
    return bit_pins, buses, supplies


def check_pins(args):
    items = Items()
    ports = netlist_ports(args.netlist)
    expected = {bit: direction for name, (direction, msb, lsb) in ports.items() for bit in bits(name, msb, lsb)}
    lef = lef_pins(args.lef)
    lef_signal = {name: direction for name, (direction, use) in lef.items() if use == "SIGNAL"}
    lef_supply = {name: use for name, (direction, use) in lef.items() if use in ("POWER", "GROUND")}
    problems = compare_bits("LEF", lef_signal, expected)
    lef_buses = {}
    for name in lef_signal:
        found = re.match(r"^(\w+)\[(\d+)\]$", name)
        if found:
            lef_buses.setdefault(found.group(1), set()).add(int(found.group(2)))
    for name, (direction, msb, lsb) in ports.items():
        if msb is not None and lef_buses.get(name) != set(range(min(msb, lsb), max(msb, lsb) + 1)):
            problems.append(f"LEF bus {name} has {len(lef_buses.get(name, ()))} bits against [{msb}:{lsb}]")
    items.check("readback_pins_lef", not problems, f"{len(lef_signal)} signal pins equal the netlist's {len(ports)} ports "
                f"({len(expected)} bits) in name, direction and bus width" if not problems else "; ".join(problems[:6]))

    for path in args.liberty:
        label = corner_label(path)
        view = liberty_view(path)
        if view is None:
            items.check(f"readback_pins_{label}", False, f"no single cell ptk in {path}")
            continue
        bit_pins, buses, supplies = view
        problems = compare_bits("Liberty", bit_pins, expected)
        problems += compare_bits("Liberty against LEF", bit_pins, lef_signal)
        for name, (direction, msb, lsb) in ports.items():
            if msb is None:
                if name in buses:
                    problems.append(f"Liberty has a bus {name} where the netlist has one bit")
                continue
            if name not in buses:
                problems.append(f"Liberty has no bus {name}")
                continue
            bit_from, bit_to, members = buses[name]
            if (bit_from, bit_to) != (msb, lsb) or members != sorted(bits(name, msb, lsb)):
                problems.append(f"Liberty bus {name} is [{bit_from}:{bit_to}] with {len(members)} bits against [{msb}:{lsb}]")
        supply_kinds = {"primary_power": "POWER", "primary_ground": "GROUND"}
        liberty_supply = {name: supply_kinds.get(kind, kind) for name, kind in supplies.items()}
        if liberty_supply != lef_supply:
            problems.append(f"supply pins {liberty_supply} in Liberty against {lef_supply} in LEF")
        items.check(f"readback_pins_{label}", not problems, f"{len(bit_pins)} bit pins in {len(buses)} buses and "
                    f"{len(bit_pins) - sum(len(bus[2]) for bus in buses.values())} single pins, and supply pins "
                    f"{', '.join(sorted(liberty_supply))}, equal to the LEF and the netlist" if not problems else "; ".join(problems[:6]))
    return items


def compare_bits(label, seen, expected):
    problems = []
    missing = sorted(set(expected) - set(seen))
    extra = sorted(set(seen) - set(expected))
    direction = sorted(name for name in set(seen) & set(expected) if seen[name] != expected[name])
    for text, names in (("lacks", missing), ("has extra", extra), ("differs in direction on", direction)):
        if names:
            problems.append(f"{label} {text} {', '.join(names[:4])}{' and more' if len(names) > 4 else ''}")
    return problems


def corner_label(path):
    found = re.search(r"(slow|typ|fast)_\w+?C(?=\W|_|$)", path)
    return found.group(0) if found else path


# slack of the port paths

def read_paths(path, items, key):
    """Port paths {(check, direction, port, edge, clock, clock edge): (slack, start, end)}, the clock pins' arrival
    and the paths of the second pass, if any."""
    paths, clock_pins, second = {}, {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        items.check(key, False, f"cannot read {path}: {error.strerror}")
        return None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) == 10 and words[0] in ("path", "excluded") and words[1] in ("max", "min") and words[2] in ("input", "output"):
            table = paths if words[0] == "path" else second
            table[tuple(words[1:7])] = (float(words[7]), words[8], words[9])
        elif len(words) == 4 and words[0] == "clock_pin":
            clock_pins[words[1]] = (float(words[2]), float(words[3]))
        else:
            items.check(key, False, f"line {number} of {path} not understood: {line[:80]}")
            return None
    return paths, clock_pins, second


def clock_periods(sdc):
    periods = {}
    for line in logical_lines(sdc):
        found = re.match(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", line)
        if found:
            periods[found.group(1)] = float(found.group(2))
    return periods


def worst(differences):
    return max(differences, key=lambda entry: abs(entry[0]))


def compare(args):
    items = Items()
    periods = clock_periods(args.sdc)
    bounds = {clock: max(MINIMUM_BOUND, PERIOD_SHARE * period) for clock, period in periods.items()}
    summary = []
    for corner, flat_path, model_path in args.pair:
        key = f"readback_paths_{corner}"
        flat = read_paths(flat_path, items, key)
        model = read_paths(model_path, items, key)
        if flat is None or model is None:
            continue
        flat_paths, model_paths, clock_pins, excluded = flat[0], model[0], model[1], model[2]
        only_flat = sorted(set(flat_paths) - set(model_paths))
        only_model = sorted(set(model_paths) - set(flat_paths))
        common = sorted(set(flat_paths) & set(model_paths))
        unknown = sorted({entry[4] for entry in common} - set(bounds))
        counts = {check: sum(1 for entry in common if entry[0] == check) for check in ("max", "min")}
        good = not only_flat and not only_model and counts["max"] > 0 and counts["min"] > 0 and not unknown
        items.check(key, good, f"{len(common)} port paths on both sides ({counts['max']} setup, {counts['min']} hold), "
                    f"{len({entry[2] for entry in common})} ports" +
                    (f"; flat only: {' '.join(only_flat[0])}" if only_flat else "") +
                    (f"; model only: {' '.join(only_model[0])}" if only_model else "") +
                    (f"; clocks without a period: {', '.join(unknown)}" if unknown else ""))
        if not good:
            continue

        # every path within its clock's bound
        differences = [(model_paths[entry][0] - flat_paths[entry][0], entry) for entry in common]
        beyond = [(difference, entry) for difference, entry in differences if abs(difference) > bounds[entry[4]]]
        texts = []
        for check, name in (("max", "setup"), ("min", "hold")):
            chosen = [pair for pair in differences if pair[1][0] == check]
            difference, entry = worst(chosen)
            texts.append(f"{name} worst {difference * 1000:+.1f} ps at {entry[2]} ({entry[3]} data, {entry[4]})")
            summary.append((corner, name, len(chosen), difference, entry))
        bound_text = ", ".join(f"{clock} {bound * 1000:.1f} ps" for clock, bound in sorted(bounds.items()))
        items.check(f"readback_slack_{corner}", not beyond, "; ".join(texts) + f"; bounds {bound_text}" if not beyond else
                    f"{len(beyond)} of {len(differences)} port paths beyond the bound, worst {worst(beyond)[0] * 1000:+.1f} ps at "
                    f"{' '.join(worst(beyond)[1])} (flat {flat_paths[worst(beyond)[1]][0]:.4f} ns, model "
                    f"{model_paths[worst(beyond)[1]][0]:.4f} ns, bound {bounds[worst(beyond)[1][4]] * 1000:.1f} ps)")

        # a driver counted into the model as well as at the wrapper moves every path of its clock by about its delay
        texts, good = [], True
        for clock in sorted(bounds):
            if clock not in clock_pins:
                texts.append(f"{clock}: no arrival at the model's clock pin")
                good = False
                continue
            driver = clock_pins[clock][0]
            shifts = []
            for check in ("max", "min"):
                for direction in ("output", "input"):
                    chosen = [difference for difference, entry in differences
                              if entry[4] == clock and entry[0] == check and entry[1] == direction]
                    if chosen:
                        shifts.append((check, direction, statistics.median(chosen)))
            largest = max(shifts, key=lambda shift: abs(shift[2])) if shifts else None
            clock_good = bool(shifts) and driver > 0 and abs(largest[2]) < driver / 2
            good = good and clock_good
            texts.append(f"{clock}: driver {driver * 1000:.1f} ps at the model's clock pin, median shift of its "
                         f"{len(shifts)} path sets at most {largest[2] * 1000:+.1f} ps ({largest[1]}s, {'setup' if largest[0] == 'max' else 'hold'})" if shifts
                         else f"{clock}: no port path")
        items.check(f"readback_driver_{corner}", good, "; ".join(texts) + ("" if good else "; a shift of half the driver or more"))

        if excluded:
            moved = [(excluded[entry][0] - flat_paths[entry][0], entry) for entry in common if entry in excluded]
            difference, entry = worst(moved)
            print(f"note {corner}: with the model's instance taken out of the cell derate, worst difference "
                  f"{difference * 1000:+.1f} ps at {entry[2]} ({'setup' if entry[0] == 'max' else 'hold'}, {entry[4]})")

    failed = items.judge("/dev/null")
    for corner, name, count, difference, entry in summary:
        print(f"summary {corner} {name}: {count} port paths, worst difference {difference * 1000:+.1f} ps at {entry[2]} "
              f"({entry[3]} data, {entry[4]})")
    return failed


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
wrapper = commands.add_parser("wrapper", help="the wrapper netlist and the constraints of both sides")
wrapper.add_argument("--netlist", required=True)
wrapper.add_argument("--sdc", required=True)
wrapper.add_argument("--wrapper", required=True)
wrapper.add_argument("--flat-sdc", required=True)
wrapper.add_argument("--wrapper-sdc", required=True)
pins = commands.add_parser("pins", help="pins of the abstract and the timing models against the netlist's ports")
pins.add_argument("--netlist", required=True)
pins.add_argument("--lef", required=True)
pins.add_argument("--liberty", nargs="+", required=True)
slack = commands.add_parser("compare", help="slack of the port paths through the model against the flat block")
slack.add_argument("--sdc", required=True)
slack.add_argument("--pair", nargs=3, action="append", required=True, metavar=("CORNER", "FLAT", "MODEL"))
args = parser.parse_args()

if args.command == "wrapper":
    write_wrapper(args)
elif args.command == "pins":
    sys.exit(1 if check_pins(args).judge("/dev/null") else 0)
else:
    sys.exit(1 if compare(args) else 0)
