#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files

# outline and scan targets
ASPECT = 1.6
NOTCH_WIDTH = 0.35
NOTCH_HEIGHT = 0.40
SHAPE_TOLERANCE = 0.01
START_UTILIZATION = 56.0
START_TOLERANCE = 1.0
CHAIN_LIMIT = 800
# A pin may stand back from its edge by a wide-metal spacing, which keeps it
# clear of the outline for the router.
EDGE_TOLERANCE = 0.1
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_PIN_LAYER = "M9"
MACRO_ORIENTS = {"N": "R0", "FN": "MY"}
# Each register-file clock pin is driven by a clock gate of its own that
# stands beside the macro: gap from the gate's cell to the macro's outline
MACRO_CLOCK_PINS = ("rclk", "wclk")
GATE_GAP = 5.0
ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}

failures = []
# lane and scan chain counts of the level, from the command line
LANES = 0
CHAINS = 0


def result(ok, text):
    print(("  ok    " if ok else "  MISS  ") + text)
    if not ok:
        failures.append(text)


def micron(value, units):
    return value / units


def find_notch(layout):
    """Return the die box, the notch corner and whether the die is the expected L."""
    x0, y0, x1, y1 = files.die_box(layout)
    points = set(layout.die)
    if len(layout.die) == 6:
        inner = [p for p in points if x0 < p[0] < x1 and y0 < p[1] < y1]
        if len(inner) == 1:
            nx, ny = inner[0]
            expected = {(x0, y0), (x1, y0), (x1, ny), (nx, ny), (nx, y1), (x0, y1)}
            if points == expected:
                return (x0, y0, x1, y1), (nx, ny), True
    nx = x1 - round((x1 - x0) * NOTCH_WIDTH)
    ny = y1 - round((y1 - y0) * NOTCH_HEIGHT)
    return (x0, y0, x1, y1), (nx, ny), False


def check_outline(layout, die, notch, is_l):
    x0, y0, x1, y1 = die
    nx, ny = notch
    units = layout.units
    width, height = micron(x1 - x0, units), micron(y1 - y0, units)
    print(f"die {width:.2f} x {height:.2f} um, notch from ({micron(nx, units):.2f}, {micron(ny, units):.2f})")
    result(is_l, f"die is an L with its top-right corner cut ({len(layout.die)} vertices)")
    aspect = width / height
    result(abs(aspect / ASPECT - 1) <= SHAPE_TOLERANCE, f"aspect {aspect:.3f}, target {ASPECT}")
    notch_width = (x1 - nx) / (x1 - x0)
    notch_height = (y1 - ny) / (y1 - y0)
    result(abs(notch_width - NOTCH_WIDTH) <= SHAPE_TOLERANCE,
           f"notch width {100 * notch_width:.1f}% of the die, target {100 * NOTCH_WIDTH:.0f}%")
    result(abs(notch_height - NOTCH_HEIGHT) <= SHAPE_TOLERANCE,
           f"notch height {100 * notch_height:.1f}% of the die, target {100 * NOTCH_HEIGHT:.0f}%")


def check_notch_contents(layout, library, die, notch):
    notch_box = (notch[0], notch[1], die[2], die[3])
    rows = [row[0] for row in layout.rows if files.overlaps(row[1:], notch_box)]
    result(not rows, f"rows in the notch: {len(rows)} {' '.join(rows[:3])}")
    cells = []
    for name in layout.components:
        box = files.component_box(layout, library, name)
        if box is not None and files.overlaps(box, notch_box):
            cells.append(name)
    result(not cells, f"cells in the notch: {len(cells)} {' '.join(cells[:3])}")
    wires = []
    for kind, collection in (("signal", layout.wires), ("supply", layout.special_wires)):
        for net, layer, width, points, via in collection:
            half = width // 2
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            box = (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)
            if via is None and len(points) > 1 and files.overlaps(box, notch_box):
                wires.append(f"{net} on {layer}")
            elif via is not None and notch_box[0] < xs[0] < notch_box[2] and notch_box[1] < ys[0] < notch_box[3]:
                wires.append(f"{net} via {via}")
    result(not wires, f"wires in the notch: {len(wires)} {', '.join(wires[:3])}")


