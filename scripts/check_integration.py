# Routed parent check of the integration trial

import argparse
import os
import re
import sys
from collections import defaultdict

import odb
import openroad

SUPPLY_TYPES = ("POWER", "GROUND")
SHOWN = int(os.environ.get("CHECK_SHOWN", "3"))
misses = []


def note(text):
    print(f"check_integration: {text}", flush=True)


def fail(text):
    print(f"FAIL check_integration: {text}", flush=True)
    sys.exit(1)


def count(label, names, total):
    shown = " ".join(names[:SHOWN])
    note(f"{label}: {len(names)} of {total}" + (f", first {shown}" if names else ""))
    if names:
        misses.append(f"{label} {len(names)}")


def overlap(a, b):
    """Return the box that two boxes share, touching edges included, or None."""
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] <= box[2] and box[1] <= box[3] else None


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


class Shapes:
    """Boxes by layer, each with its net and a connected-piece number."""

    def __init__(self):
        self.boxes = []
        self.parent = []

    def add(self, layer, box, net, kind, group=None):
        index = len(self.boxes)
        self.boxes.append((layer, box, net, kind))
        self.parent.append(index)
        if group is not None:
            self.join(index, group)
        return index

    def find(self, index):
        while self.parent[index] != index:
            self.parent[index] = self.parent[self.parent[index]]
            index = self.parent[index]
        return index

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def pairs(self, step):
        """Yield each pair of boxes on one layer that touch, from a grid of columns."""
        columns = defaultdict(list)
        for index, (layer, box, _, _) in enumerate(self.boxes):
            for column in range(box[0] // step, box[2] // step + 1):
                columns[(layer, column)].append(index)
        seen = set()
        for members in columns.values():
            members.sort(key=lambda index: self.boxes[index][1][1])
            for position, a in enumerate(members):
                box_a = self.boxes[a][1]
                for b in members[position + 1:]:
                    box_b = self.boxes[b][1]
                    if box_b[1] > box_a[3]:
                        break
                    if (a, b) not in seen and overlap(box_a, box_b):
                        seen.add((a, b))
                        yield a, b


def transform(inst, box):
    # Both abstracts are placed unrotated, which the parent's generator sets
    if inst.getOrient() != "R0":
        fail(f"{inst.getName()} is placed {inst.getOrient()}, not R0")
    x, y = inst.getLocation()
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def via_boxes(via, x, y):
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer.getType() == "ROUTING":
            boxes.append((layer.getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)))
    return boxes


