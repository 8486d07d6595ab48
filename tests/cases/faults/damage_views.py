#!/usr/bin/env python3
# Damage a hand-off view in place

import argparse
import re
import sys


def note(text):
    print(f"damage: {text}")


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def lef_notch(path):
    """Block the notch on M4, as an abstract of the bounding box would."""
    text = read(path)
    match = re.search(r"^(\s*)LAYER M4 ;\n", text[text.index("\n  OBS\n"):], re.M)
    if not match:
        sys.exit("damage: no M4 obstruction in the abstract")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    at = text.index("\n  OBS\n") + match.end()
    write(path, text[:at] + f"{match.group(1)} RECT  0 0 {size.group(1)} {size.group(2)} ;\n" + text[at:])
    note(f"M4 obstruction over the whole box 0 0 {size.group(1)} {size.group(2)} in {path}")


def lef_supply_walled(path):
    """Obstruct M9 over the L again, as the writer did, which walls in the supply straps."""
    text = read(path)
    start = text.index("\n  OBS\n")
    match = re.search(r"^(\s*)LAYER M8 ;\n((?:\s*RECT [^\n]*\n)+)", text[start:], re.M)
    if not match:
        sys.exit("damage: no M8 obstruction in the abstract")
    at = start + match.end()
    write(path, text[:at] + f"{match.group(1)}LAYER M9 ;\n" + match.group(2) + text[at:])
    note(f"M9 obstructed as M8 over the L in {path}")


def lef_supply_sliver(path):
    """Narrow the first VDD strap to 0.060 um, keeping its right edge, like the sliver of tpf6 1.0."""
    text = read(path)
    pin = re.search(r"^  PIN VDD\n.*?^  END VDD\n", text, re.M | re.S)
    strap = pin and re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin.group(0))
    if not strap:
        sys.exit("damage: no VDD strap in the abstract")
    x0, y0, x1, y1 = strap.groups()
    at = pin.start() + strap.start()
    narrowed = f"RECT  {float(x1) - 0.06:.3f} {y0} {x1} {y1} ;"
    write(path, text[:at] + narrowed + text[pin.start() + strap.end():])
    note(f"VDD strap at x {x0} to {x1} narrowed to {float(x1) - 0.06:.3f} to {x1} in {path}")


def liberty_arc(path):
    """Drop the setup arc of lane_marker."""
    text = read(path)
    start = text.index('pin("lane_marker")')
    setup = text.index("timing_type : setup_rising;", start)
    head = text.rindex("timing() {", start, setup)
    depth, at = 0, head
    while True:
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                break
        at += 1
    write(path, text[:head] + text[at + 1:])
    note(f"setup arc of lane_marker removed from {path}")


def sdc_source(path):
    """Make the constraints lean on the sign-off installation again."""
    text = read(path)
    at = text.index("current_design")
    at = text.index("\n", at) + 1
    write(path, text[:at] + "source /opt/signoff/sdc.tcl\n" + text[at:])
    note(f"source of the sign-off helper added to {path}")


def spef_net(path):
    """Remove the parasitics of the lane_data[0] port net."""
    text = read(path)
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text[:text.index("*D_NET")], re.M))
    number = next((key for key, name in names.items() if name == r"lane_data\[0\]" or name == "lane_data[0]"), None)
    if number is None:
        sys.exit("damage: no name map entry for lane_data[0]")
    start = re.search(rf"^\*D_NET \*{number} ", text, re.M)
    if not start:
        sys.exit(f"damage: no D_NET *{number}")
    end = text.index("*END", start.start())
    end = text.index("\n", end) + 1
    write(path, text[:start.start()] + text[end:])
    note(f"D_NET *{number} (lane_data[0]) removed from {path}")


def netlist_macro(path):
    """Remove one register-file instance from the netlist."""
    text = read(path)
    match = re.search(r"^ fakeregfile_64x64 \S+\s+\(.*?\);\n", text, re.M | re.S)
    if not match:
        sys.exit("damage: no fakeregfile_64x64 instance")
    write(path, text[:match.start()] + text[match.end():])
    note(f"removed {match.group(0).split()[1]} from {path}")


def pin_order(path):
    """Swap the names of the second and third pins of the first edge."""
    lines = read(path).split("\n")
    rows = [index for index, line in enumerate(lines) if re.match(r"^\(.*\),\d+,", line)]
    first, second = (lines[rows[1]].split(","), lines[rows[2]].split(","))
    if first[0] != second[0]:
        sys.exit("damage: the first edge has fewer than three pins")
    first[2], second[2] = second[2], first[2]
    lines[rows[1]], lines[rows[2]] = ",".join(first), ",".join(second)
    write(path, "\n".join(lines))
    note(f"pins {second[2]} and {first[2]} swapped in {path}")


DAMAGES = {"lef-notch": lef_notch, "lef-supply-walled": lef_supply_walled,
           "lef-supply-sliver": lef_supply_sliver, "liberty-arc": liberty_arc, "sdc-source": sdc_source,
           "spef-net": spef_net, "netlist-macro": netlist_macro, "pin-order": pin_order}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("damage", choices=sorted(DAMAGES))
    parser.add_argument("view")
    options = parser.parse_args()
    DAMAGES[options.damage](options.view)


if __name__ == "__main__":
    main()
