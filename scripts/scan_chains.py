#!/usr/bin/env python3
"""Traces every scan chain of a stitched netlist from scan_out back to scan_in."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def net_name(text):
    return text.strip()


def read_netlist(path):
    text = open(path).read()
    drivers = {}
    flops = {}
    for cell, name, pins in INSTANCE.findall(text):
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins)}
        if "sdf" in cell:
            if "Q" in connections:
                drivers[connections["Q"]] = ("flop", name, connections.get("SCD"))
            flops[name] = (cell, connections)
        elif re.match(r"sg13g2_(buf|dlygate\w*|dlyb)_", cell) and "X" in connections:
            drivers[connections["X"]] = ("buffer", name, connections.get("A"))
        elif cell.startswith("sg13g2_inv_") and "Y" in connections:
            drivers[connections["Y"]] = ("inverter", name, connections.get("A"))
    for target, source in ASSIGN.findall(text):
        drivers[net_name(target)] = ("buffer", "assign", net_name(source))
    return drivers, flops


def trace(drivers, chain):
    """Returns the flops of one chain from scan_in to scan_out and the inversions on the way."""
    net = f"scan_out[{chain}]"
    start = f"scan_in[{chain}]"
    order = []
    inversions = 0
    seen = set()
    while net != start:
        if net in seen:
            raise SystemExit(f"chain {chain}: loop at net {net}")
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            raise SystemExit(f"chain {chain}: net {net} has no flop, buffer or inverter driving it "
                             f"after {len(order)} flops")
        kind, name, source = driver
        if kind == "flop":
            order.append(name)
        elif kind == "inverter":
            inversions += 1
        if source is None:
            raise SystemExit(f"chain {chain}: {name} has no input connected")
        net = source
    order.reverse()
    return order, inversions


def write_cut(netlist, flops, order, path):
    """The flop after the middle one takes its scan data from the flop before, as a broken stitch would."""
    middle = len(order) // 2
    text = open(netlist).read()

    def instance_text(name):
        start = text.index(name + " ")
        return start, text.index(";", start)

    # connections are taken as written, since escaped names end in a space
    scan_input = re.compile(r"\.SCD\s*\(\s*((?:\\\S+\s)|[^)\s]+)\s*\)")
    bypassed_start, bypassed_end = instance_text(order[middle])
    bypassed = scan_input.search(text, bypassed_start, bypassed_end)
    start, end = instance_text(order[middle + 1])
    instance = text[start:end]
    broken = scan_input.sub(lambda found: f".SCD({bypassed.group(1)})", instance, count=1) if bypassed else instance
    if broken == instance:
        raise SystemExit(f"cannot rewire {order[middle + 1]}")
    with open(path, "w") as out:
        out.write(text[:start] + broken + text[end:])
    print(f"cut copy {path}: {order[middle]} bypassed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--output", help="plusargs file for the scan testbench")
    parser.add_argument("--expect", help="placement log whose 'scan: chain N, L flops' lines give the lengths")
    parser.add_argument("--write-cut", help="write a copy of the netlist with the middle flop of chain 4 bypassed")
    arguments = parser.parse_args()
    drivers, flops = read_netlist(arguments.netlist)
    if not flops:
        raise SystemExit(f"{arguments.netlist}: no scan flops found")
    expected = {}
    if arguments.expect:
        for chain, length in re.findall(r"^scan: chain (\d+), (\d+) flops", open(arguments.expect).read(), re.M):
            expected[int(chain)] = int(length)
        if sorted(expected) != list(range(arguments.chains)):
            raise SystemExit(f"{arguments.expect}: chain lengths for {sorted(expected)}, "
                             f"expected chains 0 to {arguments.chains - 1}")
    plusargs = []
    total = 0
    failed = 0
    for chain in range(arguments.chains):
        order, inversions = trace(drivers, chain)
        total += len(order)
        print(f"chain {chain}: {len(order)} flops, {inversions} inversions, first {order[0]}, last {order[-1]}")
        plusargs += [f"+length{chain}={len(order)}", f"+invert{chain}={inversions % 2}"]
        if expected and expected[chain] != len(order):
            print(f"FAIL chain {chain}: {len(order)} flops traced, the placement stitched {expected[chain]}")
            failed += 1
        if chain == 4 and arguments.write_cut:
            write_cut(arguments.netlist, flops, order, arguments.write_cut)
    print(f"{total} flops on {arguments.chains} chains, {len(flops)} scan flops in the netlist")
    if total != len(flops):
        print(f"FAIL {len(flops) - total} scan flops are on no chain")
        failed += 1
    if failed:
        return 1
    if arguments.output:
        with open(arguments.output, "w") as out:
            out.write("\n".join(plusargs) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
