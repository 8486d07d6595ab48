#!/usr/bin/env python3
"""Abstract comparison against an earlier build"""

import argparse
import re
import sys


def without(text, layers):
    # Drop the obstructions of the given layers, keeping every other line
    lines, dropping, in_obstructions = [], False, False
    for line in text.split("\n"):
        word = line.strip()
        if word == "OBS":
            in_obstructions = True
        elif word == "END":
            in_obstructions = dropping = False
        found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if in_obstructions and found:
            dropping = found.group(1) in layers
        if not dropping:
            lines.append(line)
    return "\n".join(lines)


def changed(text, shapes):
    # Put each changed shape's new rectangle in place of its old one
    for layer, old, new in shapes:
        found, layer_now, lines = 0, None, []
        for line in text.split("\n"):
            named = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if named:
                layer_now = named.group(1)
            rect = re.match(r"(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)", line)
            if rect and layer_now == layer and all(abs(float(value) - limit) < 5e-4
                                                   for value, limit in zip(rect.group(2, 3, 4, 5), old)):
                line = rect.group(1) + " ".join(f"{value:g}" for value in new) + rect.group(6)
                found += 1
            lines.append(line)
        if found != 1:
            sys.exit(f"FAIL compare_abstracts: the earlier abstract has {found} {layer} shapes at "
                     f"{' '.join(f'{value:g}' for value in old)}, expected 1")
        text = "\n".join(lines)
    return text


def shape(text):
    layer, old, new = text.split(":")
    return layer, tuple(map(float, old.split(","))), tuple(map(float, new.split(",")))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("earlier")
    parser.add_argument("current")
    parser.add_argument("--open-layers", nargs="+", required=True)
    parser.add_argument("--changed-shape", type=shape, action="append", default=[],
                        help="LAYER:X0,Y0,X1,Y1:X0,Y1,X1,Y1 in um, a pin shape that the release changes")
    options = parser.parse_args()

    try:
        earlier, current = open(options.earlier).read(), open(options.current).read()
    except OSError as error:
        sys.exit(f"FAIL compare_abstracts: {error}")
    layers = " and ".join(options.open_layers)
    shapes = ""
    if options.changed_shape:
        earlier = changed(earlier, options.changed_shape)
        count = len(options.changed_shape)
        shapes = f" and for {count} changed pin shape" + ("s" if count > 1 else "")
    if earlier == current and not shapes:
        print(f"compare abstracts: {options.current} is byte for byte {options.earlier}")
    elif earlier == current:
        print(f"compare abstracts: {options.current} is {options.earlier} but for{shapes[8:]}")
    elif without(earlier, options.open_layers) == without(current, options.open_layers):
        print(f"compare abstracts: {options.current} is {options.earlier} but for the obstructions on {layers}, "
              f"which the view step leaves out{',' if shapes else ''}{shapes}")
    else:
        print(f"FAIL compare_abstracts: {options.current} differs from {options.earlier} beyond the obstructions on {layers}")
        sys.exit(1)


if __name__ == "__main__":
    main()
