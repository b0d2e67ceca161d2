#!/usr/bin/env python3
"""Judges the items that a flow script printed against the open misses in the pending list."""
import argparse
import sys

from items import Items, read_log

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("--pending", default="tb/pending")
parser.add_argument("--expect", type=int, default=1, help="least number of items the log must hold")
args = parser.parse_args()

items = Items()
read_log(args.log, items)
if len(items.order) < args.expect:
    print(f"FAIL {args.log} holds {len(items.order)} items, not at least {args.expect}")
    sys.exit(1)
unlisted = items.judge(args.pending)
if unlisted:
    print(f"FAIL {unlisted} failing items in {args.log} that {args.pending} does not list")
    sys.exit(1)
print(f"PASS {len(items.order)} items in {args.log}, open items aside")
