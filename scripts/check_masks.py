#!/usr/bin/env python3
# Mask changes against a base layout

import argparse
import collections
import csv
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as tree

import klayout.db as db

SHOWN = 5
LISTED = 10000
started = time.time()


class ReadError(Exception):
    pass


def note(text):
    print(f"check masks: {text}", flush=True)


def only_file(pattern):
    found = glob.glob(pattern)
    if len(found) != 1:
        raise ReadError(f"layer map: expected one file {pattern}, found {len(found)}")
    return found[0]


def parse(path):
    try:
        return tree.parse(path).getroot()
    except tree.ParseError as error:
        raise ReadError(f"cannot read {path}: {error}")


def layer_map(platform):
    """Name every layer and datatype that the kit's layer properties or its LEF/DEF map know."""
    names = {}
    properties = only_file(os.path.join(platform, "KLayout", "*.lyp"))
    for entry in parse(properties).iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "").strip()
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    from_properties = len(names)

    # Fill the gaps from the technology's LEF/DEF map, which names the die area
    technology = only_file(os.path.join(platform, "KLayout", "*.lyt"))
    text = parse(technology).findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not from_properties:
        raise ReadError(f"no layer in {properties}")
    note(f"layer map {properties}: {from_properties} layers, {len(names) - from_properties} more from {technology}")
    return names


def kind(name):
    """Metal and via masks above the contact level may change, every other layer is a base layer."""
    match = re.match(r"(M|V)(\d+)\b", name)
    if match and int(match.group(2)) >= 1:
        return "metal" if match.group(1) == "M" else "via"
    return "base"


def read(path, role):
    if not os.path.isfile(path):
        raise ReadError(f"no {role} layout {path}")
    begin = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ReadError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ReadError(f"{path} has {len(tops)} top cells")
    used = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            used[(info.layer, info.datatype)] = index
    note(f"{role} {path}: top {tops[0].name}, {layout.cells()} cells, {len(used)} layers, "
         f"read in {time.time() - begin:.1f} s")
    return layout, tops[0], used


def wiring_cells(layout, used, names):
    """Cells whose layout holds metal and via shapes only, the vias of the routing."""
    kinds = {index: kind(names.get(key, "")) for key, index in used.items()}
    drawn = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        layers = {layer_kind for layer, layer_kind in kinds.items() if not cell.shapes(layer).is_empty()}
        for child in cell.each_child_cell():
            layers |= drawn[child]
        drawn[index] = layers
    return {index for index, layers in drawn.items() if layers and "base" not in layers}


def placed_cells(top, wiring):
    """Map each named cell instance to its master and placement; unnamed ones are counted."""
    named, unnamed = {}, collections.Counter()
    repeated = set()
    vias = cells = 0
    for instance in top.each_inst():
        if instance.cell_index in wiring:
            vias += instance.size()
            continue
        cells += instance.size()
        trans = instance.cplx_trans
        array = (instance.na, instance.nb, str(instance.a), str(instance.b)) if instance.is_regular_array() else ()
        place = (instance.cell.name, trans.disp.x, trans.disp.y, trans.angle, trans.is_mirror(), trans.mag, array)
        name = instance.property(1)
        if name is None or name in repeated:
            unnamed[place] += 1
        elif name in named:
            repeated.add(name)
            unnamed[named.pop(name)] += 1
            unnamed[place] += 1
        else:
            named[name] = place
    return named, unnamed, cells, vias


def describe(place, units):
    master, x, y, angle, mirror, magnification, array = place
    text = f"{master} at ({x * units:.3f}, {y * units:.3f}) r{angle:g}{' mirrored' if mirror else ''}"
    if magnification != 1:
        text += f" x{magnification:g}"
    if array:
        text += f" array {array[0]} by {array[1]}"
    return text


def compare_instances(base, new, units):
    base_named, base_unnamed, base_cells, base_vias = base
    new_named, new_unnamed, new_cells, new_vias = new
    note(f"cell instances: {base_cells} in the base and {new_cells} in the new layout, "
         f"wiring apart ({base_vias} and {new_vias} via instances)")

    # Pair named instances by name
    changes = []
    for name in sorted(set(base_named) | set(new_named)):
        before, after = base_named.get(name), new_named.get(name)
        if before == after:
            continue
        if before is None:
            change = "added"
        elif after is None:
            change = "removed"
        elif before[0] != after[0]:
            change = "of another master"
        elif before[3:] != after[3:]:
            change = "turned or mirrored"
        else:
            change = "moved"
        changes.append((name, change, before, after))

    # Count the unnamed ones by master and placement
    for place, count in (base_unnamed - new_unnamed).items():
        changes += [("", "removed", place, None)] * count
    for place, count in (new_unnamed - base_unnamed).items():
        changes += [("", "added", None, place)] * count

    counts = collections.Counter(change for _, change, _, _ in changes)
    if not changes:
        note("cell instances that differ: none")
    else:
        note("cell instances that differ: " + ", ".join(f"{count} {change}" for change, count in counts.items()))
        for name, change, before, after in changes[:SHOWN]:
            places = " to ".join(describe(place, units) for place in (before, after) if place)
            print(f"  {change:18} {name or '(unnamed)'} {places}", flush=True)
    return changes, counts


def boxes_of(region, limit):
    boxes = []
    for polygon in region.each():
        if len(boxes) == limit:
            break
        boxes.append(polygon.bbox())
    return boxes