def core_l(layout, die, notch):
    if not layout.rows:
        raise files.ReadError("the DEF has no rows")
    cx0 = min(row[1] for row in layout.rows)
    cy0 = min(row[2] for row in layout.rows)
    cx1 = max(row[3] for row in layout.rows)
    cy1 = max(row[4] for row in layout.rows)
    # Take the notch's core corner from the die's margins or from the rows, whichever is
    # larger, because rows end on the site grid.
    cnx = max([notch[0] - (die[2] - cx1)] + [row[3] for row in layout.rows if row[4] > notch[1]])
    cny = max([notch[1] - (die[3] - cy1)] + [row[4] for row in layout.rows if row[3] > cnx])
    return (cx0, cy0, cx1, cy1), (cnx, cny)


def spare_names(layout, settings):
    """Spare cells and their ties, which placement adds after the floorplan."""
    prefix = settings.get("spare_prefix")
    if not prefix:
        raise files.ReadError("the settings give no spare_prefix")
    return {name for name in layout.components if name.startswith(prefix + "_")}


def check_utilization(layout, library, die, notch, settings, floorplan_def):
    core, (cnx, cny) = core_l(layout, die, notch)
    units2 = layout.units ** 2
    core_area = ((core[2] - core[0]) * (core[3] - core[1]) - (core[2] - cnx) * (core[3] - cny)) / units2
    arm = (core[0], cny, cnx, core[3])
    arm_area = (arm[2] - arm[0]) * (arm[3] - arm[1]) / units2
    cell_area = macro_area = arm_used = 0.0
    for name, (macro, status, x, y, orient) in layout.components.items():
        cell = library.macros.get(macro)
        if cell is None:
            raise files.ReadError(f"component {name} is a {macro}, which no LEF defines")
        if cell["class"].startswith("CORE SPACER") or macro.startswith(("FILLER", "DECAP")):
            continue
        area = cell["size"][0] * cell["size"][1]
        if cell["class"].startswith("BLOCK"):
            macro_area += area
        else:
            cell_area += area
        box = files.component_box(layout, library, name)
        if box is not None and (box[1] + box[3]) / 2 >= cny:
            arm_used += area
    utilization = 100 * (cell_area + macro_area) / core_area
    print(f"L core {core_area:.0f} um2, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    print(f"utilization {utilization:.1f}% placed; arm above the notch {100 * arm_used / arm_area:.1f}%, "
          f"rest {100 * (cell_area + macro_area - arm_used) / (core_area - arm_area):.1f}%")

    # starting figure from the settings and the floorplan, with scan flops and taps
    start = settings.get("start_utilization")
    if start is not None:
        result(abs(100 * float(start) - START_UTILIZATION) <= 1e-6,
               f"starting utilization setting {100 * float(start):.0f}%, target {START_UTILIZATION:.0f}%")
    if floorplan_def:
        plan = files.read_def(floorplan_def, library, want_routes=False)
        used = 0.0
        for instance, (macro, *_) in plan.components.items():
            cell = library.macros.get(macro)
            if cell is None:
                raise files.ReadError(f"{instance} of the floorplan is a {macro}, which no LEF defines")
            if not (cell["class"].startswith("CORE SPACER") or macro.startswith(("FILLER", "DECAP"))):
                used += cell["size"][0] * cell["size"][1]
        spares = spare_names(layout, settings)
        spare_area = sum(library.macros[layout.components[name][0]]["size"][0]
                         * library.macros[layout.components[name][0]]["size"][1] for name in spares)
        figure = 100 * (used + spare_area) / core_area
        result(abs(figure - START_UTILIZATION) <= START_TOLERANCE,
               f"starting utilization {figure:.1f}% at the floorplan with {len(spares)} spare and tie cells "
               f"of {spare_area:.0f} um2, target {START_UTILIZATION:.0f}%")
    elif start is None:
        result(False, "no starting utilization: neither a setting nor a floorplan")
    return utilization


