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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("earlier")
    parser.add_argument("current")
    parser.add_argument("--open-layers", nargs="+", required=True)
    options = parser.parse_args()

    try:
        earlier, current = open(options.earlier).read(), open(options.current).read()
    except OSError as error:
        sys.exit(f"FAIL compare_abstracts: {error}")
    layers = " and ".join(options.open_layers)
    if earlier == current:
        print(f"compare abstracts: {options.current} is byte for byte {options.earlier}")
    elif without(earlier, options.open_layers) == without(current, options.open_layers):
        print(f"compare abstracts: {options.current} is {options.earlier} but for the obstructions on {layers}, "
              f"which the view step leaves out")
    else:
        print(f"FAIL compare_abstracts: {options.current} differs from {options.earlier} beyond the obstructions on {layers}")
        sys.exit(1)


if __name__ == "__main__":
    main()