def compare_layer(key, base, new, store):
    """Return the pieces of area that only the new or only the base layout has, as counts, boxes and area."""
    regions, tops = [], []
    for layout, top, used in (base, new):
        index = used.get(key)
        tops.append((top, index))
        regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
    difference = regions[0] ^ regions[1]
    if difference.is_empty():
        return None

    # Split the difference flat, near where it lies
    # Subtracting the two deep layers takes ten times as long as their XOR,
    # so the XOR's pieces are cut against each side's shapes around them.
    difference.flatten()
    pieces = db.Region()
    for polygon in difference.each():
        pieces.insert(polygon)
    sides = []
    for top, index in tops:
        near = db.Region(top.begin_shapes_rec_touching(index, pieces.bbox())) if index is not None else db.Region()
        sides.append(pieces & near)
    removed, added = sides
    return added.count(), removed.count(), boxes_of(added, LISTED), boxes_of(removed, LISTED), pieces.area()


def write_csv(path, head, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(head)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description="List the masks in which a layout differs from its base.")
    parser.add_argument("base", help="GDS of the base layout")
    parser.add_argument("new", help="GDS of the changed layout")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder with KLayout/*.lyp and *.lyt")
    parser.add_argument("--out", required=True, help="folder for masks.csv, shapes.csv and instances.csv")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name in ("masks.csv", "shapes.csv", "instances.csv"):
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))

    try:
        names = layer_map(args.platform)
        base = read(args.base, "base")
        new = read(args.new, "new")
        if base[0].dbu != new[0].dbu:
            raise ReadError(f"database units differ: {base[0].dbu} and {new[0].dbu} um")
        if base[1].name != new[1].name:
            raise ReadError(f"top cells differ: {base[1].name} and {new[1].name}")
        units = base[0].dbu

        # Layers missing from the kit's map
        keys = sorted(set(base[2]) | set(new[2]))
        unknown = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
        if unknown:
            note(f"layers not in the layer map: {' '.join(unknown)}")

        # Cell instances of the top, vias apart
        changes, counts = compare_instances(placed_cells(base[1], wiring_cells(base[0], base[2], names)),
                                            placed_cells(new[1], wiring_cells(new[0], new[2], names)), units)
        write_csv(os.path.join(args.out, "instances.csv"), ["instance", "change", "base", "new"],
                  [(name, change, describe(before, units) if before else "", describe(after, units) if after else "")
                   for name, change, before, after in changes])

        # Geometry of each layer, flattened
        store = db.DeepShapeStore()
        store.threads = args.threads
        note(f"comparing {len(keys)} layers, hierarchically with {args.threads} threads")
        differing, shapes = [], []
        for key in keys:
            if key not in names:
                continue
            name, layer_kind = names[key], kind(names[key])
            label = f"{name} {key[0]}/{key[1]}"
            begin = time.time()
            found = compare_layer(key, base, new, store)
            if found is None:
                print(f"  same     {label:24} {layer_kind:5} {time.time() - begin:5.1f} s", flush=True)
                continue
            added, removed, added_boxes, removed_boxes, area = found
            area_um = area * units * units
            print(f"  DIFFERS  {label:24} {layer_kind:5} {time.time() - begin:5.1f} s: shapes added {added}, "
                  f"removed {removed}, XOR {area_um:.4f} um^2", flush=True)
            differing.append((name, key[0], key[1], layer_kind, added, removed, f"{area_um:.6f}"))
            for change, boxes in (("added", added_boxes), ("removed", removed_boxes)):
                for box in boxes[:SHOWN]:
                    print(f"      {change:7} ({box.left * units:.3f}, {box.bottom * units:.3f}) "
                          f"({box.right * units:.3f}, {box.top * units:.3f})", flush=True)
                shapes += [(name, key[0], key[1], change, f"{box.left * units:.4f}", f"{box.bottom * units:.4f}",
                            f"{box.right * units:.4f}", f"{box.top * units:.4f}") for box in boxes]
            if max(added, removed) > LISTED:
                note(f"{label}: only the first {LISTED} shapes of each change go into shapes.csv")
        write_csv(os.path.join(args.out, "masks.csv"),
                  ["layer", "number", "datatype", "kind", "shapes_added", "shapes_removed", "xor_area_um2"], differing)
        write_csv(os.path.join(args.out, "shapes.csv"),
                  ["layer", "number", "datatype", "change", "x0_um", "y0_um", "x1_um", "y1_um"], shapes)
    except (ReadError, RuntimeError, OSError) as error:
        print(f"FAIL check_masks: {error}", flush=True)
        return 1

    # Verdict
    base_layers = [f"{name} {layer}/{datatype}" for name, layer, datatype, layer_kind, *_ in differing
                   if layer_kind == "base"]
    layers = [f"{name} {layer}/{datatype}" for name, layer, datatype, layer_kind, *_ in differing
              if layer_kind != "base"]
    masks = sorted({(layer, name.split()[0]) for name, layer, datatype, layer_kind, *_ in differing
                    if layer_kind != "base"})
    problems = []
    if changes:
        problems.append("cell instances differ: " + ", ".join(f"{count} {change}" for change, count in counts.items()))
    if base_layers:
        problems.append("base layers differ: " + ", ".join(base_layers))
    if unknown:
        problems.append("layers not in the layer map: " + " ".join(unknown))
    elapsed = time.time() - started
    note(f"list in {os.path.join(args.out, 'masks.csv')}")
    if problems:
        print(f"FAIL check_masks: {'; '.join(problems)}, in {elapsed:.0f} s", flush=True)
        return 1
    if masks:
        print(f"PASS check_masks: no base layer or cell instance differs, {len(masks)} "
              f"mask{'s' if len(masks) > 1 else ''} to remake ({' '.join(mask for _, mask in masks)}) "
              f"from the layers {', '.join(layers)}, in {elapsed:.0f} s", flush=True)
    else:
        print(f"PASS check_masks: no layer differs, in {elapsed:.0f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