def check_macros(layout, library, notch, expected, lower_limit):
    core, (cnx, cny) = core_l(layout, files.die_box(layout), notch)
    upper, lower = [], []
    for name, (macro, status, x, y, orient) in layout.components.items():
        if not library.macros.get(macro, {}).get("class", "").startswith("BLOCK"):
            continue
        result(status in ("PLACED", "FIXED"), f"macro {name} is placed ({status})")
        result(orient in MACRO_ORIENTS, f"macro {name} in {ORIENT_NAMES.get(orient, orient)}")
        box = files.component_box(layout, library, name)
        if box is not None:
            (upper if (box[1] + box[3]) / 2 >= cny else lower).append(box)
    count = len(upper) + len(lower)
    result(count == expected, f"{count} macros, planned {expected}")
    upper_rows, lower_rows = macro_rows(upper), macro_rows(lower)
    result(upper_rows <= 1, f"{len(upper)} macros in {upper_rows} row above the notch, at most 1")
    result(lower_rows <= lower_limit, f"{len(lower)} macros in {lower_rows} rows below it, at most {lower_limit}")


def check_macro_gates(layout, library):
    """Each register-file clock pin on a clock gate of its own, through
    clock buffers that drive nothing else, and that gate beside the macro."""
    pin_net = {}
    for net, (connections, use) in layout.nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    def driver_of(net, load):
        others = [(instance, pin) for instance, pin in layout.nets[net][0] if (instance, pin) != load]
        return others[0] if len(others) == 1 else (None, len(others))

    gaps = []
    buffers = 0
    for name, (macro, status, x, y, orient) in sorted(layout.components.items()):
        if not library.macros.get(macro, {}).get("class", "").startswith("BLOCK"):
            continue
        box = files.component_box(layout, library, name)
        for pin in MACRO_CLOCK_PINS:
            load = (name, pin)
            net = pin_net.get(load)
            gate = None
            while net is not None:
                instance, other = driver_of(net, load)
                cell = layout.components.get(instance, (None,))[0]
                pins = library.macros.get(cell, {}).get("pins", {})
                if other == "GCLK" and "GCLK" in pins:
                    gate = instance
                    break
                if other == "Y" and set(pins) - {"VDD", "VSS"} == {"A", "Y"}:
                    buffers += 1
                    load = (instance, "A")
                    net = pin_net.get(load)
                    continue
                break
            if gate is None:
                result(False, f"macro {name} pin {pin}: no clock gate of its own drives it")
                continue
            gate_box = files.component_box(layout, library, gate)
            gap = max(box[0] - gate_box[2], gate_box[0] - box[2], box[1] - gate_box[3], gate_box[1] - box[3], 0)
            gaps.append((micron(gap, layout.units), name, pin, gate))
    if not gaps:
        result(False, "no register-file clock pin behind a clock gate")
        return
    worst = max(gaps)
    result(worst[0] <= GATE_GAP, f"{len(gaps)} register-file clock pins, each on a clock gate of its own "
                                 f"({buffers} clock buffers between), farthest gate {worst[0]:.2f} um from its "
                                 f"macro ({worst[3]}), at most {GATE_GAP} um")


def macro_rows(boxes):
    rows = []
    for box in sorted(boxes, key=lambda b: b[1]):
        if rows and box[1] < rows[-1]:
            rows[-1] = max(rows[-1], box[3])
        else:
            rows.append(box[3])
    return len(rows)


def pin_box(pin):
    xs = [v for _, box in pin["shapes"] for v in (box[0], box[2])]
    ys = [v for _, box in pin["shapes"] for v in (box[1], box[3])]
    return min(xs), min(ys), max(xs), max(ys)


def gap(low, high, line):
    """Distance from the span low..high to a line, 0 where it crosses."""
    return max(low - line, line - high, 0)


def pin_edge(box, die, notch, tolerance):
    """Return the pin's edge and its distance from it."""
    x0, y0, x1, y1 = die
    nx, ny = notch
    cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    vertical = gap(box[0], box[2], nx)
    horizontal = gap(box[1], box[3], ny)
    on_vertical = vertical <= tolerance and ny - tolerance <= cy <= y1
    on_horizontal = horizontal <= tolerance and nx - tolerance <= cx <= x1
    if on_vertical and on_horizontal:
        return "corner", min(vertical, horizontal)
    if on_vertical:
        return "notch_vertical", vertical
    if on_horizontal:
        return "notch_horizontal", horizontal
    if box[0] - x0 <= tolerance and y0 <= cy <= y1:
        return "left", box[0] - x0
    if box[1] - y0 <= tolerance and x0 <= cx <= x1:
        return "bottom", box[1] - y0
    if x1 - box[2] <= tolerance:
        return "right", x1 - box[2]
    if y1 - box[3] <= tolerance:
        return "top", y1 - box[3]
    return "inside", 0