def net_wiring(net, decoder):
    """Return the wire and via boxes of a routed net, its length and its vias."""
    wire = net.getWire()
    if wire is None:
        return [], 0, 0
    boxes, length, vias = [], 0, 0
    decoder.begin(wire)
    layer, last = None, None
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer, last = decoder.getLayer(), None
        elif code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if code == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                extension = None
            else:
                x, y, extension = decoder.getPoint_ext()
            half = layer.getWidth() // 2
            extension = half if extension is None else extension
            if last is not None and (x, y) != last[:2]:
                x0, y0, e0 = last
                if y == y0:
                    low, high = (x0, e0), (x, extension)
                    if x < x0:
                        low, high = high, low
                    boxes.append((layer.getName(), (low[0] - low[1], y - half, high[0] + high[1], y + half)))
                else:
                    low, high = (y0, e0), (y, extension)
                    if y < y0:
                        low, high = high, low
                    boxes.append((layer.getName(), (x - half, low[0] - low[1], x + half, high[0] + high[1])))
                length += abs(x - x0) + abs(y - y0)
            last = (x, y, extension)
        elif code in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if code == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            boxes.append(("via", via_boxes(via, last[0], last[1])))
            vias += 1
            layer = decoder.getLayer()
        elif code == odb.dbWireDecoder.RECT:
            x0, y0, x1, y1 = decoder.getRect()
            boxes.append((layer.getName(), (last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1)))
    return boxes, length, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--tracks", type=int, required=True)
    parser.add_argument("--strap-width", type=float, required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    for path in [options.def_file] + options.lef:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    tech = openroad.Tech()
    for lef in options.lef:
        tech.readLef(lef)
    design = openroad.Design(tech)
    note(f"reading {options.def_file}")
    design.readDef(options.def_file)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    um = lambda value: f"{value / dbu:.3f}"

    block_inst = block.findInst(f"u_{options.design}")
    standin = block.findInst("u_cluster")
    if block_inst is None or standin is None:
        fail(f"the parent lacks u_{options.design} or u_cluster")

    # Find the block's L from its M1 obstructions, and the stand-in's body
    l_boxes = [transform(block_inst, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
               for box in block_inst.getMaster().getObstructions()
               if box.getTechLayer() is not None and box.getTechLayer().getName() == "M1"]
    if len(l_boxes) != 2:
        fail(f"the block's abstract has {len(l_boxes)} M1 obstructions, not the two of its L")
    body = standin.getBBox()
    body = (body.xMin(), body.yMin(), body.xMax(), body.yMax())
    note(f"block L {' '.join('(' + ' '.join(um(v) for v in box) + ')' for box in l_boxes)}, "
         f"stand-in body ({' '.join(um(v) for v in body)})")

    # Check that the stand-in stays out of the L
    into = [overlap(box, body) for box in l_boxes]
    into = [box for box in into if box is not None and area(box) > 0]
    depth = max([min(box[2] - box[0], box[3] - box[1]) for box in into], default=0)
    count("stand-in overlaps of the block's L", [f"{um(depth)}um"] if into else [], 1)

    # Gather obstructions and pins of both abstracts
    shapes = Shapes()
    obstructions = defaultdict(list)
    for inst in (block_inst, standin):
        for box in inst.getMaster().getObstructions():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING":
                obstructions[layer.getName()].append((inst.getName(), transform(inst, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))))
    pin_index = defaultdict(list)
    for inst in (block_inst, standin):
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None:
                continue
            first = None
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    layer = box.getTechLayer()
                    shape = transform(inst, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    index = shapes.add(layer.getName(), shape, net.getName(), "pin",
                                       None if iterm.getSigType() in SUPPLY_TYPES else first)
                    first = index if first is None else first
                    pin_index[(inst.getName(), iterm.getMTerm().getName())].append(index)
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                index = shapes.add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                                   bterm.getNet().getName(), "pin")
                pin_index[("PIN", bterm.getName())].append(index)

    # Gather the signal wiring
    odb.orderWires(design.getLogger(), block)
    decoder = odb.dbWireDecoder()
    signal_nets, lengths, via_count = [], {}, 0
    for net in block.getNets():
        if net.getSigType() in SUPPLY_TYPES:
            continue
        signal_nets.append(net)
        boxes, length, vias = net_wiring(net, decoder)
        lengths[net.getName()] = length
        via_count += vias
        for layer, box in boxes:
            if layer == "via":
                first = None
                for via_layer, via_box in box:
                    index = shapes.add(via_layer, via_box, net.getName(), "wire", first)
                    first = index if first is None else first
            else:
                shapes.add(layer, box, net.getName(), "wire")

    # Gather the supply wiring
    supply_shapes = 0
    for net in block.getNets():
        if net.getSigType() not in SUPPLY_TYPES:
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    first = None
                    for via_layer, via_box in via_boxes(via, x, y):
                        index = shapes.add(via_layer, via_box, net.getName(), "supply", first)
                        first = index if first is None else first
                else:
                    shapes.add(sbox.getTechLayer().getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()),
                               net.getName(), "supply")
                supply_shapes += 1
    note(f"{len(signal_nets)} signal nets, {via_count} signal vias, {supply_shapes} supply shapes, "
         f"{len(shapes.boxes)} boxes in all")

    # Join touching boxes of one net and find shorts between nets
    shorts = []
    for a, b in shapes.pairs(5 * dbu):
        layer, box_a, net_a, kind_a = shapes.boxes[a]
        _, box_b, net_b, kind_b = shapes.boxes[b]
        if net_a == net_b:
            if not (kind_a == "pin" and kind_b == "pin"):
                shapes.join(a, b)
        elif not (kind_a == "pin" and kind_b == "pin"):
            shorts.append(f"{net_a}/{net_b}@{layer}({um(box_a[0])},{um(box_a[1])})")

    # Check every signal net for opens
    opens = []
    for net in signal_nets:
        terms = [(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()]
        terms += [("PIN", bterm.getName()) for bterm in net.getBTerms()]
        pieces = {shapes.find(pin_index[term][0]) for term in terms if pin_index[term]}
        if len(pieces) != 1 or any(not pin_index[term] for term in terms):
            opens.append(net.getName())
    count("open signal nets", opens, len(signal_nets))
    count("shorts between nets", shorts, len(shapes.boxes))

    # Check wiring over obstructions and signal wiring inside either block
    # A wire may cover a pin of its own net, which lies under its block's
    # obstruction; any other part of it over an obstruction is a fault.
    blocked, intruding = [], []
    own_pins = defaultdict(list)
    for (owner, _), indexes in pin_index.items():
        if owner != "PIN":
            for index in indexes:
                layer, box, net, _ = shapes.boxes[index]
                own_pins[(net, layer)].append(box)
    for layer, box, net, kind in shapes.boxes:
        if kind == "pin":
            continue
        covered = lambda part: any(inside(part, pin) for pin in own_pins[(net, layer)])
        for owner, obstruction in obstructions.get(layer, []):
            part = overlap(box, obstruction)
            if part is not None and area(part) > 0 and not covered(part):
                blocked.append(f"{net}@{layer}({um(part[0])},{um(part[1])})")
                break
        if kind == "wire":
            for region in l_boxes + [body]:
                part = overlap(box, region)
                if part is not None and area(part) > 0 and not covered(part):
                    intruding.append(f"{net}@{layer}({um(part[0])},{um(part[1])})")
                    break
    count("wires over an obstruction", blocked, len(shapes.boxes))
    count("signal wires inside the block's L or the stand-in's body", intruding, len(shapes.boxes))

    # Check the lane nets' straight paths and their order across the gap
    reach = options.tracks
    lanes = {"M4": [], "M5": []}
    bent = []
    for net in signal_nets:
        name = net.getName()
        if not name.startswith("lane_"):
            continue
        block_pin = shapes.boxes[pin_index[(block_inst.getName(), name)][0]]
        standin_pin = shapes.boxes[pin_index[(standin.getName(), name)][0]]
        layer, pin_box = block_pin[0], block_pin[1]
        pitch = tech.getDB().getTech().findLayer(layer).getPitch()
        across = 1 if layer == "M4" else 0
        centre = (pin_box[across] + pin_box[across + 2]) // 2
        other = (standin_pin[1][across] + standin_pin[1][across + 2]) // 2
        lanes[layer].append((centre, other, name))
        worst = abs(other - centre)
        for shape_layer, box, shape_net, kind in shapes.boxes:
            if shape_net == name and kind == "wire":
                worst = max(worst, abs(box[across] - centre), abs(box[across + 2] - centre))
        if worst > reach * pitch + pitch // 2:
            bent.append(f"{name}({um(worst)}um)")
    crossing = []
    for layer, entries in lanes.items():
        entries.sort()
        order = [entry[1] for entry in entries]
        for position in range(1, len(order)):
            if order[position] <= order[position - 1]:
                crossing.append(entries[position][2])
    lane_total = len(lanes["M4"]) + len(lanes["M5"])
    count(f"lane nets off their straight path by more than {reach} tracks", bent, lane_total)
    count("lane nets that cross another", crossing, lane_total)

    # Check that every supply pin joins the parent's grid
    grid = {}
    for index, (layer, box, net, kind) in enumerate(shapes.boxes):
        if kind == "supply":
            grid.setdefault(net, set()).add(shapes.find(index))
    split = [f"{net}({len(pieces)} pieces)" for net, pieces in sorted(grid.items()) if len(pieces) != 1]
    count("supply nets whose parent wiring is in pieces", split, len(grid))
    # Check that every supply pin shape can take a chip strap and is joined
    strap_width = round(options.strap_width * dbu)
    unjoined, narrow, pins_total = [], [], 0
    for inst in (block_inst, standin):
        for iterm in inst.getITerms():
            if iterm.getSigType() not in SUPPLY_TYPES or iterm.getNet() is None:
                continue
            net = iterm.getNet().getName()
            for index in pin_index[(inst.getName(), iterm.getMTerm().getName())]:
                layer, box = shapes.boxes[index][:2]
                name = f"{inst.getName()}/{net}@{layer}({um(box[0])},{um(box[1])})"
                width = min(box[2] - box[0], box[3] - box[1])
                pins_total += 1
                if width < strap_width:
                    narrow.append(f"{name} {um(width)}um wide")
                if shapes.find(index) not in grid.get(net, set()):
                    unjoined.append(name)
    count(f"supply pin shapes narrower than {um(strap_width)} um, which no chip strap can take", narrow, pins_total)
    count("supply pin shapes not joined to the parent's grid", unjoined, pins_total)

    # Report the routed figures by net class
    classes = [("lanes and marker", r"^lane_"), ("cluster stream", r"^out_"), ("ring", r"^ring_(in|out)_"),
               ("scan", r"^scan_"), ("clocks", r"^(clk|ring_clk)$"), ("resets", r"^(rst_n|ring_rst_n)$")]
    lines = [f"{'class':<18} {'nets':>5} {'wire um':>10} {'longest um':>11}  longest net"]
    placed = set()
    for label, pattern in classes:
        names = [name for name in lengths if re.match(pattern, re.sub(r"\[\d+\]$", "", name))]
        placed.update(names)
        if not names:
            fail(f"no net in class {label}")
        longest = max(names, key=lambda name: lengths[name])
        lines.append(f"{label:<18} {len(names):>5} {sum(lengths[n] for n in names) / dbu:>10.1f} "
                     f"{lengths[longest] / dbu:>11.3f}  {longest}")
    unclassed = sorted(set(lengths) - placed)
    if unclassed:
        fail(f"nets in no class: {unclassed[:SHOWN]}")
    lines.append(f"{'all':<18} {len(lengths):>5} {sum(lengths.values()) / dbu:>10.1f}   signal vias {via_count}")
    with open(options.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    for line in lines:
        note(line)

    if misses:
        fail(f"{len(misses)} faults in {options.def_file}: {', '.join(misses)}")
    print(f"PASS check_integration: {len(signal_nets)} nets and all {pins_total} supply pin shapes judged and joined, "
          f"no short, no wire over an obstruction, every lane net straight across the gap", flush=True)


if __name__ == "__main__":
    main()
