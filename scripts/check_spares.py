#!/usr/bin/env python3
# Spare cell check

import argparse
import collections
import fnmatch
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files

SUPPLY_USES = ("POWER", "GROUND")
SHOWN = 3
started = time.time()
failures = []


def note(text):
    print(f"check_spares: {text}", flush=True)


def result(ok, text):
    print(("  ok    " if ok else "  MISS  ") + text, flush=True)
    if not ok:
        failures.append(text)


def listed(names):
    return f", first {' '.join(names[:SHOWN])}" if names else ""


def signal_pins(library, master, direction):
    pins = library.macros[master]["pins"]
    return [pin for pin, data in pins.items() if data["direction"] == direction and data["use"] not in SUPPLY_USES]


def loads(netlist, library, net, source):
    """Pins on a net other than its driver, ports included."""
    found = []
    for instance, pin in netlist.net_pins.get(net, []):
        if (instance, pin) == source or instance == "ASSIGN":
            continue
        if instance != "PIN" and instance not in netlist.cells:
            raise files.ReadError(f"net {net} names {instance}, which is no cell of the design")
        if instance == "PIN" or files.pin_direction(library, netlist.cells[instance], pin) != "OUTPUT":
            found.append((instance, pin))
    return found


def centre(layout, library, name):
    box = files.component_box(layout, library, name)
    if box is None:
        raise files.ReadError(f"{name} is not placed")
    return (box[0] + box[2]) / 2 / layout.units, (box[1] + box[3]) / 2 / layout.units


def parse_plan(words):
    if len(words) % 2 or not words or not all(count.isdigit() for count in words[1::2]):
        raise files.ReadError(f"the spare plan is not pairs of a cell and a count: {' '.join(words[:4])}")
    return {master: int(count) for master, count in zip(words[0::2], words[1::2])}


def check_mix(layout, plan, spares, ties, used):
    mix = collections.Counter(layout.components[name][0] for name in spares)
    taken = collections.Counter(layout.components[name][0] for name in used)
    note(f"{len(spares)} spare cells and {len(ties)} tie cells, {sum(plan.values())} spare cells planned")
    for master, count in plan.items():
        text = f", {taken[master]} more taken by the change" if taken[master] else ""
        result(mix[master] + taken[master] >= count, f"{master}: {mix[master]} of {count} planned{text}")
    others = sorted(f"{name} ({layout.components[name][0]})" for name in spares if layout.components[name][0] not in plan)
    result(not others, f"spares of cells outside the plan: {len(others)}{listed(others)}")


def check_ties(netlist, library, spares, ties, tie_master):
    inputs, off_tie, driving, foreign = 0, [], [], []
    for name in spares:
        master = netlist.cells[name]
        for pin in signal_pins(library, master, "INPUT"):
            inputs += 1
            net = netlist.pin_net.get((name, pin))
            source = files.driver(netlist, library, net) if net else None
            if source is None or source[0] not in ties:
                off_tie.append(f"{name}/{pin}")
        for pin in signal_pins(library, master, "OUTPUT"):
            net = netlist.pin_net.get((name, pin))
            if net and loads(netlist, library, net, (name, pin)):
                driving.append(f"{name}/{pin}")
    for name in ties:
        for pin in signal_pins(library, tie_master, "OUTPUT"):
            net = netlist.pin_net.get((name, pin))
            others = [instance for instance, _ in loads(netlist, library, net, (name, pin)) if instance not in spares] if net else []
            if others:
                foreign.append(f"{name} ({others[0]})")
    result(not off_tie, f"spare inputs off a tie net: {len(off_tie)} of {inputs}{listed(off_tie)}")
    result(not driving, f"spare outputs that drive a load: {len(driving)}{listed(driving)}")
    result(not foreign, f"spare ties that reach other cells: {len(foreign)}{listed(foreign)}")


def farthest_register(points, places, master):
    spots = points.get(master, [])
    if not spots:
        return None, ""
    worst, where = 0.0, ""
    for name, (x, y) in places:
        distance = min(abs(x - sx) + abs(y - sy) for sx, sy in spots)
        if distance > worst:
            worst, where = distance, name
    return worst, where


def check_reach(layout, library, plan, spares, registers, limit, used):
    """Judge the spare lattice as placed, the spares that a change took included, and report
    what the free spares alone still reach."""
    points = collections.defaultdict(list)
    free_points = collections.defaultdict(list)
    for name in spares | used:
        points[layout.components[name][0]].append(centre(layout, library, name))
        if name not in used:
            free_points[layout.components[name][0]].append(centre(layout, library, name))
    places = [(name, centre(layout, library, name)) for name in registers if name not in used]
    note(f"{len(places)} registers of the design, spare reach limit {limit:.1f} um")
    farthest = 0.0
    for master in plan:
        worst, where = farthest_register(points, places, master)
        if worst is None:
            result(False, f"{master}: no spare to reach")
            continue
        farthest = max(farthest, worst)
        result(worst <= limit, f"{master}: farthest register {worst:.1f} um from a spare ({where})")
    if used:
        for master in sorted({layout.components[name][0] for name in used}):
            worst, where = farthest_register(free_points, places, master)
            text = "no free spare left" if worst is None else f"farthest register {worst:.1f} um from a free spare ({where})"
            note(f"{master}: after the change, {text}")
    return farthest


