#!/usr/bin/env python3
"""Parent of the integration trial"""

import argparse
import csv
import os
import re
import sys

# Database units of the kit
UNITS = 1000


def microns(value):
    return int(round(float(value) * UNITS))


def text_um(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


def read_abstract(path, design):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"FAIL integration_parent: {path} has no macro {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        sys.exit(f"FAIL integration_parent: macro {design} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found:
                if layer is None:
                    sys.exit(f"FAIL integration_parent: pin {name} has a shape before its layer")
                shapes.append((layer, *[microns(value) for value in found.groups()]))
        if not direction or not use or not shapes:
            sys.exit(f"FAIL integration_parent: pin {name} lacks a direction, use or shape")
        pins[name] = {"direction": direction.group(1), "use": use.group(1), "shapes": shapes}
    obstructions = []
    found = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if found:
        layer = None
        for line in found.group(1).splitlines():
            match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if match:
                obstructions.append((layer, *[microns(value) for value in match.groups()]))
    return microns(size.group(1)), microns(size.group(2)), pins, obstructions


def read_pin_order(path):
    rows = []
    with open(path) as file:
        lines = [line for line in file if not line.startswith("#")]
    for row in csv.DictReader(lines):
        corners = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", row["edge"])
        if len(corners) != 2:
            sys.exit(f"FAIL integration_parent: edge '{row['edge']}' is not two corners")
        rows.append({
            "edge": tuple((microns(x), microns(y)) for x, y in corners),
            "order": int(row["order"]),
            "pin": row["pin"],
            "layer": row["layer"],
            "x": microns(row["x_um"]),
            "y": microns(row["y_um"]),
        })
    return rows


def read_netlist_ports(path, design):
    text = open(path).read()
    module = re.search(rf"^module {re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"FAIL integration_parent: {path} has no module {design}")
    ports = {}
    for kind, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module.group(2), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else None
        ports[name] = (kind.upper(), width)
    return ports


def bus_ports(names):
    # Group bit names into buses, keeping the first-seen order
    ports = {}
    for name in names:
        found = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        entry = ports.setdefault(base, set())
        if bit is not None:
            entry.add(bit)
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--gap", type=float, required=True)
    parser.add_argument("--strap-width", type=float, required=True)
    parser.add_argument("--strap-pitch", type=float, required=True)
    parser.add_argument("--strap-inset", type=float, required=True)
    parser.add_argument("--standin", default="cluster_standin")
    # Faults for the checker's own test
    parser.add_argument("--reverse-standin-pins", action="store_true")
    parser.add_argument("--standin-overlap", type=float, default=0.0)
    options = parser.parse_args()

    design = options.design
    width, height, pins, obstructions = read_abstract(options.lef, design)
    order = read_pin_order(options.pin_order)
    channel = microns(options.channel)
    gap = microns(options.gap)
    overlap = microns(options.standin_overlap)

    # Check the abstract's signal pins against the netlist's ports
    netlist_ports = read_netlist_ports(options.netlist, design)
    abstract_ports = {}
    for base, bits in bus_ports(name for name in pins if pins[name]["use"] == "SIGNAL").items():
        name = f"{base}[{min(bits)}]" if bits else base
        abstract_ports[base] = (pins[name]["direction"], len(bits) if bits else None)
    if abstract_ports != netlist_ports:
        differ = sorted(set(abstract_ports.items()) ^ set(netlist_ports.items()))
        sys.exit(f"FAIL integration_parent: the abstract's pins and the netlist's ports differ: {differ[:4]}")
    print(f"integration parent: {len(netlist_ports)} ports of the netlist match the abstract's pins")

    # Find the notch from the obstructions of a signal layer
    boxes = [box[1:] for box in obstructions if box[0] == "M4"]
    if len(boxes) != 2:
        sys.exit(f"FAIL integration_parent: expected the L as two M4 obstructions, found {len(boxes)}")
    lower = min(boxes, key=lambda box: box[1])
    upper = max(boxes, key=lambda box: box[1])
    notch_x, notch_y = upper[2], lower[3]
    if lower[2] != width or upper[3] != height or upper[1] != notch_y:
        sys.exit("FAIL integration_parent: the M4 obstructions are not an L with its notch at the top right")
    print(f"integration parent: {design} {text_um(width)} x {text_um(height)} um, notch from ({text_um(notch_x)} {text_um(notch_y)})")

    # Sort the lane and marker pins onto the notch's two inner edges
    vertical = sorted([row for row in order if row["edge"][0][0] == notch_x and row["edge"][1][0] == notch_x],
                      key=lambda row: row["order"])
    horizontal = sorted([row for row in order if row["edge"][0][1] == notch_y and row["edge"][1][1] == notch_y],
                        key=lambda row: row["order"])
    left = [row for row in order if row["edge"][0][0] == 0 and row["edge"][1][0] == 0]
    bottom = [row for row in order if row["edge"][0][1] == 0 and row["edge"][1][1] == 0]
    if len(vertical) + len(horizontal) + len(left) + len(bottom) != len(order):
        sys.exit("FAIL integration_parent: a pin order row lies on no known edge")
    for row in vertical + horizontal:
        if not row["pin"].startswith("lane_"):
            sys.exit(f"FAIL integration_parent: {row['pin']} on a notch edge is no lane pin")
    print(f"integration parent: {len(vertical)} pins on the notch's vertical edge, {len(horizontal)} on its horizontal edge")

    # Stand-in body: the notch less the gap, or reaching into the L for the overlap fault
    standin_x = notch_x + (gap if not overlap else -overlap)
    standin_y = notch_y + (gap if not overlap else -overlap)
    standin_width = width - standin_x
    standin_height = height - standin_y
    for row in vertical:
        if not standin_y < row["y"] < height:
            sys.exit(f"FAIL integration_parent: {row['pin']} at y {text_um(row['y'])} faces no edge of the stand-in")
    for row in horizontal:
        if not standin_x < row["x"] < width:
            sys.exit(f"FAIL integration_parent: {row['pin']} at x {text_um(row['x'])} faces no edge of the stand-in")

    # Stand-in pins face the block's, in the same order along each edge
    # A block pin is 0.192 um long and ends on the outline; the stand-in's
    # match it from the other side of the gap.
    standin_pins = []
    places = [row["y"] for row in vertical]
    names = [row["pin"] for row in vertical]
    if options.reverse_standin_pins:
        names = names[::-1]
    for name, y in zip(names, places):
        shape = pins[name]["shapes"][0]
        half = (shape[4] - shape[2]) // 2
        length = shape[3] - shape[1]
        standin_pins.append((name, "M4", 0, y - standin_y - half, length, y - standin_y + half))
    places = [row["x"] for row in horizontal]
    names = [row["pin"] for row in horizontal]
    if options.reverse_standin_pins:
        names = names[::-1]
    for name, x in zip(names, places):
        shape = pins[name]["shapes"][0]
        half = (shape[3] - shape[1]) // 2
        length = shape[4] - shape[2]
        standin_pins.append((name, "M5", x - standin_x - half, 0, x - standin_x + half, length))

    # Stand-in supply straps on M8, under the parent's M9 straps
    strap_width = microns(options.strap_width)
    strap_pitch = microns(options.strap_pitch)
    inset = microns(options.strap_inset)
    supply = {"VDD": [], "VSS": []}
    y = inset
    net = "VDD"
    while y + strap_width <= standin_height - inset:
        supply[net].append((0, y, standin_width, y + strap_width))
        net = "VSS" if net == "VDD" else "VDD"
        y += strap_pitch // 2

    os.makedirs(options.out, exist_ok=True)
    lef_path = os.path.join(options.out, f"{options.standin}.lef")
    with open(lef_path, "w") as file:
        file.write("# generated by scripts/integration_parent.py\n")
        file.write('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n\n')
        file.write(f"MACRO {options.standin}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n")
        file.write(f"  SIZE {text_um(standin_width)} BY {text_um(standin_height)} ;\n")
        for name, layer, x0, y0, x1, y1 in standin_pins:
            file.write(f"  PIN {name}\n    DIRECTION OUTPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER {layer} ;\n")
            file.write(f"        RECT {text_um(x0)} {text_um(y0)} {text_um(x1)} {text_um(y1)} ;\n    END\n  END {name}\n")
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            file.write(f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n      LAYER M8 ;\n")
            for x0, y0, x1, y1 in supply[net]:
                file.write(f"        RECT {text_um(x0)} {text_um(y0)} {text_um(x1)} {text_um(y1)} ;\n")
            file.write(f"    END\n  END {net}\n")
        file.write("  OBS\n")
        for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
            file.write(f"    LAYER {layer} ;\n      RECT 0 0 {text_um(standin_width)} {text_um(standin_height)} ;\n")
        file.write(f"  END\nEND {options.standin}\n\nEND LIBRARY\n")

    # Parent die: the block's bounding box with a channel on every side
    die_width = width + 2 * channel
    die_height = height + 2 * channel
    parent = f"{design}_parent"

    # Parent pins at the die's edge, opposite their block pins
    parent_pins = []
    for row in left:
        shape = pins[row["pin"]]["shapes"][0]
        half = (shape[4] - shape[2]) // 2
        length = shape[3] - shape[1]
        parent_pins.append((row["pin"], row["layer"], length // 2, channel + row["y"], (-length // 2, -half, length // 2, half)))
    for row in bottom:
        shape = pins[row["pin"]]["shapes"][0]
        half = (shape[3] - shape[1]) // 2
        length = shape[4] - shape[2]
        parent_pins.append((row["pin"], row["layer"], channel + row["x"], length // 2, (-half, -length // 2, half, length // 2)))

    def_path = os.path.join(options.out, f"{parent}.def")
    with open(def_path, "w") as file:
        file.write("# generated by scripts/integration_parent.py\n")
        file.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\n')
        file.write(f"DESIGN {parent} ;\nUNITS DISTANCE MICRONS {UNITS} ;\n")
        file.write(f"DIEAREA ( 0 0 ) ( {die_width} {die_height} ) ;\n")
        file.write("COMPONENTS 2 ;\n")
        file.write(f"    - u_{design} {design} + FIXED ( {channel} {channel} ) N ;\n")
        file.write(f"    - u_cluster {options.standin} + FIXED ( {channel + standin_x} {channel + standin_y} ) N ;\n")
        file.write("END COMPONENTS\n")
        file.write(f"PINS {len(parent_pins)} ;\n")
        for name, layer, x, y, box in parent_pins:
            direction = pins[name]["direction"]
            file.write(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n")
            file.write(f"      + PORT + LAYER {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) + FIXED ( {x} {y} ) N ;\n")
        file.write("END PINS\n")
        nets = [(name, [("PIN", name), (f"u_{design}", name)]) for name, *_ in parent_pins]
        nets += [(name, [("u_cluster", name), (f"u_{design}", name)]) for name, *_ in standin_pins]
        file.write(f"NETS {len(nets)} ;\n")
        for name, terms in nets:
            file.write(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in terms) + " ;\n")
        file.write("END NETS\nEND DESIGN\n")

    # Parent netlist
    block_ports = bus_ports(name for name in pins if pins[name]["use"] == "SIGNAL")
    top_ports = bus_ports(name for name, *_ in parent_pins)
    lane_ports = bus_ports(name for name, *_ in standin_pins)

    def declare(kind, base, bits):
        return f"  {kind} [{max(bits)}:0] {base};" if bits else f"  {kind} {base};"

    verilog_path = os.path.join(options.out, f"{parent}.v")
    with open(verilog_path, "w") as file:
        file.write("// generated by scripts/integration_parent.py\n")
        file.write(f"module {parent} (\n" + ",\n".join(f"  {base}" for base in top_ports) + "\n);\n")
        for base, bits in top_ports.items():
            first = next(iter(bits)) if bits else None
            name = f"{base}[{first}]" if bits else base
            kind = "input" if pins[name]["direction"] == "INPUT" else "output"
            file.write(declare(kind, base, bits) + "\n")
        for base, bits in lane_ports.items():
            file.write(declare("wire", base, bits) + "\n")
        file.write(f"\n  {options.standin} u_cluster (\n")
        file.write(",\n".join(f"    .{base}({base})" for base in lane_ports) + "\n  );\n\n")
        missing = set(block_ports) - set(top_ports) - set(lane_ports)
        if missing:
            sys.exit(f"FAIL integration_parent: block ports on no parent net: {sorted(missing)}")
        file.write(f"  {design} u_{design} (\n")
        file.write(",\n".join(f"    .{base}({base})" for base in block_ports) + "\n  );\n\nendmodule\n")

    print(f"integration parent: die {text_um(die_width)} x {text_um(die_height)} um, channel {text_um(channel)} um, "
          f"block at ({text_um(channel)} {text_um(channel)})")
    print(f"integration parent: stand-in {options.standin} {text_um(standin_width)} x {text_um(standin_height)} um "
          f"at ({text_um(channel + standin_x)} {text_um(channel + standin_y)}), "
          f"{'overlapping the L by ' + text_um(overlap) if overlap else 'gap ' + text_um(gap)} um, "
          f"{len(standin_pins)} pins{', reversed' if options.reverse_standin_pins else ''}")
    print(f"integration parent: {len(parent_pins)} parent pins, {len(nets)} nets, "
          f"{len(supply['VDD'])} + {len(supply['VSS'])} stand-in supply straps on M8")
    print(f"integration parent: wrote {lef_path}, {def_path}, {verilog_path}")


if __name__ == "__main__":
    main()
