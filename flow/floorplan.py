#!/usr/bin/env python3
"""Floorplan of a level on its fixed outline."""

import argparse
import json
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def read_instances(netlist):
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    found = []
    with open(netlist) as text:
        for line in text:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


def settings_text(path):
    """Return the Tcl settings with each file that they source put in its place."""
    lines = []
    with open(path) as text:
        for line in text:
            match = re.match(r"^source\s+(\S+)\s*$", line)
            lines.append(settings_text(match.group(1)) if match else line)
    return "".join(lines)


def read_settings(path, names=False):
    """Take the plain numbers, or the plain words, that the Tcl settings set."""
    settings = {}
    value = re.compile(r"^set\s+(\w+)\s+([A-Za-z_][A-Za-z0-9_]*)\s*$" if names else r"^set\s+(\w+)\s+(-?[0-9.]+)\s*$")
    for line in settings_text(path).splitlines():
        match = value.match(line)
        if match:
            settings[match.group(1)] = match.group(2) if names else float(match.group(2))
    return settings


def read_spare_plan(path):
    """Take the spare plan's cells and counts, a pair a line inside its braces."""
    plans = re.findall(r"^set\s+spare_plan\s+\{([^}]*)\}", settings_text(path), re.M)
    if not plans:
        sys.exit(f"floorplan: {path} has no spare plan")
    words = plans[-1].split()
    if len(words) % 2 or not all(count.isdigit() for count in words[1::2]):
        sys.exit(f"floorplan: the spare plan of {path} is not pairs of a cell and a count")
    return [(master, int(count)) for master, count in zip(words[0::2], words[1::2])]


def read_upper_lanes(path):
    """Take the lane split that the level's top RTL gives as UPPER_LANES."""
    with open(path) as text:
        values = re.findall(r"\bUPPER_LANES\s*(?:=|\()\s*(\d+)", text.read())
    if len(values) != 1:
        sys.exit(f"floorplan: {path} sets UPPER_LANES {len(values)} times, not once")
    return int(values[0])