def check_revision(layout, library, netlist, reference, pattern):
    def ties_of(cells):
        return {name: cell for name, cell in cells.items() if cell.startswith("TIE") and fnmatch.fnmatchcase(name, pattern)}

    planned = ties_of(reference.cells)
    found = ties_of(netlist.cells)
    loaded = 0
    changed = []
    for name, cell in sorted(planned.items()):
        pin = signal_pins(library, cell, "OUTPUT")[0]
        before = reference.pin_net.get((name, pin))
        before_loads = loads(reference, library, before, (name, pin)) if before else []
        loaded += bool(before_loads)
        if found.get(name) != cell:
            changed.append(f"{name} ({found.get(name, 'missing')}, was {cell})")
            continue
        after = netlist.pin_net.get((name, pin))
        after_loads = loads(netlist, library, after, (name, pin)) if after else []
        repeaters = [instance for instance, _ in after_loads
                     if instance not in ("PIN",) and files.is_repeater(library, netlist.cells[instance])]
        if len(after_loads) != len(before_loads) or repeaters:
            changed.append(f"{name} ({len(after_loads)} loads{', buffered' if repeaters else ''}, was {len(before_loads)})")
    added = sorted(set(found) - set(planned))
    note(f"{len(found)} revision ties in the layout, {len(planned)} in the synthesized netlist, {loaded} of them with loads")
    result(not changed, f"revision ties lost, changed, split or buffered: {len(changed)}{listed(changed)}")
    result(not added, f"revision ties that the netlist lacks: {len(added)}{listed(added)}")
    return len(found)


def read_patch(path):
    """Spares that a change script takes, by their names in the layout after it."""
    with open(path) as stream:
        text = stream.read()
    lists = {}
    for name in ("eco_used_spares", "eco_renamed_cells"):
        found = re.search(r"^set %s \{\n(.*?)^\}" % name, text, re.M | re.S)
        if found is None:
            raise files.ReadError(f"{path} has no list {name}")
        lists[name] = [re.findall(r"\{([^{}\s]*)\}", line) for line in found.group(1).splitlines() if line.strip()]
    renamed = {row[0]: row[1] for row in lists["eco_renamed_cells"] if len(row) == 2}
    return {renamed.get(row[0], row[0]) for row in lists["eco_used_spares"] if row}


def main():
    parser = argparse.ArgumentParser(description="Hold the spare cells of a layout to their plan, ties and reach.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, for the revision ties")
    parser.add_argument("--top", required=True, help="top module of the synthesized netlist")
    parser.add_argument("--plan", required=True, help="the settings' spare plan: cell and count pairs")
    parser.add_argument("--prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--tie", required=True, help="tie cell of the spares")
    parser.add_argument("--distance", type=float, required=True, help="largest register-to-spare distance in um")
    parser.add_argument("--revision", required=True, help="name pattern of the revision ties")
    parser.add_argument("--patch", help="change script of a metal-only change, whose spares are logic now")
    args = parser.parse_args()

    try:
        plan = parse_plan(args.plan.split())
        library = files.read_lef(args.lef)
        for master in list(plan) + [args.tie]:
            if master not in library.macros:
                raise files.ReadError(f"{master} is in no LEF")
        note(f"reading {args.def_file}")
        layout = files.read_def(args.def_file, library, want_routes=False)
        for section in ("COMPONENTS", "NETS"):
            if section not in layout.sections:
                raise files.ReadError(f"{args.def_file} has no {section} section")
        netlist = files.netlist_from_layout(layout)
        note(f"reading {args.netlist}")
        reference = files.read_verilog(args.netlist, args.top)

        prefix = args.prefix + "_"
        ours = [name for name in layout.components if name.startswith(prefix)]
        ties = {name for name in ours if layout.components[name][0] == args.tie}
        used = read_patch(args.patch) if args.patch else set()
        missing = sorted(name for name in used if name not in layout.components)
        if missing:
            raise files.ReadError(f"the change script takes {missing[0]}, which the layout lacks")
        spares = {name for name in ours if name not in ties and name not in used}
        registers = [name for name, (master, *_) in layout.components.items()
                     if name not in spares and files.is_register(library, master)]
        if args.patch:
            note(f"{len(used)} spares taken by the change script {os.path.basename(args.patch)}, counted "
                 "against the plan and left out of the tie and reach checks")

        print("mix")
        check_mix(layout, plan, spares, ties, used)
        print("ties")
        check_ties(netlist, library, spares, ties, args.tie)
        print("reach")
        farthest = check_reach(layout, library, plan, spares, registers, args.distance, used)
        print("revision ties")
        revision = check_revision(layout, library, netlist, reference, args.revision)
    except (files.ReadError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL check_spares: cannot read the design: {error}")
        return 1

    name = os.path.basename(args.def_file)
    if failures:
        print(f"FAIL check_spares: {len(failures)} misses on {name}, first: {failures[0]}")
        return 1
    print(f"PASS check_spares: {name}, {len(spares)} spares and {len(ties)} ties, every register within "
          f"{farthest:.1f} um of a spare of each kind (limit {args.distance:.1f} um), {revision} revision ties, "
          f"in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
