#!/usr/bin/env python3
"""Metal and via layers whose wiring differs between a base DEF and its revision: the masks a revision needs."""

import argparse
import collections
import re
import sys

VIA = re.compile(r"^(?:Via|VIA|via)(\d)|^TopVia(\d)")


def read(path):
    """Each net's routing statements by layer, and the text of the sections that must not change."""
    wiring = collections.defaultdict(collections.Counter)
    sections = collections.defaultdict(list)
    section = None
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "SPECIALNETS", "NETS", "PINS") and line[0] != " ":
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section in ("COMPONENTS", "SPECIALNETS", "PINS"):
            sections[section].append(line.strip())
            continue
        if section != "NETS":
            continue
        if words[0] == "-":
            net = words[1]
            continue
        text = line.strip().rstrip(";").strip()
        if not (text.startswith("+ ROUTED") or text.startswith("NEW")):
            continue
        for statement in re.split(r"\+ ROUTED|\bNEW\b", text):
            tokens = statement.split()
            if not tokens or tokens[0].startswith("+"):
                continue
            layer = tokens[0]
            body = " ".join(tokens)
            wiring[(net, layer)][body] += 1
            for token in tokens[1:]:
                match = VIA.match(token)
                if match:
                    cut = f"Via{match.group(1)}" if match.group(1) else f"TopVia{match.group(2)}"
                    wiring[(net, cut)][body] += 1
    return wiring, sections


def layer_order(name):
    match = re.match(r"(Metal|Via|TopMetal|TopVia)(\d)", name)
    if not match:
        return (9, name)
    rank = {"Metal": 0, "Via": 0, "TopMetal": 1, "TopVia": 1}[match.group(1)]
    return (rank, int(match.group(2)) * 2 + (1 if "Via" in match.group(1) else 0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revision")
    args = parser.parse_args()

    base_wiring, base_sections = read(args.base)
    revision_wiring, revision_sections = read(args.revision)
    if not base_wiring or not revision_wiring:
        sys.exit("FAIL layers: no routed nets read")
    nets = collections.Counter()
    layers = set()
    for key in set(base_wiring) | set(revision_wiring):
        layers.add(key[1])
        if base_wiring.get(key) != revision_wiring.get(key):
            nets[key[1]] += 1
    for layer in sorted(layers, key=layer_order):
        print(f"layer {layer}: {nets[layer]} nets differ" if nets[layer] else f"layer {layer}: unchanged")
    changed = sorted(nets, key=layer_order)
    print(f"layers changed: {' '.join(changed) if changed else 'none'}")
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        same = base_sections[section] == revision_sections[section]
        print(f"{section.lower()}: {'unchanged' if same else 'CHANGED'} ({len(base_sections[section])} lines)")


if __name__ == "__main__":
    main()