def netlist_areas(instances, sizes, macro):
    """Sum the cell and macro area, each flop at the size of its scan twin,
    which replaces it right after the floorplan."""
    cell_area = 0.0
    scan_area = 0.0
    cell_count = 0
    macros = {}
    for master, name in instances:
        if master == macro:
            macros[name] = master
        elif master in sizes:
            width, height = sizes[master]
            cell_area += width * height
            cell_count += 1
            if match := re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(L|SL)", master):
                twin = sizes[f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"]
                scan_area += twin[0] * twin[1] - width * height
        else:
            sys.exit(f"floorplan: no LEF size for {master} ({name})")
    return cell_area, scan_area, cell_count, macros


def spare_areas(plan, sizes, tie):
    """Count the spare cells that placement adds, and their area with a tie cell each."""
    tie_width, tie_height = sizes[tie]
    spare_count, spare_area = 0, 0.0
    for master, count in plan:
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for the spare cell {master}")
        width, height = sizes[master]
        spare_count += count
        spare_area += count * (width * height + tie_width * tie_height)
    return spare_count, spare_area


def taps_area(core_width, core_height, notch_width, notch_height, macro_heights, tap_distance, tap_size):
    """Estimate the taps: an end cap at both ends of every row and of every
    piece that a macro cuts off, and one tap every fourth tap distance along
    the rows."""
    rows = core_height / ROW_HEIGHT
    row_length = core_width * rows - notch_width * notch_height / ROW_HEIGHT
    end_caps = 2 * (rows + macro_heights / ROW_HEIGHT)
    tap_width, tap_height = tap_size
    return (end_caps + row_length / (4 * tap_distance)) * tap_width * tap_height


def snap(value, step, rounding=round):
    return rounding(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--settings", required=True, help="the flow's Tcl settings")
    parser.add_argument("--rtl", required=True, help="the level's top RTL, which sets UPPER_LANES")
    parser.add_argument("--level", default="tpf", help="the level, for the title of the Tcl")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    settings_names = read_settings(args.settings, names=True)
    sizes = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist)

    cell_area, scan_area, cell_count, macros = netlist_areas(instances, sizes, args.macro)
    macro_width, macro_height = sizes[args.macro]
    macro_area = len(macros) * macro_width * macro_height
    print(f"floorplan: {cell_count} cells of {cell_area:.0f} um2 and {scan_area:.0f} um2 more as scan flops, "
          f"{len(macros)} macros of {macro_area:.0f} um2")

    spare_count, spare_area = spare_areas(read_spare_plan(args.settings), sizes, settings_names["spare_tie"])
    print(f"floorplan: {spare_count} spare cells of {spare_area:.0f} um2 with their tie cells")

    # Find the macros by instance name, below the wrapper of a derivative
    banks, buffers, table = {}, {}, None
    for name in macros:
        if match := re.fullmatch(r"(?:\w+\.)?gen_lane\[(\d+)\]\.u_lane\.u_bank\.u_macro", name):
            banks[int(match.group(1))] = name
        elif match := re.fullmatch(r"(?:\w+\.)?gen_cell_buffer\[(\d+)\]\.u_cell_buffer\.u_sram\.u_macro", name):
            buffers[int(match.group(1))] = name
        elif re.fullmatch(r"(?:\w+\.)?u_fit\.u_result_table\.u_macro", name):
            table = name
        else:
            sys.exit(f"floorplan: macro {name} has no place in the floorplan")
    lanes = len(banks)
    if sorted(banks) != list(range(lanes)) or sorted(buffers) != list(range(lanes // 2)) or table is None:
        sys.exit("floorplan: the macros do not match the lanes")

    # Check the outline against the grid, and add the taps
    die_width = settings["die_width"]
    die_height = settings["die_height"]
    notch_width = settings["notch_width"]
    notch_height = settings["notch_height"]
    margin = settings["core_margin"]
    core_width = die_width - 2 * margin
    core_height = die_height - 2 * margin
    for value, step, name in ((core_width, SITE_WIDTH, "core width"), (core_height, ROW_HEIGHT, "core height"),
                              (notch_width, SITE_WIDTH, "notch width"), (notch_height, ROW_HEIGHT, "notch height")):
        if abs(value / step - round(value / step)) > 1e-6:
            sys.exit(f"floorplan: the {name} of {value:.3f} um is off the grid of {step} um")
    tap_area = taps_area(core_width, core_height, notch_width, notch_height, len(macros) * macro_height,
                         settings["tap_distance"], sizes[settings_names["tap_cell"]])
    start_area = cell_area + scan_area + tap_area + spare_area + macro_area

    # Put the core on the fixed outline, the notch a margin inside its corner
    x0, y0 = margin, margin
    x1, y1 = x0 + core_width, y0 + core_height
    notch_x = x1 - notch_width
    notch_y = y1 - notch_height
    core_area = core_width * core_height - notch_width * notch_height
    utilization = start_area / core_area
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, notch {notch_width:.3f} x {notch_height:.3f} um")
    print(f"floorplan: core {core_area:.0f} um2 at {100 * utilization:.1f}% utilization "
          f"with {tap_area:.0f} um2 of taps and the spares")

    # Stop on a netlist that no longer fits the frozen outline
    target = settings["start_utilization"]
    tolerance = settings["start_utilization_tolerance"]
    if abs(utilization - target) > tolerance:
        sys.exit(f"floorplan: starting utilization {100 * utilization:.1f}% is more than "
                 f"{100 * tolerance:.1f} points from {100 * target:.0f}%: the netlist no longer fits the outline")

    # The die's notch edges lie a margin outside the core's.
    die_polygon = [(0, 0), (die_width, 0), (die_width, notch_y + margin), (notch_x + margin, notch_y + margin),
                   (notch_x + margin, die_height), (0, die_height)]
    core_polygon = [(x0, y0), (x1, y0), (x1, notch_y), (notch_x, notch_y), (notch_x, y1), (x0, y1)]

    # Split the lanes between the notch edges as the RTL groups them
    upper_lanes = read_upper_lanes(args.rtl)
    if not 0 < upper_lanes < lanes:
        sys.exit(f"floorplan: UPPER_LANES {upper_lanes} does not split {lanes} lanes")
    upper = list(range(upper_lanes))
    lower = list(range(upper_lanes, lanes))

    # Chain the macros in lane order, each cell buffer between its two lanes
    chain = []
    for lane in range(lanes):
        chain.append(("bank", lane, banks[lane]))
        if lane % 2 == 0:
            chain.append(("buffer", lane // 2, buffers[lane // 2]))
    # A cell buffer whose lanes straddle the groups goes with the lower one.
    upper_chain = [item for item in chain if (item[0] == "bank" and item[1] in upper)
                   or (item[0] == "buffer" and 2 * item[1] + 1 in upper)]
    lower_chain = [item for item in chain if item not in upper_chain]

    halo = settings["macro_halo"]
    port_room = settings["port_room"]
    placements = []

    # Upper group: one row flush with the core's top edge, running left from the
    # lane pins on the notch's vertical edge, pins facing the notch
    upper_top = y1
    # Macros stand on a step that is both a row height and a multiple of the M4
    # track pitch, so that their M4 pins lie on tracks
    macro_step = settings["macro_y_step"]
    if abs(y0 / macro_step - round(y0 / macro_step)) > 1e-6:
        sys.exit(f"floorplan: the core's bottom edge at {y0} um is off the macro step of {macro_step} um")
    row_y = snap(upper_top - macro_height, macro_step, math.floor)
    upper_region = (notch_x - x0) * notch_height
    upper_free = upper_region - len(upper_chain) * macro_width * macro_height
    free_per_lane = upper_free / len(upper)
    span = notch_x - port_room - x0
    pitch = span / len(upper_chain)
    for index, (kind, number, name) in enumerate(reversed(upper_chain)):
        right = notch_x - port_room - index * pitch
        x = snap(right - macro_width, SITE_WIDTH, math.floor)
        placements.append({"name": name, "kind": kind, "number": number, "x": x, "y": row_y, "orient": "MY", "group": "upper"})

    # Lower group: columns of two macros under the notch, and one row along the
    # bottom edge left of the inner corner; the group reaches left until its
    # free area per lane is the upper group's. With one macro row under the
    # notch, the bottom row runs on under it to the right edge.
    lower_region = len(lower) * free_per_lane + len(lower_chain) * macro_width * macro_height
    lower_left = snap(max(x0, x1 - lower_region / (notch_y - y0)), SITE_WIDTH)
    column_pitch = macro_width + settings["column_gap"]
    if settings["notch_macro_rows"] >= 2:
        columns = min(int((x1 - notch_x) // column_pitch), len(lower_chain) // 2)
        row_right = notch_x
    else:
        columns = 0
        row_right = x1
    single = len(lower_chain) - 2 * columns
    row_pitch = (row_right - lower_left) / max(single, 1)
    for index, (kind, number, name) in enumerate(lower_chain[:single]):
        x = snap(lower_left + index * row_pitch + (row_pitch - macro_width) / 2, SITE_WIDTH)
        # Pins face the inner corner, where the root of the adder tree sits.
        orient = "MY" if x + macro_width / 2 < notch_x else "R0"
        placements.append({"name": name, "kind": kind, "number": number, "x": x, "y": y0, "orient": orient, "group": "lower"})
    stack_y = snap(y0 + macro_height, macro_step, math.ceil)
    under_pitch = (x1 - notch_x) / max(columns, 1)
    for column in range(columns):
        right = x1 - (columns - 1 - column) * under_pitch
        x = snap(right - macro_width, SITE_WIDTH)
        pair = lower_chain[single + 2 * column: single + 2 * column + 2]
        for level, (kind, number, name) in enumerate(pair):
            placements.append({"name": name, "kind": kind, "number": number, "x": x, "y": [y0, stack_y][level],
                               "orient": "R0", "group": "lower"})
    lower_free = (x1 - lower_left) * (notch_y - y0) - len(lower_chain) * macro_width * macro_height

    # Result table: between the root at the inner corner and the left edge,
    # flush with the bottom, pins facing the root
    table_x = snap(x0 + 0.45 * (lower_left - x0) - macro_width / 2, SITE_WIDTH)
    placements.append({"name": table, "kind": "table", "number": 0, "x": table_x, "y": y0, "orient": "MY", "group": "fit"})

    for place in placements:
        place["x"] = round(place["x"], 3)
        place["y"] = round(place["y"], 3)

    # Check that the rows between two macros of a row reach both supply straps
    # on M9, or pdngen leaves their rails unconnected
    least_gap = settings["m9_pitch"] + settings["strap_width"] + 2 * halo
    for place in placements:
        neighbours = [other["x"] - place["x"] - macro_width for other in placements
                      if other["y"] == place["y"] and other["x"] > place["x"]]
        if neighbours and 0 < min(neighbours) < least_gap:
            sys.exit(f"floorplan: the gap right of {place['name']} is {min(neighbours):.2f} um, under {least_gap:.2f} um")
    print(f"floorplan: {len(upper)} lanes above with {free_per_lane:.0f} um2 free each, "
          f"{len(lower)} below with {lower_free / len(lower):.0f} um2 each from x = {lower_left:.1f}")

    plan = {
        "lanes": lanes,
        "upper_lanes": upper,
        "lower_lanes": lower,
        "cell_count": cell_count,
        "cell_area": round(cell_area, 3),
        "macro_area": round(macro_area, 3),
        "core_area": round(core_area, 3),
        "scan_area": round(scan_area, 3),
        "tap_area": round(tap_area, 3),
        "spare_count": spare_count,
        "spare_area": round(spare_area, 3),
        "utilization": round(start_area / core_area, 4),
        "die": [round(die_width, 3), round(die_height, 3)],
        "die_polygon": [[round(x, 3), round(y, 3)] for x, y in die_polygon],
        "core_polygon": [[round(x, 3), round(y, 3)] for x, y in core_polygon],
        "notch": [round(notch_x + margin, 3), round(notch_y + margin, 3), round(die_width, 3), round(die_height, 3)],
        "core_notch_corner": [round(notch_x, 3), round(notch_y, 3)],
        "lower_left": round(lower_left, 3),
        "macro_size": [macro_width, macro_height],
        "halo": halo,
        "macros": placements,
    }
    with open(args.json, "w") as out:
        json.dump(plan, out, indent=1)

    # Write the Tcl for the layout tool
    with open(args.tcl, "w") as out:
        out.write(f"# Floorplan figures of {args.level}\n\n")
        out.write("set die_polygon {%s}\n" % " ".join(f"{x:.3f} {y:.3f}" for x, y in die_polygon))
        out.write("set core_polygon {%s}\n" % " ".join(f"{x:.3f} {y:.3f}" for x, y in core_polygon))
        out.write("set notch_box {%s}\n" % " ".join(f"{v:.3f}" for v in plan["notch"]))
        out.write("set macro_places {\n")
        for place in placements:
            out.write(f"  {{{place['name']}}} {place['x']:.3f} {place['y']:.3f} {place['orient']}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
