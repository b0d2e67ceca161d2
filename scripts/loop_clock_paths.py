#!/usr/bin/env python3
"""Worst association loop path of a sign-off setup report, with its clock paths, as an rst table."""
import argparse
import re
import sys
from pathlib import Path

LOOP_REGISTER = re.compile(r"^u_tracker\.(claimed|valid)\[\d+\]")
PIN_LINE = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+)+)([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
VALUE_LINE = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+)+)(?:[\^v]\s+)?(\S.*?)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
KEYWORDS = (
    "clock source latency",
    "clock network delay (ideal)",
    "clock network delay (propagated)",
    "input external delay",
    "output external delay",
    "clock uncertainty",
    "clock reconvergence pessimism",
    "library setup time",
    "library recovery time",
    "clock gating setup time",
    "max_delay",
    "data arrival time",
    "data required time",
)
CLOCK_EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")
MARKER = ".. table made by make loop-tables"
ROUNDING = 0.0005


class Unparsed(Exception):
    pass


def parse_paths(lines):
    paths = []
    path = None
    for number, line in enumerate(lines, 1):
        text = line.rstrip("\n")
        stripped = text.strip()
        if text.startswith("Startpoint:"):
            if path is not None:
                raise Unparsed(f"path from line {path['line']} ends without a slack line")
            path = {"line": number, "start": stripped.split()[1], "rows": [], "summary": 0}
            continue
        if path is None:
            if stripped and not stripped.startswith(("[WARNING", "[INFO", "No paths found")):
                raise Unparsed(f"line {number} stands outside any path: {stripped}")
            continue
        if text.startswith("Endpoint:"):
            path["end"] = stripped.split()[1]
        elif text.startswith("Path Group:"):
            path["group"] = stripped.split(":", 1)[1].strip()
        elif text.startswith(("Path Type:", "Corner:", "Fanout")) or stripped.startswith("(") or set(stripped) <= {"-"}:
            pass
        elif match := SLACK_LINE.match(text):
            path["slack"] = float(match.group(1))
            paths.append(finish(path))
            path = None
        elif match := PIN_LINE.match(text):
            values = [float(value) for value in match.group(1).split()]
            path["rows"].append(("pin", match.group(3), match.group(4), values[-2] if len(values) > 1 else 0.0, values[-1]))
        elif match := VALUE_LINE.match(text):
            values = [float(value) for value in match.group(1).split()]
            label = match.group(2)
            if label not in KEYWORDS and not CLOCK_EDGE.match(label):
                raise Unparsed(f"line {number} of the path from line {path['line']} is not understood: {stripped}")
            path["rows"].append(("value", label, None, values[0], values[-1]))
        else:
            raise Unparsed(f"line {number} of the path from line {path['line']} is not understood: {stripped}")
    if path is not None:
        raise Unparsed(f"path from line {path['line']} ends without a slack line")
    return paths


def finish(path):
    where = f"path from line {path['line']} ({path.get('start')} to {path.get('end')})"
    if "end" not in path or "group" not in path:
        raise Unparsed(f"{where} has no endpoint or path group")
    rows = path["rows"]
    labels = [row[1] for row in rows]
    for label in ("data arrival time", "data required time"):
        if label not in labels:
            raise Unparsed(f"{where} has no '{label}' line")
    split = labels.index("data arrival time")
    path["launch"] = rows[:split]
    path["capture"] = [row for row in rows[split + 1:] if row[1] != "data arrival time"]
    path["arrival"] = rows[split][4]
    path["required"] = next(row[4] for row in path["capture"] if row[1] == "data required time")
    if abs(path["required"] - path["arrival"] - path["slack"]) > ROUNDING:
        raise Unparsed(f"{where}: required {path['required']} less arrival {path['arrival']} is not its slack {path['slack']}")
    return path


def clock_path(rows, register, where):
    edge = next((row for row in rows if row[0] == "value" and CLOCK_EDGE.match(row[1])), None)
    if edge is None:
        raise Unparsed(f"{where} has no clock edge line")
    tree = []
    for row in rows[rows.index(edge) + 1:]:
        if row[0] != "pin":
            continue
        instance = row[1].rsplit("/", 1)[0]
        if instance == register:
            return edge[4], tree, row[4]
        tree.append(row)
    raise Unparsed(f"{where} has no clock pin of {register}: run the report with full clock paths")


def value(rows, label):
    found = [row[3] for row in rows if row[1] == label]
    return found[0] if found else None


