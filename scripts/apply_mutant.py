#!/usr/bin/env python3
"""Writes a copy of the RTL with one mutant of the sign-off's draw put back by hand."""

import argparse
import pathlib
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("table", help="tests/mutants/survivors.tsv")
parser.add_argument("mutant", help="the mutant's number in the table")
parser.add_argument("rtl", help="folder of the RTL")
parser.add_argument("output", help="folder of the copy")
args = parser.parse_args()

rows = {}
for line in open(args.table):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 6:
        sys.exit(f"FAIL mutant: unparsed row in {args.table}: {line.strip()}")
    rows[fields[0]] = fields
if args.mutant not in rows:
    sys.exit(f"FAIL mutant: no mutant {args.mutant} in {args.table}")
number, file_name, line_number, original, mutated, expected = rows[args.mutant]

output = pathlib.Path(args.output)
if output.exists():
    shutil.rmtree(output)
shutil.copytree(args.rtl, output)
path = output / file_name
lines = path.read_text().split("\n")
index = int(line_number) - 1
if original not in lines[index]:
    sys.exit(f"FAIL mutant {number}: line {line_number} of {file_name} does not hold '{original}'")
lines[index] = lines[index].replace(original, mutated, 1)
path.write_text("\n".join(lines))
print(f"mutant {number}: {file_name}:{line_number} '{original}' -> '{mutated}', expected {expected}")
