#!/usr/bin/env python3
# Nets and layers that a change order rewired

import argparse
import re
import sys
from collections import Counter


def note(text):
    print(f"eco layers: {text}", flush=True)


def routed_nets(path):
    """Return each net's set of (layer, segment text) pieces of its wiring."""
    with open(path) as source:
        text = source.read()
    found = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", text, re.M | re.S)
    if not found:
        sys.exit(f"FAIL eco_layers: no NETS section in {path}")
    nets = {}
    for statement in found.group(1).split(" ;")[:-1]:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pieces = set()
        for piece in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            layer = piece.split()[0] if piece.split() else ""
            pieces.add((layer, " ".join(piece.split())))
        nets[words[1]] = pieces
    return nets


parser = argparse.ArgumentParser()
parser.add_argument("start", help="DEF before the change")
parser.add_argument("changed", help="DEF after the change")
args = parser.parse_args()

# Compare every net's wiring, piece by piece
before = routed_nets(args.start)
after = routed_nets(args.changed)
note(f"{len(before)} nets in {args.start}, {len(after)} in {args.changed}")
changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
layers = Counter()
for name in changed:
    for layer, _ in before.get(name, set()) ^ after.get(name, set()):
        layers[layer] += 1
note(f"nets whose wiring differs: {len(changed)}")
for name in changed:
    print(f"  {name}")
note("layers of the pieces that differ: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