def loop_figures(path):
    where = f"loop path from line {path['line']} ({path['start']} to {path['end']})"
    bound = value(path["capture"], "max_delay")
    if bound is None:
        raise Unparsed(f"{where} is timed against the clock period, not its max_delay bound")
    launch_edge, launch_tree, launch_pin = clock_path(path["launch"], path["start"], where)
    capture_edge, capture_tree, capture_pin = clock_path(path["capture"], path["end"], where)
    common = 0
    while common < min(len(launch_tree), len(capture_tree)) and launch_tree[common][1] == capture_tree[common][1]:
        common += 1
    if common == 0:
        raise Unparsed(f"{where}: launch and capture clock paths share no pin")
    common_late = launch_tree[common - 1][4] - launch_edge
    common_early = capture_tree[common - 1][4] - capture_edge
    credit = value(path["capture"], "clock reconvergence pessimism") or 0.0
    if abs(common_late - common_early - credit) > ROUNDING:
        raise Unparsed(f"{where}: the common path gives {common_late - common_early:.4f} ns, the credit line {credit:.4f} ns")
    name, cell = launch_tree[common - 1][1], launch_tree[common - 1][2]
    return {
        "path": f"``{register_name(path['start'])}`` to ``{register_name(path['end'])}``",
        "bound": bound,
        "launch": launch_pin - launch_edge,
        "capture": capture_pin - capture_edge,
        "common": f"``{name.rsplit('/', 1)[0]}`` ({cell})" if cell else f"``{name}``",
        "common_delay": (common_late, common_early),
        "credit": credit,
        "arrival": path["arrival"],
        "data": path["arrival"] - launch_pin,
        "uncertainty": -(value(path["capture"], "clock uncertainty") or 0.0),
        "setup": -(value(path["capture"], "library setup time") or 0.0),
        "required": path["required"],
        "slack": path["slack"],
        "uncredited": path["slack"] - credit,
    }


def register_name(instance):
    return re.sub(r"\$.*$", "", instance)


ROWS = (
    ("worst loop path", lambda f: f["path"]),
    ("bound, ``set_max_delay`` (ns)", lambda f: f"{f['bound']:.3f}"),
    ("launch clock latency, late (ns)", lambda f: f"{f['launch']:.3f}"),
    ("capture clock latency, early (ns)", lambda f: f"{f['capture']:.3f}"),
    ("last clock tree cell common to both", lambda f: f["common"]),
    ("common path to it, late / early (ns)", lambda f: "{:.3f} / {:.3f}".format(*f["common_delay"])),
    ("clock reconvergence pessimism, credited (ns)", lambda f: f"{f['credit']:.3f}"),
    ("data arrival, launch latency included (ns)", lambda f: f"{f['arrival']:.3f}"),
    ("data path from the clock pin (ns)", lambda f: f"{f['data']:.3f}"),
    ("setup uncertainty, library setup time (ns)", lambda f: f"{f['uncertainty']:.3f}, {f['setup']:.3f}"),
    ("data required (ns)", lambda f: f"{f['required']:.3f}"),
    ("slack with the credit (ns)", lambda f: f"{f['slack']:+.3f}"),
    ("slack without the credit (ns)", lambda f: f"{f['uncredited']:+.3f}"),
)


def table(columns):
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - figure"]
    lines += [f"     - {heading}" for heading, _ in columns]
    for label, show in ROWS:
        lines.append(f"   * - {label}")
        lines += [f"     - {show(figures)}" for _, figures in columns]
    return lines


def replace_table(document, lines):
    text = document.read_text().splitlines()
    markers = [index for index, line in enumerate(text) if line.startswith(MARKER)]
    if len(markers) != 1:
        raise Unparsed(f"{document} holds {len(markers)} lines starting '{MARKER}', not one")
    start = markers[0] + 1
    if start >= len(text) or not text[start].startswith(".. list-table::"):
        raise Unparsed(f"{document}: no list-table follows '{MARKER}'")
    end = start + 1
    while end < len(text) and (not text[end].strip() or text[end].startswith("   ")):
        end += 1
    while not text[end - 1].strip():
        end -= 1
    document.write_text("\n".join(text[:start] + lines + text[end:]) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", nargs=2, action="append", required=True, metavar=("SETUP_RPT", "COMMIT"),
                        help="a sign-off setup report and the commit of its run, once a column")
    parser.add_argument("--into", type=Path, help="replace the table that follows the marker line in this file")
    args = parser.parse_args()

    columns = []
    try:
        for report, commit in args.report:
            lines = Path(report).read_text(errors="replace").splitlines()
            loops = [path for path in parse_paths(lines)
                     if LOOP_REGISTER.match(path["start"]) and LOOP_REGISTER.match(path["end"])]
            if not loops:
                raise Unparsed(f"{report} holds no claimed/valid loop path")
            worst = min(loops, key=lambda path: path["slack"])
            run = Path(report).parents[3] if len(Path(report).parts) > 4 else Path(report)
            columns.append((f"{run} ({commit})", loop_figures(worst)))
        output = table(columns)
        if args.into:
            replace_table(args.into, output)
    except (Unparsed, OSError) as error:
        print(f"FAIL loop_clock_paths: {error}", file=sys.stderr)
        return 1
    print("\n".join(output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
