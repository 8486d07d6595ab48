#!/usr/bin/env python3
"""Flow result check"""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL check_flow: {message}")
    sys.exit(1)


def read_pending(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return keys


def read_figures(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    pattern = re.compile(r"^(\S+)\s+setup wns\s+(-?[\d.]+)\s+tns\s+(-?[\d.]+)\s+hold wns\s+(-?[\d.]+)\s+tns\s+(-?[\d.]+)$")
    for line in lines:
        match = pattern.match(line.strip())
        if match:
            corner = match.group(1)
            slacks[corner] = tuple(float(value) for value in match.group(2, 3, 4, 5))
    if not slacks:
        fail(f"no slack lines in {path}")
    return slacks


def count_violations(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return text.count("violation type:")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    pending = read_pending(options.pending)
    misses = []

    # slack at every corner
    print(f"check_flow: reading {options.figures}")
    for corner, (setup, setup_total, hold, hold_total) in read_figures(options.figures).items():
        print(f"check_flow: {corner:9s} setup {setup:8.1f} ps (total {setup_total:.1f})  hold {hold:8.1f} ps (total {hold_total:.1f})")
        if setup < 0:
            misses.append(("flow_setup", f"{corner} setup {setup} ps"))
        if hold < 0:
            misses.append(("flow_hold", f"{corner} hold {hold} ps"))

    # router violations
    violations = count_violations(options.drc)
    print(f"check_flow: {violations} router violations in {options.drc}")
    if violations:
        misses.append(("flow_drc", f"{violations} router violations"))

    unlisted = [(key, text) for key, text in misses if key not in pending]
    for key, text in misses:
        state = "listed" if key in pending else "not listed"
        print(f"check_flow: miss {key}: {text} ({state} in {options.pending})")
    if unlisted:
        fail(f"{len(unlisted)} misses not in {options.pending}")
    print(f"PASS check_flow: {len(misses)} listed misses")


if __name__ == "__main__":
    main()
