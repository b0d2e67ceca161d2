#!/usr/bin/env python3
"""Keeps the footprint and pins of a block's LEF abstract, so that a later base can be compared with a release's."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("output")
parser.add_argument("--source", required=True, help="what the abstract is, for the file's first line")
args = parser.parse_args()

text = open(args.lef).read()
# obstructions follow the routing inside and may change with any layout of the same footprint
kept, count = re.subn(r"^\s*OBS\b.*?^\s*END\s*$\n", "", text, flags=re.M | re.S)
if count != 1 or "SIZE" not in kept or "PIN " not in kept:
    sys.exit(f"FAIL freeze_abstract: {args.lef} has {count} obstruction blocks, or no SIZE or PIN")
with open(args.output, "w") as out:
    out.write(f"# footprint and pins of {args.source}, written by scripts/freeze_abstract.py; obstructions left out\n")
    out.write(kept)
print(f"freeze_abstract: {kept.count('PIN ')} pins of {args.lef} in {args.output}")
