#!/usr/bin/env python3
"""Size and spare reserve of a metal-only revision, from the pin connections of the base and revision DEFs."""
import argparse
import sys
from collections import Counter

from items import Items
from spare_data import InputError, Layout, read_listing, read_settings

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="the base's routed DEF")
parser.add_argument("--revision", required=True, help="the revision's routed DEF")
parser.add_argument("--spares", required=True, help="spares.tsv of the base")
parser.add_argument("--settings", required=True, help="the level's flow settings, whose spare_masters give the types")
parser.add_argument("--max-change", type=int, default=300, help="spares used plus base cells rewired, at most")
parser.add_argument("--pending", default="tb/pending")
args = parser.parse_args()

try:
    _, spares = read_listing(args.spares)
    level_types = read_settings(args.settings).get("spare_masters", "").split()[::2]
    base = Layout(args.base)
    revision = Layout(args.revision)
except (InputError, OSError) as error:
    print(f"FAIL eco_spare_inputs: {error}")
    sys.exit(1)
if not base.nets or not revision.nets:
    print(f"FAIL eco_spare_inputs: no pin connections in {args.base if not base.nets else args.revision}")
    sys.exit(1)

# instances with a pin on another net than in the base; a pin missing on one side counts as changed
changed = set()
for key in base.nets.keys() | revision.nets.keys():
    if key[0] != "PIN" and base.nets.get(key) != revision.nets.get(key):
        changed.add(key[0])

by_name = {spare["name"]: spare for spare in spares}
used = [by_name[name] for name in changed if name in by_name]
rewired = sorted(name for name in changed if name not in by_name)
added = [name for name in rewired if name not in base.cells]

items = Items()
size = len(used) + len(rewired)
items.check("eco_change_size", size <= args.max_change,
            f"{len(used)} spares used and {len(rewired)} other cells rewired ({len(added)} of them not in the base), "
            f"{size} in all, at most {args.max_change}")

# reserve by type, overall and over the tracker region
types = list(dict.fromkeys(level_types + [spare["type"] for spare in spares]))
total = Counter(spare["type"] for spare in spares)
total_tracker = Counter(spare["type"] for spare in spares if spare["region"] == "tracker")
taken = Counter(spare["type"] for spare in used)
taken_tracker = Counter(spare["type"] for spare in used if spare["region"] == "tracker")
print(f"{'type':8} {'used':>5} {'free':>5} {'of':>5}  {'tracker used':>12} {'free':>5} {'of':>5}")
for spare_type in types:
    print(f"{spare_type:8} {taken[spare_type]:5} {total[spare_type] - taken[spare_type]:5} {total[spare_type]:5}  "
          f"{taken_tracker[spare_type]:12} {total_tracker[spare_type] - taken_tracker[spare_type]:5} {total_tracker[spare_type]:5}")
print(f"{'total':8} {len(used):5} {len(spares) - len(used):5} {len(spares):5}  {sum(taken_tracker.values()):12} "
      f"{sum(total_tracker.values()) - sum(taken_tracker.values()):5} {sum(total_tracker.values()):5}")
print(f"base cells rewired: {len(rewired) - len(added)}, and {len(added)} cells that the base lacks")

for spare_type in types:
    free = total[spare_type] - taken[spare_type]
    items.check(f"eco_reserve_{spare_type}", 2 * free >= total[spare_type],
                f"{free} of {total[spare_type]} {spare_type} free, at least half")
    if total_tracker[spare_type] == 0:
        print(f"note: no {spare_type} spares in the tracker region")
        continue
    free = total_tracker[spare_type] - taken_tracker[spare_type]
    items.check(f"eco_reserve_tracker_{spare_type}", 2 * free >= total_tracker[spare_type],
                f"{free} of {total_tracker[spare_type]} {spare_type} free in the tracker region, at least half")
sys.exit(1 if items.judge(args.pending) else 0)
