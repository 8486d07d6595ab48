#!/usr/bin/env python3
# Report excerpts for a run record

import argparse
import json
import os
import sys

CHECKS = ("frozen", "slack", "clocks", "ir", "drc", "lvs", "routing")
SLACK_ITEMS = ("setup/func/SS", "hold/func/FF", "setup/shift/SS", "hold/shift/FF")
CLOCK_ITEMS = ("port_skew/func/SS/clk", "slew/func/TT")


def worst_path(report, path_type):
    """Return the lines of the path with the lowest slack in a timing report."""
    with open(report) as stream:
        text = stream.read()
    best = None
    for block in text.split("Startpoint:")[1:]:
        lines = ("Startpoint:" + block).splitlines()
        slack_lines = [line for line in lines if line.strip().endswith(("slack (MET)", "slack (VIOLATED)"))]
        if not slack_lines or f"Path Type: {path_type}" not in block:
            continue
        slack = float(slack_lines[0].split()[0])
        if best is None or slack < best[0]:
            end = lines.index(slack_lines[0])
            best = (slack, lines[:end + 1])
    if best is None:
        raise ValueError(f"{report} holds no {path_type} path")
    return best[1]


def main():
    parser = argparse.ArgumentParser(description="Print sign-off report excerpts for a run record.")
    parser.add_argument("folder", help="sign-off output folder, such as build/signoff/tpf")
    args = parser.parse_args()

    try:
        with open(os.path.join(args.folder, "report.json")) as stream:
            report = json.load(stream)
        print(f"verdict: {report['verdict']}")
        for name in CHECKS:
            check = report["checks"][name]
            print(f"{name}: {check['status']}")
            for item in check["items"]:
                if name == "slack" and item["name"] not in SLACK_ITEMS:
                    continue
                if name == "clocks" and item["name"] not in CLOCK_ITEMS:
                    continue
                print(f"  {item['name']}: {item['text']}")
            for note in check.get("notes", []):
                print(f"  note: {note}")
        for corner, kind, path_type in (("SS", "setup", "max"), ("FF", "hold", "min")):
            print(f"worst {kind} path, func {corner}:")
            for line in worst_path(os.path.join(args.folder, "timing", "func", corner, f"{kind}.rpt"), path_type):
                print(f"  {line}")
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL report_excerpts: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
