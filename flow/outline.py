#!/usr/bin/env python3
"""Outline of a level from its first synthesis."""

import argparse
import sys

from floorplan import (ROW_HEIGHT, SITE_WIDTH, netlist_areas, read_instances, read_lef_sizes, read_settings,
                       taps_area)

ASPECT = 1.6
NOTCH_WIDTH_SHARE = 0.35
NOTCH_HEIGHT_SHARE = 0.40


def outline(height, margin):
    """Snap a die of about this height to the rows, and 1.6 times that to the sites."""
    core_height = round((height - 2 * margin) / ROW_HEIGHT) * ROW_HEIGHT
    height = core_height + 2 * margin
    width = ASPECT * height
    core_width = round((width - 2 * margin) / SITE_WIDTH) * SITE_WIDTH
    notch_width = round(NOTCH_WIDTH_SHARE * width / SITE_WIDTH) * SITE_WIDTH
    notch_height = round(NOTCH_HEIGHT_SHARE * height / ROW_HEIGHT) * ROW_HEIGHT
    return core_width, core_height, notch_width, notch_height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--settings", required=True, help="the flow's Tcl settings")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    settings_names = read_settings(args.settings, names=True)
    sizes = read_lef_sizes(args.lef)
    cell_area, scan_area, cell_count, macros = netlist_areas(read_instances(args.netlist), sizes, args.macro)
    macro_width, macro_height = sizes[args.macro]
    macro_area = len(macros) * macro_width * macro_height
    margin = settings["core_margin"]
    target = settings["start_utilization"]
    print(f"outline: {cell_count} cells of {cell_area:.0f} um2, {scan_area:.0f} um2 of scan growth, "
          f"{len(macros)} macros of {macro_area:.0f} um2")

    # Find the die height at which cells, scan growth, taps and macros fill
    # the L-shaped core to the starting utilization
    def utilization(height):
        core_width, core_height, notch_width, notch_height = outline(height, margin)
        taps = taps_area(core_width, core_height, notch_width, notch_height, len(macros) * macro_height,
                         settings["tap_distance"], sizes[settings_names["tap_cell"]])
        core = core_width * core_height - notch_width * notch_height
        return (cell_area + scan_area + taps + macro_area) / core, taps, core

    low, high = 20.0, 1000.0
    for _ in range(60):
        middle = (low + high) / 2
        if utilization(middle)[0] > target:
            low = middle
        else:
            high = middle

    # Take the row count on either side that starts nearest the target
    heights = [high + rows * ROW_HEIGHT for rows in (-1, 0, 1)]
    height = min(heights, key=lambda value: abs(utilization(value)[0] - target))
    core_width, core_height, notch_width, notch_height = outline(height, margin)
    share, taps, core = utilization(height)
    if abs(share - target) > settings["start_utilization_tolerance"]:
        sys.exit(f"outline: no outline on the grid starts within the tolerance of {100 * target:.0f}%")

    die_width = core_width + 2 * margin
    die_height = core_height + 2 * margin
    print(f"outline: taps {taps:.0f} um2, L-shaped core {core:.0f} um2 at {100 * share:.1f}%")
    print(f"outline: die {die_width:.3f} x {die_height:.3f} um ({die_width * die_height:.1f} um2, "
          f"{die_width / die_height:.3f}:1), core {core_width / SITE_WIDTH:.0f} sites x {core_height / ROW_HEIGHT:.0f} rows")
    print(f"outline: notch {notch_width:.3f} x {notch_height:.3f} um "
          f"({100 * notch_width / die_width:.1f}% x {100 * notch_height / die_height:.1f}%), "
          f"{notch_width / SITE_WIDTH:.0f} sites x {notch_height / ROW_HEIGHT:.0f} rows")
    print(f"set die_width {die_width:.3f}")
    print(f"set die_height {die_height:.3f}")
    print(f"set notch_width {notch_width:.3f}")
    print(f"set notch_height {notch_height:.3f}")


if __name__ == "__main__":
    main()