def lane_order():
    order = []
    for lane in range(LANES):
        order.append(f"lane_valid[{lane}]")
        order.extend(f"lane_data[{32 * lane + bit}]" for bit in range(32))
    return order


def check_pins(layout, die, notch, upper_lanes, rtl):
    sides = {}
    for name, pin in layout.pins.items():
        supply = pin["use"] in ("POWER", "GROUND")
        if not pin["placed"] or not pin["shapes"]:
            result(False, f"pin {name} is not placed")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if supply:
            result(layers == {SUPPLY_PIN_LAYER}, f"supply pin {name} on {' '.join(sorted(layers))}")
            continue
        bad = layers - set(SIGNAL_LAYERS)
        if bad:
            result(False, f"pin {name} on {' '.join(sorted(bad))}")
        edge, setback = pin_edge(pin_box(pin), die, notch, EDGE_TOLERANCE * layout.units)
        sides[name] = (edge, pin_box(pin), setback / layout.units)

    # edges by pin group
    wanted = [(re.compile(r"lane_"), ("notch_vertical", "notch_horizontal", "corner"), "the notch edges"),
              (re.compile(r"out_"), ("left",), "the left edge"),
              (re.compile(r"(clk|rst_n|ring_.*|scan_.*)(\[\d+\])?$"), ("bottom",), "the bottom edge")]
    for pattern, edges, label in wanted:
        names = [name for name in sides if pattern.match(name)]
        wrong = [f"{name} ({sides[name][0]})" for name in names if sides[name][0] not in edges]
        setback = max((sides[name][2] for name in names), default=0)
        result(names and not wrong, f"{len(names)} pins on {label}, at most {setback:.3f} um inside it, "
                                    f"{len(wrong)} elsewhere {' '.join(wrong[:3])}")
    unknown = [name for name in sides if not any(pattern.match(name) for pattern, _, _ in wanted)]
    result(not unknown, f"pins of no group: {len(unknown)} {' '.join(unknown[:3])}")

    # lane order along the notch, top to bottom, then left to right
    vertical = sorted((n for n in sides if sides[n][0] == "notch_vertical"), key=lambda n: -sides[n][1][1])
    corner = [n for n in sides if sides[n][0] == "corner"]
    horizontal = sorted((n for n in sides if sides[n][0] == "notch_horizontal"), key=lambda n: sides[n][1][0])
    path = vertical + corner + horizontal
    lanes = [name for name in path if name != "lane_marker"]
    result(lanes == lane_order(), f"lane pins in the clustering block's order ({len(lanes)} pins)")
    if "lane_marker" in path:
        at = path.index("lane_marker")
        before, after = path[:at], path[at + 1:]
        at_corner = (all(sides[n][0] != "notch_horizontal" for n in before)
                     and all(sides[n][0] != "notch_vertical" for n in after))
        result(at_corner, "lane_marker at the inner corner")
    else:
        result(False, "lane_marker not on the notch edges")
    split = [lane for lane in range(LANES)
             if len({sides.get(f"lane_data[{32 * lane + bit}]", ("",))[0] for bit in range(32)}
                    | {sides.get(f"lane_valid[{lane}]", ("",))[0]}) != 1]
    result(not split, f"lanes split across the corner: {split}")
    upper = sum(1 for lane in range(LANES) if sides.get(f"lane_valid[{lane}]", ("",))[0] == "notch_vertical")
    vertical_length = die[3] - notch[1]
    horizontal_length = die[2] - notch[0]
    share = LANES * vertical_length / (vertical_length + horizontal_length)
    result(abs(upper - share) <= 1,
           f"{upper} lanes on the vertical edge and {LANES - upper} on the horizontal, {share:.1f} by length")
    check_lane_split(sides, upper_lanes, rtl)


