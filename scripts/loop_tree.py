#!/usr/bin/env python3
"""Summarises where the association loop's registers hang in the clock tree, from the SINK lines of flow/loop_tree.tcl."""
import argparse
import itertools
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("--dbu", type=int, default=1000)
args = parser.parse_args()

sinks = {}
for line in open(args.log):
    if line.startswith("SINK "):
        name, x, y, *path = line.split()[1:]
        sinks[name] = (int(x) / args.dbu, int(y) / args.dbu, path)
if len(sinks) < 2 or any(not path for _, _, path in sinks.values()):
    sys.exit(f"FAIL loop_tree: {len(sinks)} loop registers with clock paths in {args.log}")


def shared(first, second):
    return sum(1 for _ in itertools.takewhile(lambda pair: pair[0] == pair[1], zip(first, second)))


paths = [path for _, _, path in sinks.values()]
root_depth = min(shared(first, second) for first, second in itertools.combinations(paths, 2))
split = paths[0][root_depth - 1]
branches = Counter(path[root_depth] for path in paths)
leaves = {path[-1] for path in paths}
xs = [x for x, _, _ in sinks.values()]
ys = [y for _, y, _ in sinks.values()]
pairs = [(a, b) for a, b in itertools.permutations(paths, 2)]
top_only = sum(1 for a, b in pairs if shared(a, b) == root_depth)
deeper = min((shared(a, b) for a, b in pairs if shared(a, b) > root_depth), default=0)
print(f"loop registers: {len(sinks)} within {max(xs) - min(xs):.0f} x {max(ys) - min(ys):.0f} um under {len(leaves)} leaves")
print(f"last buffer common to all: {split}, buffer {root_depth} from the port")
for branch, count in sorted(branches.items()):
    depths = sorted({len(path) for path in paths if path[root_depth] == branch})
    print(f"branch {branch}: {count} registers, {'/'.join(map(str, depths))} buffers to each")
print(f"ordered pairs: {len(pairs)}, {top_only} share only the {root_depth} buffers above the split, the others share {deeper} or more")
