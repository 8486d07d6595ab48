#!/usr/bin/env python3
"""Pin placement of a level, from the floorplan and the netlist's ports."""

import argparse
import json
import re
import sys

from floorplan import settings_text

# Routing tracks of the pin layers: offset and pitch across the pin
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
EDGE_CLEARANCE = 1.0
# Pins reach this far into the die from its edge, and lie wholly inside it.
PIN_LENGTH = 0.192
PIN_WIDTH = {"M4": 0.024, "M5": 0.024}


def read_layers(path):
    layers = {}
    for line in settings_text(path).splitlines():
        match = re.match(r"^set\s+pin_layers_(horizontal|vertical)\s+(M\d+)\s*$", line)
        if match:
            layers[match.group(1)] = match.group(2)
    return layers["horizontal"], layers["vertical"]


def read_ports(netlist):
    declaration = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    ports = {}
    with open(netlist) as text:
        for line in text:
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 0
                ports[name] = (direction, width)
            elif line.startswith("endmodule"):
                break
    return ports


def bits(ports, name):
    width = ports[name][1]
    return [name] if width == 0 else [f"{name}[{bit}]" for bit in range(width)]


def on_track(value, layer):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def spread(names, start, end, layer):
    """Place the names evenly from start to end, one track apart at least."""
    if not names:
        return []
    step = (end - start) / len(names)
    if abs(step) < 2 * TRACKS[layer][1]:
        sys.exit(f"pins: {len(names)} pins do not fit between {start:.2f} and {end:.2f} on {layer}")
    return [(name, on_track(start + (index + 0.5) * step, layer)) for index, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--settings", required=True, help="the flow's Tcl settings")
    parser.add_argument("--level", default="tpf", help="the level, for the title of the Tcl")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()
    # Pins on vertical edges stick out on a horizontal layer, and the other way round.
    side_layer, bottom_layer = read_layers(args.settings)

    with open(args.plan) as text:
        plan = json.load(text)
    ports = read_ports(args.netlist)
    die_width, die_height = plan["die"]
    notch_x, notch_y = plan["notch"][0], plan["notch"][1]
    places = []

    # Lanes on the notch's inner edges in the clustering block's order: down the
    # vertical edge, the marker at the inner corner, then right along the
    # horizontal edge
    def lane_pins(lane):
        return [f"lane_valid[{lane}]"] + [f"lane_data[{32 * lane + bit}]" for bit in range(32)]

    vertical = [pin for lane in plan["upper_lanes"] for pin in lane_pins(lane)] + ["lane_marker"]
    horizontal = [pin for lane in plan["lower_lanes"] for pin in lane_pins(lane)]
    inward = PIN_LENGTH / 2
    for name, y in spread(vertical, die_height - EDGE_CLEARANCE, notch_y + EDGE_CLEARANCE, side_layer):
        places.append((name, side_layer, notch_x - inward, y))
    for name, x in spread(horizontal, notch_x + EDGE_CLEARANCE, die_width - EDGE_CLEARANCE, bottom_layer):
        places.append((name, bottom_layer, x, notch_y - inward))

    # Cluster stream on the left edge, beside the fit and output registers
    stream = bits(ports, "out_valid") + bits(ports, "out_data") + bits(ports, "out_last")
    core_low = plan["core_polygon"][0][1]
    for name, y in spread(stream, core_low + EDGE_CLEARANCE, notch_y - EDGE_CLEARANCE, side_layer):
        places.append((name, side_layer, inward, y))

    # Clock, resets, ring and scan on the bottom edge, in the stretches that no
    # macro of the bottom row covers
    chains = len(bits(ports, "scan_in"))
    ring_chain = chains - 1
    others = [f"scan_in[{ring_chain}]", f"scan_out[{ring_chain}]"]
    for port in ("ring_clk", "ring_rst_n", "ring_in_data", "ring_in_shift", "ring_in_capture",
                 "ring_in_update", "ring_out_data"):
        others += bits(ports, port)
    for chain in range(ring_chain):
        others += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    central = bits(ports, "scan_en") + bits(ports, "clk") + bits(ports, "rst_n")
    width, height = plan["macro_size"]
    covered = sorted((m["x"] - plan["halo"], m["x"] + width + plan["halo"])
                     for m in plan["macros"] if m["y"] <= core_low + 0.01)
    stretches = []
    left = core_low + EDGE_CLEARANCE
    for begin, end in covered:
        if begin - left > 4.0:
            stretches.append((left, begin))
        left = max(left, end)
    if die_width - EDGE_CLEARANCE - left > 4.0:
        stretches.append((left, die_width - EDGE_CLEARANCE))
    total = sum(end - begin for begin, end in stretches)
    count = len(others) + len(central)
    slots = []
    for index, (begin, end) in enumerate(stretches):
        share = round(count * (end - begin) / total) if index < len(stretches) - 1 else count - len(slots)
        slots += [x for _, x in spread(list(range(share)), begin, end, bottom_layer)]

    # The clock, its reset and the shift enable take the slots nearest the
    # middle of the bottom edge, so that their trees start at the centre
    middle = min(range(len(slots)), key=lambda index: abs(slots[index] - die_width / 2))
    first = min(max(middle - len(central) // 2, 0), len(slots) - len(central))
    bottom = others[:first] + central + others[first:]
    for name, x in zip(bottom, slots):
        places.append((name, bottom_layer, x, inward))

    missing = {name for port in ports for name in bits(ports, port)} - {place[0] for place in places}
    if missing:
        sys.exit(f"pins: no place for {sorted(missing)[:8]}")

    with open(args.tcl, "w") as out:
        out.write(f"# Pin places of {args.level}\n\n")
        for name, layer, x, y in places:
            # Pins on a horizontal layer stick out sideways, the others upright.
            size = (PIN_LENGTH, PIN_WIDTH[layer]) if layer == side_layer else (PIN_WIDTH[layer], PIN_LENGTH)
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                      f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}}\n")
    print(f"pins: {len(places)} placed, {len(vertical)} and {len(horizontal)} on the notch edges")


if __name__ == "__main__":
    main()