def check_lane_split(sides, upper_lanes, rtl):
    """Hold each lane to its edge of the notch by the top RTL's split, the marker below the upper lanes."""
    misplaced = []
    for lane in range(LANES):
        wanted = "notch_vertical" if lane < upper_lanes else "notch_horizontal"
        names = [f"lane_valid[{lane}]"] + [f"lane_data[{32 * lane + bit}]" for bit in range(32)]
        edges = sorted({sides.get(name, ("missing",))[0] for name in names})
        if edges != [wanted]:
            misplaced.append(f"lane {lane} ({' '.join(edges)})")
    marker = sides.get("lane_marker", ("missing",))[0]
    if marker != "notch_vertical":
        misplaced.append(f"lane_marker ({marker})")
    result(not misplaced, f"lane split UPPER_LANES {upper_lanes} of {os.path.basename(rtl)}: lanes 0 to "
                          f"{upper_lanes - 1} and lane_marker down the notch's vertical edge, {upper_lanes} to "
                          f"{LANES - 1} along its horizontal edge, {len(misplaced)} elsewhere "
                          f"{' '.join(misplaced[:3])}")


def read_upper_lanes(path):
    """Take the lane split that the level's top RTL sets as UPPER_LANES."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    values = re.findall(r"\bUPPER_LANES\s*(?:=|\()\s*(\d+)", text)
    if len(values) != 1:
        raise files.ReadError(f"{path} sets UPPER_LANES {len(values)} times, not once")
    upper_lanes = int(values[0])
    if not 0 < upper_lanes < LANES:
        raise files.ReadError(f"{path} sets UPPER_LANES {upper_lanes}, not 1 to {LANES - 1}")
    return upper_lanes


def check_layers(layout, library):
    order = library.layers
    if SIGNAL_LAYERS[0] not in order or SIGNAL_LAYERS[-1] not in order:
        raise files.ReadError("the technology LEF lacks the signal layers")
    allowed = set(order[order.index(SIGNAL_LAYERS[0]):order.index(SIGNAL_LAYERS[-1]) + 1])
    bad = {}
    unknown = set()
    for net, layer, width, points, via in layout.wires:
        layers = {layer}
        if via is not None:
            layers = layout.vias.get(via) or library.vias.get(via)
            if not layers:
                unknown.add(via)
                continue
        for name in set(layers) - allowed:
            bad.setdefault(name, net)
    print(f"{len(layout.wires)} signal wire and via pieces read")
    result(not unknown, f"vias that neither DEF nor LEF defines: {len(unknown)} {' '.join(sorted(unknown)[:3])}")
    result(not bad, "signal routing on M1 to M7 only" + "".join(f", {layer} on {net}" for layer, net in bad.items()))


def layer_range(value):
    match = re.fullmatch(r"(M\d+)-(M\d+)", value.strip())
    if match:
        low, high = (int(name[1:]) for name in match.groups())
        return [f"M{index}" for index in range(low, high + 1)]
    return files.words_of(value)


def check_settings(settings):
    outline = [settings.get(key) for key in ("die_width", "die_height", "notch_width", "notch_height")]
    if None in outline:
        result(False, "settings give no fixed outline (die_width, die_height, notch_width, notch_height)")
    else:
        width, height, notch_width, notch_height = (float(value) for value in outline)
        shares = {"aspect": (width / height, ASPECT), "notch width share": (notch_width / width, NOTCH_WIDTH),
                  "notch height share": (notch_height / height, NOTCH_HEIGHT)}
        for key, (value, target) in shares.items():
            result(abs(value - target) <= SHAPE_TOLERANCE * target,
                   f"setting outline {key} {value:.4f}, target {target}")
    for key in ("signal_layers", "clock_layers", "pin_layers_horizontal", "pin_layers_vertical"):
        layers = layer_range(settings.get(key, ""))
        result(layers and set(layers) <= set(SIGNAL_LAYERS), f"setting {key} {' '.join(layers)}")


def check_scan(layout, library, settings):
    netlist = files.netlist_from_layout(layout)
    spares = spare_names(layout, settings)
    spare_flops = sorted(name for name in spares if files.is_register(library, netlist.cells[name]))
    registers = [name for name, cell in netlist.cells.items() if files.is_register(library, cell) and name not in spares]
    scan = {name for name in registers if files.is_scan_flop(library, netlist.cells[name])}
    plain = [name for name in registers if name not in scan]
    result(not plain, f"{len(scan)} scan flops, {len(plain)} flops without scan {' '.join(plain[:3])}")
    inputs = sorted((name for name in layout.pins if name.startswith("scan_in")),
                    key=lambda n: int(re.search(r"\d+", n).group()) if re.search(r"\d+", n) else 0)
    result(len(inputs) == CHAINS, f"{len(inputs)} scan inputs, planned {CHAINS}")
    on_chain = set()
    for scan_in in inputs:
        try:
            flops, scan_out, _ = files.trace_chain(netlist, library, scan_in)
        except files.ReadError as error:
            result(False, f"chain {scan_in}: {error}")
            continue
        domains = {files.source_port(netlist, library, flop, "CLK") for flop in flops}
        enables = {files.source_port(netlist, library, flop, "SE") for flop in flops}
        twice = on_chain.intersection(flops)
        on_chain.update(flops)
        index = re.search(r"\d+", scan_in).group() if re.search(r"\d+", scan_in) else ""
        result(scan_out == f"scan_out[{index}]" or scan_out == "scan_out" and not index,
               f"chain {scan_in} -> {scan_out}: {len(flops)} flops, "
               f"clocked by {' '.join(sorted(map(str, domains)))}")
        result(0 < len(flops) <= CHAIN_LIMIT, f"chain {scan_in} length {len(flops)}, at most {CHAIN_LIMIT}")
        result(len(domains) == 1 and None not in domains, f"chain {scan_in} within one clock domain")
        result(enables == {"scan_en"}, f"chain {scan_in} shift enables from {' '.join(sorted(map(str, enables)))}")
        result(not twice, f"chain {scan_in} shares no flop with another chain")
    missing = scan - on_chain
    result(not missing, f"scan flops on no chain: {len(missing)} {' '.join(sorted(missing)[:3])}")
    chained = sorted(on_chain.intersection(spare_flops))
    result(not chained, f"{len(spare_flops)} spare flops counted apart, {len(chained)} of them on a chain "
                        f"{' '.join(chained[:3])}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--settings", help="the flow's settings")
    parser.add_argument("--floorplan", help="the floorplan's DEF, for the starting utilization")
    parser.add_argument("--macros", type=int, required=True, help="planned macro count")
    parser.add_argument("--lanes", type=int, required=True, help="lane count of the level")
    parser.add_argument("--chains", type=int, required=True, help="planned scan chain count")
    parser.add_argument("--rtl", required=True, help="the level's top RTL, which sets the lane split")
    args = parser.parse_args()

    global LANES, CHAINS
    LANES, CHAINS = args.lanes, args.chains
    try:
        upper_lanes = read_upper_lanes(args.rtl)
        print(f"reading {len(args.lef)} LEF files")
        library = files.read_lef(args.lef)
        settings = files.read_settings(args.settings) if args.settings else {}
        print(f"reading {args.def_file}")
        layout = files.read_def(args.def_file, library)
        for section in ("COMPONENTS", "PINS", "NETS"):
            if section not in layout.sections:
                raise files.ReadError(f"{args.def_file} has no {section} section")
        unplaced = [name for name, item in layout.components.items() if item[1] not in ("PLACED", "FIXED", "COVER")]
        result(not unplaced, f"{len(layout.components)} components, {len(unplaced)} unplaced")

        print("outline")
        die, notch, is_l = find_notch(layout)
        check_outline(layout, die, notch, is_l)
        check_notch_contents(layout, library, die, notch)
        print("utilization")
        utilization = check_utilization(layout, library, die, notch, settings, args.floorplan)
        print("macros")
        rows = settings.get("notch_macro_rows")
        if rows is None:
            raise files.ReadError("the settings give no notch_macro_rows")
        check_macros(layout, library, notch, args.macros, int(rows))
        check_macro_gates(layout, library)
        print("pins")
        check_pins(layout, die, notch, upper_lanes, args.rtl)
        print("layers")
        check_layers(layout, library)
        check_settings(settings)
        print("scan")
        check_scan(layout, library, settings)
    except (files.ReadError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL check_floorplan: cannot read the design: {error}")
        return 1

    name = os.path.basename(args.def_file)
    if failures:
        print(f"FAIL check_floorplan: {len(failures)} misses on {name}, first: {failures[0]}")
        return 1
    print(f"PASS check_floorplan: {name}, utilization {utilization:.1f}%, {CHAINS} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
