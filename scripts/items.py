"""Check items with keys, judged against the open misses listed in tb/pending."""
import os
import re


def pending_keys(path):
    """Own keys (no colon) of the rows in a pending file; a missing file lists none."""
    keys = {}
    if not os.path.exists(path):
        return keys
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if ":" not in key:
            keys[key] = reason.strip()
    return keys


class Items:
    def __init__(self):
        self.order = []
        self.passed = {}
        self.failed = {}

    def check(self, key, good, text):
        """One finding under KEY; TEXT says what was seen."""
        if key not in self.order:
            self.order.append(key)
        if good:
            self.passed.setdefault(key, text)
        else:
            self.failed.setdefault(key, []).append(text)

    def judge(self, pending_path):
        """Prints every item and returns the number of failures that no pending row lists."""
        listed = pending_keys(pending_path)
        unlisted = 0
        for key in self.order:
            if key in self.failed:
                texts = self.failed[key]
                more = f" (and {len(texts) - 1} more)" if len(texts) > 1 else ""
                if key in listed:
                    print(f"OPEN {key}: {texts[0]}{more}; pending: {listed[key]}")
                else:
                    print(f"FAIL {key}: {texts[0]}{more}")
                    unlisted += 1
                for text in texts[1:]:
                    print(f"     {key}: {text}")
            elif key in listed:
                print(f"FAIL {key}: {self.passed[key]}, but the pending list still names it")
                unlisted += 1
            else:
                print(f"PASS {key}: {self.passed[key]}")
        return unlisted


def read_log(path, items):
    """Items printed by a flow script as lines 'ITEM PASS|FAIL KEY text'."""
    pattern = re.compile(r"^ITEM (PASS|FAIL) (\S+) (.*)$")
    for line in open(path):
        found = pattern.match(line.rstrip("\n"))
        if found:
            items.check(found.group(2), found.group(1) == "PASS", found.group(3))
