# Routed layout check

import argparse
import os
import sys
import time

import odb
import openroad

SUPPLY_TYPES = ("POWER", "GROUND")
SHOWN = 3
started = time.time()
misses = []


def note(text):
    print(f"check_layout: {text}", flush=True)


def fail(text):
    print(f"FAIL check_layout: {text}", flush=True)
    sys.exit(1)


def count(label, names, total):
    shown = " ".join(names[:SHOWN])
    note(f"{label}: {len(names)} of {total}" + (f", first {shown}" if names else ""))
    if names:
        misses.append(f"{label} {len(names)}")


def read_layout(def_file, lefs):
    for path in [def_file] + lefs:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    tech = openroad.Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = openroad.Design(tech)
    note(f"reading {def_file}")
    design.readDef(def_file)
    block = design.getBlock()
    if block is None or not block.getInsts() or not block.getNets():
        fail(f"no placed and routed block in {def_file}")
    # The design holds no reference to its technology, which must outlive it
    return tech, design, block


def die_l(block):
    """Return the die's box and its inner corner and the corner that the notch cuts away."""
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    points = list(dict.fromkeys(points))
    xs, ys = [x for x, _ in points], [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    corners = {(x, y) for x in box[0::2] for y in box[1::2]}
    inner = [(x, y) for x, y in points if box[0] < x < box[2] and box[1] < y < box[3]]
    cut = corners - set(points)
    if len(points) != 6 or len(inner) != 1 or len(cut) != 1:
        fail(f"the die is not an L ({len(points)} vertices)")
    return box, inner[0], cut.pop()


def check_nets(design, block):
    odb.orderWires(design.getLogger(), block)
    checked = 0
    unrouted, unreached, split = [], [], []
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.getSigType() in SUPPLY_TYPES:
            continue
        pins = {("inst", term.getId()) for term in net.getITerms() if term.getSigType() not in SUPPLY_TYPES}
        pins |= {("port", term.getId()) for term in net.getBTerms()}
        if len(pins) < 2:
            continue
        checked += 1
        wire = net.getWire()
        if wire is None:
            unrouted.append(net.getName())
            continue

        # Walk the ordered wire, which names every pin that its shapes touch
        reached, pieces = set(), 0
        decoder.begin(wire)
        while True:
            code = decoder.next()
            if code == odb.dbWireDecoder.END_DECODE:
                break
            if code == odb.dbWireDecoder.PATH:
                pieces += 1
            elif code == odb.dbWireDecoder.ITERM:
                reached.add(("inst", decoder.getITerm().getId()))
            elif code == odb.dbWireDecoder.BTERM:
                reached.add(("port", decoder.getBTerm().getId()))
        if pieces == 0:
            unrouted.append(net.getName())
        elif pins - reached:
            unreached.append(f"{net.getName()} ({len(pins - reached)} of {len(pins)} pins)")
        elif pieces > 1:
            split.append(f"{net.getName()} ({pieces} pieces)")
    note(f"{checked} signal nets of two or more pins")
    count("unrouted nets", unrouted, checked)
    count("nets with a pin that the wiring misses", unreached, checked)
    count("nets with wiring in pieces", split, checked)


def check_macros(block, step, margin):
    die, inner, cut = die_l(block)
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    # The core's notch corner stands the margin back from the die's, away from the cut corner
    notch_x = inner[0] + (margin if cut[0] < inner[0] else -margin)
    notch_y = inner[1] + (margin if cut[1] < inner[1] else -margin)

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    note(f"{len(macros)} macros, core inset {margin} dbu, step {step} dbu")
    unplaced, outside, in_notch, off_step, off_track, overlaps = [], [], [], [], [], []
    boxes = []
    tracks = {}
    for inst in macros:
        name = inst.getName()
        if inst.getPlacementStatus() not in ("PLACED", "FIXED", "FIRM", "LOCKED", "COVER"):
            unplaced.append(name)
            continue
        bbox = inst.getBBox()
        box = (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
        boxes.append((name, box))
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            outside.append(name)
        across_x = box[2] > notch_x if cut[0] > inner[0] else box[0] < notch_x
        across_y = box[3] > notch_y if cut[1] > inner[1] else box[1] < notch_y
        if across_x and across_y:
            in_notch.append(name)
        if (box[1] - die[1]) % step:
            off_step.append(f"{name} (y {box[1] / block.getDbUnitsPerMicron():.3f})")

        # pins on the tracks of their layer, as the router needs
        for iterm in inst.getITerms():
            if iterm.getSigType() in SUPPLY_TYPES:
                continue
            misplaced = False
            for layer, rect in iterm.getGeometries():
                if layer.getType() != "ROUTING":
                    continue
                if layer.getName() not in tracks:
                    grid = block.findTrackGrid(layer)
                    if grid is None:
                        fail(f"no tracks on {layer.getName()}")
                    tracks[layer.getName()] = (set(grid.getGridX()), set(grid.getGridY()))
                if layer.getDirection() == "HORIZONTAL":
                    misplaced |= (rect.yMin() + rect.yMax()) // 2 not in tracks[layer.getName()][1]
                else:
                    misplaced |= (rect.xMin() + rect.xMax()) // 2 not in tracks[layer.getName()][0]
            if misplaced:
                off_track.append(f"{name}/{iterm.getMTerm().getName()}")

    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                overlaps.append(f"{name} and {other}")
    total = len(macros)
    count("unplaced macros", unplaced, total)
    count("overlapping macro pairs", overlaps, total * (total - 1) // 2)
    count("macros beyond the core", outside, total)
    count("macros in the notch", in_notch, total)
    count("macros off the step", off_step, total)
    pins = sum(1 for inst in macros for iterm in inst.getITerms() if iterm.getSigType() not in SUPPLY_TYPES)
    count("macro pins between tracks", off_track, pins)


def check_supplies(block):
    checked = 0
    unconnected, wrong = [], []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in SUPPLY_TYPES:
                continue
            checked += 1
            net = iterm.getNet()
            name = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            if net is None:
                unconnected.append(name)
            elif net.getSigType() != kind or net.getName() != iterm.getMTerm().getName():
                wrong.append(f"{name} on {net.getName()}")
    count("supply pins on no net", unconnected, checked)
    count("supply pins on another net", wrong, checked)


def main():
    parser = argparse.ArgumentParser(description="Hold a routed DEF to its connectivity and macro rules.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--macro-step", type=float, required=True, help="macro step in um")
    parser.add_argument("--core-margin", type=float, required=True, help="die to core margin in um")
    options = parser.parse_args()

    try:
        tech, design, block = read_layout(options.def_file, options.lef)
        units = block.getDbUnitsPerMicron()
        note(f"{len(block.getInsts())} instances, {len(block.getNets())} nets read in {time.time() - started:.0f} s")
        note("macros")
        check_macros(block, round(options.macro_step * units), round(options.core_margin * units))
        note("supply pins")
        check_supplies(block)

        # A wire that shorts to another net's pin aborts the ordering, so the nets come last
        note("signal nets")
        check_nets(design, block)
    except Exception as error:
        fail(f"cannot check {options.def_file}: {type(error).__name__} {error}")

    name = os.path.basename(options.def_file)
    if misses:
        fail(f"{len(misses)} misses on {name}: {', '.join(misses)}")
    print(f"PASS check_layout: {name}, in {time.time() - started:.0f} s", flush=True)


if __name__ == "__main__":
    main()
