#!/usr/bin/env python3
"""Fails on a constraint that matched nothing, or on any error, in the flow's logs."""
import re
import sys

BAD = [
    re.compile(r"\[WARNING STA-\d+\].*not found"),
    re.compile(r"\[WARNING STA-\d+\].*does nothing"),
    re.compile(r"\[ERROR "),
    re.compile(r"^Error:"),
]
found = 0
for path in sys.argv[1:]:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL {path}: {error}")
        found += 1
        continue
    for number, line in enumerate(lines, 1):
        if any(pattern.search(line) for pattern in BAD):
            print(f"FAIL {path}:{number}: {line}")
            found += 1
if found:
    sys.exit(1)
print(f"PASS no unmatched constraint or error in {len(sys.argv) - 1} logs")
