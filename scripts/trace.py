#!/usr/bin/env python3
"""Reference trace of the workload: write it from a bench log, or compare two traces."""
import argparse
import re
import sys

LINE = re.compile(r"^TRACE (\d+) ([01]) ([0-9a-f]{16})$")


def read_trace(path):
    transfers = []
    for number, text in enumerate(open(path), 1):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(r"(\d+) ([01]) ([0-9a-f]{16})", text)
        if not match:
            sys.exit(f"{path}:{number}: not a trace line: {text!r}")
        transfers.append((int(match[1]), int(match[2]), match[3]))
    if not transfers:
        sys.exit(f"{path}: no transfers")
    return transfers


def write(log, output, commit):
    transfers = []
    passed = False
    for text in open(log):
        text = text.rstrip("\n")
        match = LINE.match(text)
        if match:
            transfers.append(f"{match[1]} {match[2]} {match[3]}")
        if text == "BENCH PASS":
            passed = True
    if not passed:
        sys.exit(f"{log}: the workload run did not pass")
    if not transfers:
        sys.exit(f"{log}: no TRACE lines")
    with open(output, "w") as out:
        out.write("# workload m_axis transfers: cycle counted from the first pixel taken, tlast, tdata\n")
        out.write(f"# written by scripts/trace.py from the testbench's workload run on the RTL of commit {commit}\n")
        out.write("\n".join(transfers) + "\n")
    print(f"{len(transfers)} transfers written to {output}")


def compare(reference, current):
    expected = read_trace(reference)
    found = read_trace(current)
    for index, (want, got) in enumerate(zip(expected, found)):
        if want != got:
            print(f"TRACE MISMATCH at transfer {index}: reference {want}, current {got}")
            return 1
    if len(expected) != len(found):
        print(f"TRACE MISMATCH: reference has {len(expected)} transfers, current {len(found)}")
        return 1
    print(f"TRACE MATCH: {len(expected)} transfers, last at cycle {expected[-1][0]}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    extract = commands.add_parser("write")
    extract.add_argument("log")
    extract.add_argument("output")
    extract.add_argument("--commit", required=True)
    check = commands.add_parser("compare")
    check.add_argument("reference")
    check.add_argument("current")
    args = parser.parse_args()
    if args.command == "write":
        write(args.log, args.output, args.commit)
        return 0
    return compare(args.reference, args.current)


if __name__ == "__main__":
    sys.exit(main())
