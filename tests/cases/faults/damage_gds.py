#!/usr/bin/env python3
# Damage a final GDS in place

import argparse
import os
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

SITE = 0.054
NOT_LOGIC = ("VIA", "FILLER", "DECAP", "TAPCELL", "fakeregfile")


def note(text):
    print(f"damage: {text}", flush=True)


def layer(platform, wanted):
    """Find a layer's number and datatype by its name in the kit's layer properties."""
    folder = os.path.join(platform, "KLayout")
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".lyp"):
            continue
        for entry in tree.parse(os.path.join(folder, name)).getroot().iter("properties"):
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "").strip()
            source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            if label == wanted and source:
                return int(source.group(1)), int(source.group(2))
    sys.exit(f"damage: no layer {wanted} in {folder}")


def logic_cell(top):
    """Return the logic cell instance with the first name, fill, taps, vias and macros apart."""
    found = [(instance.property(1), instance) for instance in top.each_inst()
             if instance.property(1) and not instance.cell.name.startswith(NOT_LOGIC)]
    if not found:
        sys.exit("damage: no named logic cell in the top cell")
    return min(found, key=lambda pair: pair[0])


def move_cell(layout, top, platform):
    name, instance = logic_cell(top)
    before = instance.dcplx_trans.disp
    instance.transform(db.DTrans(SITE, 0))
    after = instance.dcplx_trans.disp
    note(f"{name} ({instance.cell.name}) moved by one site from ({before.x:.3f}, {before.y:.3f}) "
         f"to ({after.x:.3f}, {after.y:.3f})")


def poly_shape(layout, top, platform):
    number, datatype = layer(platform, "Gate drawing")
    name, instance = logic_cell(top)
    centre = instance.dbbox().center()
    box = db.DBox(centre.x - 0.1, centre.y - 0.1, centre.x + 0.1, centre.y + 0.1)
    top.shapes(layout.layer(number, datatype)).insert(box)
    note(f"0.2 x 0.2 um box on Gate drawing {number}/{datatype} at ({centre.x:.3f}, {centre.y:.3f}) over {name}")


def move_wire(layout, top, platform):
    number, datatype = layer(platform, "M3 drawing")
    index = layout.find_layer(number, datatype)
    shapes = [shape for shape in top.shapes(index).each()] if index is not None else []
    if not shapes:
        sys.exit(f"damage: no M3 drawing {number}/{datatype} shape in the top cell")
    shape = shapes[0]
    before = shape.dbbox()
    shape.transform(db.DTrans(2 * SITE, 0))
    note(f"M3 wire {before} moved by {2 * SITE:.3f} um in x to {shape.dbbox()}")


DAMAGES = {"move-cell": move_cell, "poly-shape": poly_shape, "move-wire": move_wire}


def main():
    parser = argparse.ArgumentParser(description="Plant one change in a final GDS.")
    parser.add_argument("damage", choices=sorted(DAMAGES))
    parser.add_argument("path", nargs="?", default="build/tpf/6_final.gds")
    parser.add_argument("--out", help="write here and leave the input as it is")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"damage: {options.path} has {len(tops)} top cells")
    DAMAGES[options.damage](layout, tops[0], options.platform)
    layout.write(options.out or options.path)
    note(f"wrote {options.out or options.path}")


if __name__ == "__main__":
    main()
