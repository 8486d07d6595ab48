#!/usr/bin/env python3
# Power of a sign-off power run, grouped by cause
#
# Reads the folder of a sign-off run that holds its power check (report.json,
# power/instances.tsv, power/clocks.log and activity/activity.tcl), the final
# netlist that the run timed, the LEF files for pin directions, the TT
# Liberty files for cell leakage and the register-file clock energy, the
# locked limits for the per-macro allowance, and the register-file port duty
# of the workload (make port-duty). It writes the tables of the power record
# as CSV files and one text summary. Every figure comes from these inputs;
# a missing file, an unread line or a group that does not add up to the
# run's own figure stops it with FAIL.

import argparse
import collections
import csv
import gzip
import hashlib
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files

# Register files and units by their names below the core prefix, which
# name_patterns puts in front; the spare cells stand at the top
MACRO_KIND_NAMES = (
    ("accumulator banks", r"gen_lane\[\d+\]\.u_lane\.u_bank\.u_macro$"),
    ("cell buffers", r"gen_cell_buffer\[\d+\]\.u_cell_buffer\.u_sram\.u_macro$"),
    ("result table", r"u_fit\.u_result_table\.u_macro$"),
)
UNIT_NAMES = (
    ("lanes", r"gen_lane\[\d+\]\."),
    ("cell buffers", r"gen_cell_buffer\[\d+\]\."),
    ("reduce", r"u_reduce\."),
    ("sequencer", r"u_sequencer\."),
    ("fit", r"u_fit\."),
    ("output", r"u_output\."),
    ("ring", r"u_ring\."),
    ("reset synchronizers", r"u_(core|ring)_reset_sync\."),
)
MACRO_KINDS = ()
UNITS = ()
FLOW_BUFFERS = (("hold buffers", "hold"), ("repair buffers", "rebuffer"), ("input buffers", "input"),
                ("output buffers", "output"), ("resizer copies", "remap"))
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
MW = 1e3


class Fail(Exception):
    pass


def name_patterns(prefix):
    global MACRO_KINDS, UNITS
    core = "^" + re.escape(prefix)
    MACRO_KINDS = tuple((kind, re.compile(core + pattern)) for kind, pattern in MACRO_KIND_NAMES)
    UNITS = tuple((unit, re.compile(core + pattern)) for unit, pattern in UNIT_NAMES) + (
        ("spare cells", re.compile(r"^spare_")),)


def unit_of(name):
    for unit, pattern in UNITS:
        if pattern.search(name):
            return unit
    return None


def read_instances(path):
    rows = {}
    with open(path) as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise Fail(f"{path} line {number}: {len(row)} fields")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                raise Fail(f"{path} line {number}: unread figure")
            rows[row[0]] = (row[1], *values)
    if not rows:
        raise Fail(f"{path}: no instance")
    return rows


def read_groups(path):
    groups = collections.defaultdict(set)
    clocks = {}
    finished = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if line.startswith("GROUP ") and len(words) == 3:
                groups[words[1]].add(words[2])
            elif line.startswith("CLOCK ") and len(words) == 4:
                clocks[words[1]] = (float(words[2]), int(words[3]))
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
    if not finished or not groups:
        raise Fail(f"{path}: the group listing did not finish")
    return groups, clocks


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Toggles per second and duty of each port and pin (instance.pin); the
    table ends where the script that applies it begins."""
    activity = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line)
            if not match:
                raise Fail(f"{path} line {number}: unread: {line[:80]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_liberty(paths):
    """Cell leakage of each cell, and each pin's rise and fall energy of a
    cell with one power table per pin (the register file)."""
    leakage = {}
    energy = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            start = match.end()
            following = re.search(r"\bcell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            found = re.search(r"\bcell_leakage_power\s*:\s*([-\d.eE+]+)", body)
            if found:
                leakage[cell] = float(found.group(1))
            else:
                # state-dependent leakage: the mean over the cell's entries
                head = body[:re.search(r"\bpin\s*\(", body).start()] if re.search(r"\bpin\s*\(", body) else body
                values = [float(v) for v in re.findall(r"leakage_power\s*\(\s*\)\s*\{[^}]*?value\s*:\s*([-\d.eE+]+)", head)]
                if values:
                    leakage[cell] = sum(values) / len(values)
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():]
                nxt = re.search(r"\bpin\s*\(", rest)
                pin_body = rest[:nxt.start()] if nxt else rest
                powers = re.findall(r"(rise|fall)_power\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]*)\"", pin_body)
                if powers:
                    energy[(cell, pin.group(1))] = {kind: [float(value) for value in values.split(",")]
                                                    for kind, values in powers}
    return leakage, energy


def read_duty(path, expected):
    duty = {}
    pattern = re.compile(r"^PORT_DUTY tpf_tb\.dut\.(\S+)\.u_tb_port_duty edges (\d+) read (\d+) write (\d+) "
                         r"both (\d+) unknown (\d+)$")
    passed = False
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("PORT_DUTY"):
                match = pattern.match(line)
                if not match:
                    raise Fail(f"{path}: unread: {line}")
                duty[match.group(1) + ".u_macro"] = tuple(int(value) for value in match.groups()[1:])
            elif line == "BENCH PASS":
                passed = True
    if not passed:
        raise Fail(f"{path}: the workload run did not pass")
    if len(duty) != expected:
        raise Fail(f"{path}: port counts of {len(duty)} register files, expected {expected}")
    return duty


def read_causes(path):
    """Power by cause from an earlier summary of this script: its cause
    lines, or for a summary written before they were, its own tables."""
    causes = {}
    figures = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    for line in lines:
        words = line.split()
        if line.startswith("cause ") and len(words) == 3:
            causes[words[1]] = float(words[2])
        elif line.startswith("figure ") and len(words) == 3:
            figures[words[1]] = float(words[2])
    if causes:
        return causes
    try:
        macro_all = next(line.split() for line in lines if re.match(r"^  all\s+\d+\s", line))
        idle = next(line for line in lines if line.startswith("  clock-pin power in idle cycles:"))
        held = next(line for line in lines if line.startswith("  on clk, ungated, holds by a mux:"))
        loaded = next(line for line in lines if line.startswith("  on clk, ungated, loads each edge:"))
        gated = next(line for line in lines if line.startswith("  behind clock gates:"))
    except StopIteration:
        raise Fail(f"{path}: neither cause lines nor the tables that give them")
    last_mw = lambda line: float(re.findall(r"([\d.]+) mW", line)[-1 if "idle" not in line else 0])
    values = [float(word) for word in macro_all[2:]]
    for name in ("power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw"):
        if name not in figures:
            raise Fail(f"{path}: no figure {name}")
    causes.update({
        "register-file_clock_pins": values[0],
        "of_which_in_cycles_without_an_access": float(re.search(r"all ([\d.]+) mW", idle).group(1)),
        "register-file_allowance": values[4],
        "register-file_leakage_other_pins_output_switching": values[1] + values[2] + values[3],
        "registers": figures["sequential_power_mw"],
        "behind_clock_gates": last_mw(gated),
        "ungated_holding_by_a_mux": last_mw(held),
        "ungated_loading_each_edge": last_mw(loaded),
        "clock_tree_and_clock_gates": figures["clock_power_mw"],
        "combinational_cells": figures["combinational_power_mw"],
        "all": figures["power_mw"],
    })
    return causes


def clock_source(netlist, directions, instance, pin):
    """Follow a register's clock pin back, through buffers and inverters, to
    a clock gate or a port."""
    net = netlist.pin_net.get((instance, pin))
    for _ in range(64):
        if net is None:
            return ("undriven", instance)
        driver = None
        for other, other_pin in netlist.net_pins.get(net, []):
            if other == "PIN":
                return ("port", other_pin)
            if other == "ASSIGN":
                continue
            if directions.get((netlist.cells.get(other), other_pin)) == "OUTPUT":
                driver = other
        if driver is None:
            return ("undriven", net)
        cell = netlist.cells[driver]
        if cell.startswith("ICG"):
            return ("gate", driver)
        if cell.startswith("TIE"):
            return ("tie", driver)
        inputs = [p for p in ("A",) if (driver, p) in netlist.pin_net
                  and directions.get((cell, p)) == "INPUT"]
        if not cell.startswith(("BUF", "INV", "CKINV", "HB")) or not inputs:
            return ("other", driver)
        net = netlist.pin_net[(driver, inputs[0])]
    return ("unresolved", instance)


def split_buses(netlist):
    """Connect each bit of a bus pin that the netlist gives as a
    concatenation, most significant first, as PIN[BIT]."""
    for (instance, pin), net in list(netlist.pin_net.items()):
        if not net.startswith("{"):
            continue
        if not net.endswith("}"):
            raise Fail(f"{instance}/{pin}: unread connection {net[:60]}")
        bits = [bit.strip().lstrip("\\").strip() for bit in net[1:-1].split(",")]
        del netlist.pin_net[(instance, pin)]
        netlist.net_pins[net] = [entry for entry in netlist.net_pins.get(net, []) if entry != (instance, pin)]
        if not netlist.net_pins[net]:
            del netlist.net_pins[net]
        for place, bit in enumerate(bits):
            if not bit or bit.startswith("{"):
                raise Fail(f"{instance}/{pin}: unread connection {net[:60]}")
            netlist.connect(instance, f"{pin}[{len(bits) - 1 - place}]", bit)


def main():
    parser = argparse.ArgumentParser(description="Group a sign-off power run by cause.")
    parser.add_argument("--run", required=True, help="folder of the sign-off run (its --out)")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout that the run judged")
    parser.add_argument("--top", required=True, help="top module of the netlist")
    parser.add_argument("--prefix", required=True, help="core prefix of the level, empty for tpf")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--liberty", action="append", default=[], help="TT Liberty files")
    parser.add_argument("--limits", required=True, help="locked limits, for the per-macro allowance")
    parser.add_argument("--duty", required=True, help="log of make port-duty")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--before", help="summary of an earlier run, for the table by cause beside it")
    args = parser.parse_args()
    try:
        return run(args)
    except (Fail, files.ReadError, OSError) as error:
        print(f"FAIL power_by_cause: {error}")
        return 1


def run(args):
    name_patterns(args.prefix)
    report_path = os.path.join(args.run, "report.json")
    with open(report_path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        raise Fail(f"{report_path}: no passing power check")
    figures = {name: value["value"] for name, value in check["figures"].items()}
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw",
                 "workload_ns", "workload_energy_nj"):
        if name not in figures:
            raise Fail(f"{report_path}: no figure {name}")
    items = {item["name"]: item.get("text", "") for item in check.get("items", [])}

    rows = read_instances(os.path.join(args.run, "power", "instances.tsv"))
    groups, clocks = read_groups(os.path.join(args.run, "power", "clocks.log"))
    activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    with open(args.limits, "rb") as stream:
        limits = tomllib.load(stream)
    allowance = limits.get("power", {}).get("macro_mw", {})
    library = files.read_lef(args.lef)
    directions = {(cell, pin): data["direction"] for cell, macro in library.macros.items()
                  for pin, data in macro["pins"].items()}
    netlist = files.read_verilog(args.netlist, args.top)
    split_buses(netlist)
    leakage, energy = read_liberty(args.liberty)

    missing = sorted(set(rows) - set(netlist.cells))
    if missing:
        raise Fail(f"{len(missing)} instances of the power table are not in the netlist, first {missing[0]}")

    out = []

    def say(line=""):
        out.append(line)
        print(line)

    def mw(value):
        return value * MW

    # 1. the run's own figures, and the table against them
    table = [sum(row[k] for row in rows.values()) for k in (1, 2, 3, 4)]
    macros = {name: row for name, row in rows.items() if row[0] in allowance}
    added = sum(allowance[row[0]] for row in macros.values())
    inputs = report.get("inputs", {})
    # the run's input that is the final DEF beside the netlist, found by its
    # digest, and not the base release's that a frozen check also reads
    own_def = os.path.join(os.path.dirname(args.netlist), "6_final.def")
    with open(own_def, "rb") as stream:
        own_digest = hashlib.sha256(stream.read()).hexdigest()
    layout = next((f"{name} sha256 {digest[:16]}" for name, digest in sorted(inputs.items())
                   if digest == own_digest), None)
    if layout is None:
        raise Fail(f"the run did not read {own_def} (sha256 {own_digest[:16]}), the layout of the netlist")
    say(f"run {args.run}: {items.get('total', '')}; {layout}")
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"):
        say(f"figure {name} {figures[name]:.3f}")
    say(f"figure workload_ns {figures['workload_ns']:.3f}")
    say(f"figure workload_energy_nj {figures['workload_energy_nj']:.1f}")
    say(f"table: {len(rows)} instances, internal {mw(table[0]):.3f}, switching {mw(table[1]):.3f}, "
        f"leakage {mw(table[2]):.3f}, total {mw(table[3]):.3f} mW")
    for label, got, want in (("internal", table[0], figures["internal_power_mw"]),
                             ("switching", table[1], figures["switching_power_mw"]),
                             ("leakage", table[2], figures["leakage_power_mw"])):
        if abs(mw(got) - want) > 0.01:
            raise Fail(f"the table's {label} power {mw(got):.3f} mW is not the run's {want:.3f} mW")
    residual = figures["power_mw"] - mw(table[3]) - added
    say(f"allowance: {len(macros)} register files x {', '.join(f'{v} mW ({k})' for k, v in allowance.items())} "
        f"= {added:.3f} mW, in no instance row; run total less table less allowance {residual:+.4f} mW")
    if abs(residual) > 0.01:
        raise Fail(f"the run's total is {residual:+.3f} mW off the table and the allowance")

    # 2. groups: the run's own listing of clock and sequential instances
    clock_cells = groups.get("clock", set())
    sequential = groups.get("sequential", set()) - set(macros)
    combinational = set(rows) - clock_cells - sequential - set(macros)
    group_sum = {
        "clock": sum(rows[n][4] for n in clock_cells if n in rows),
        "sequential": sum(rows[n][4] for n in sequential if n in rows),
        "combinational": sum(rows[n][4] for n in combinational),
        "macro": sum(rows[n][4] for n in macros),
    }
    for group, figure in (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                          ("combinational", "combinational_power_mw")):
        if abs(mw(group_sum[group]) - figures[figure]) > 0.01:
            raise Fail(f"the {group} instances sum to {mw(group_sum[group]):.3f} mW, the run says "
                       f"{figures[figure]:.3f}")
    if abs(mw(group_sum["macro"]) + added - figures["macro_power_mw"]) > 0.01:
        raise Fail(f"the macros sum to {mw(group_sum['macro']):.3f} mW and {added:.3f} mW allowance, the run "
                   f"says {figures['macro_power_mw']:.3f}")
    say("groups: clock, sequential and combinational instances, as the run lists them, and the macros plus "
        "their allowance each equal the run's figure within 0.01 mW")

    # 3. the register files by kind and by pin class
    period = clocks.get("clk", (None,))[0]
    clock_rate = activity.get("clk", (None,))[0]
    if period is None or clock_rate is None:
        raise Fail("no clk period or clk activity in the run")
    macro_rows = []
    kind_sum = collections.OrderedDict((kind, [0, 0.0, 0.0, 0.0, 0.0, 0.0]) for kind, _ in MACRO_KINDS)
    per_macro_clock = {}
    row_cell = {}
    for name, row in sorted(macros.items()):
        cell = row[0]
        row_cell[name] = cell
        kind = next((k for k, pattern in MACRO_KINDS if pattern.search(name)), None)
        if kind is None:
            raise Fail(f"register file {name} is of no known kind")
        clock_w = 0.0
        for pin in ("rclk", "wclk"):
            key = f"{name}.{pin}"
            if key not in activity:
                raise Fail(f"{name}/{pin}: no activity in the run")
            table_energy = energy.get((cell, pin))
            if not table_energy or set(table_energy) != {"rise", "fall"}:
                raise Fail(f"{cell}/{pin}: no rise and fall energy in Liberty")
            if len(set(table_energy["rise"] + table_energy["fall"])) != 1:
                raise Fail(f"{cell}/{pin}: energy depends on slew, not summed here")
            # toggles per second, half rising and half falling, pJ each
            clock_w += activity[key][0] * table_energy["rise"][0] * 1e-12
        per_macro_clock[name] = clock_w
        other_w = row[1] - clock_w
        macro_rows.append((kind, name, mw(clock_w), mw(other_w), mw(row[2]), mw(row[3]), allowance[cell],
                           mw(row[4]) + allowance[cell]))
        total = kind_sum[kind]
        total[0] += 1
        total[1] += mw(clock_w)
        total[2] += mw(other_w)
        total[3] += mw(row[2])
        total[4] += mw(row[3])
        total[5] += allowance[cell]
    say()
    say("register files: kind, count, clock pins, other pins (internal), output switching, leakage, "
        "allowance, total mW")
    for kind, (count, clock_mw, other_mw, switching_mw, leakage_mw, allowance_mw) in kind_sum.items():
        say(f"  {kind:18s} {count:3d} {clock_mw:8.3f} {other_mw:7.3f} {switching_mw:7.3f} {leakage_mw:7.3f} "
            f"{allowance_mw:7.3f} {clock_mw + other_mw + switching_mw + leakage_mw + allowance_mw:8.3f}")
    sums = [sum(v[i] for v in kind_sum.values()) for i in range(6)]
    say(f"  {'all':18s} {sums[0]:3d} {sums[1]:8.3f} {sums[2]:7.3f} {sums[3]:7.3f} {sums[4]:7.3f} "
        f"{sums[5]:7.3f} {sum(sums[1:]):8.3f}")

    # 4. port duty of the workload, and the clock-pin power of idle cycles
    duty = read_duty(args.duty, len(macros))
    say()
    say("port duty of the workload: kind, register file, edges, read, write, read %, write %, "
        "clock-pin power in cycles without a read or a write mW")
    duty_rows = []
    idle_by_kind = collections.OrderedDict((kind, 0.0) for kind, _ in MACRO_KINDS)
    for kind, name, *_ in macro_rows:
        if name not in duty:
            raise Fail(f"no port duty for {name}")
        edges, reads, writes, both, unknown = duty[name]
        # edges at a clock pin beyond those of the port's accesses: every
        # edge where the pin's clock is not gated, none where it is
        idle_w = 0.0
        for pin, accesses in (("rclk", reads), ("wclk", writes)):
            pin_energy = energy[(row_cell[name], pin)]["rise"][0] * 1e-12
            idle_w += max(0.0, activity[f"{name}.{pin}"][0] - clock_rate * accesses / edges) * pin_energy
        idle_mw = mw(idle_w)
        idle_by_kind[kind] += idle_mw
        # the run's own duty of the enable nets, for comparison
        enable = {}
        for pin in ("ren_in", "wen_in"):
            enable[pin] = activity.get(f"{name}.{pin}", (None, None))[1]
        duty_rows.append((kind, name, edges, reads, writes, both, unknown, 100.0 * reads / edges,
                          100.0 * writes / edges, enable["ren_in"], enable["wen_in"], idle_mw))
        say(f"  {kind:18s} {name:48s} {edges:6d} {reads:6d} {writes:6d} {100.0 * reads / edges:5.1f} "
            f"{100.0 * writes / edges:5.1f} {idle_mw:6.3f}")
    say(f"  clock-pin power in idle cycles: " +
        ", ".join(f"{kind} {value:.2f}" for kind, value in idle_by_kind.items()) +
        f", all {sum(idle_by_kind.values()):.2f} mW of {sums[1]:.2f} mW clock-pin power")

    # 5. the clock tree
    tree = collections.OrderedDict()
    for name in sorted(clock_cells):
        if name not in rows:
            continue
        cell = rows[name][0]
        role = "clock gates" if cell.startswith("ICG") else "tree buffers" if name.startswith("clkbuf") \
            else "other cells on clock nets"
        nets = [netlist.pin_net.get((name, pin)) for pin in ("Y", "GCLK") if (name, pin) in netlist.pin_net]
        domain = "ring_clk" if any(net and "ring_clk" in net for net in nets) else "clk"
        entry = tree.setdefault((domain, role), [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for i in range(4):
            entry[i + 1] += mw(rows[name][i + 1])
    say()
    say("clock tree: domain, role, cells, internal, switching, leakage, total mW")
    for (domain, role), (count, internal, switching, leak, total) in tree.items():
        say(f"  {domain:8s} {role:26s} {count:4d} {internal:7.3f} {switching:7.3f} {leak:7.3f} {total:7.3f}")
    leaf_macro_loads = 2 * len(macros)
    tree_total = sum(entry[4] for entry in tree.values())
    clocked = sum(1 for name in sequential if not unit_of(name) == "spare cells")
    gated_pins = sum(1 for name in macros for pin in ("rclk", "wclk")
                     if clock_source(netlist, directions, name, pin)[0] == "gate")
    say(f"  all {tree_total:.3f} mW; the tree drives {leaf_macro_loads} register-file clock pins, "
        f"{gated_pins} of them through a clock gate, and {clocked} registers (spare flops apart)")

    # index pins by instance once
    pins_of = collections.defaultdict(list)
    for (instance, pin), net in netlist.pin_net.items():
        pins_of[instance].append((pin, net))
    clock_nets = set()
    for name in clock_cells:
        for pin, net in pins_of.get(name, []):
            if directions.get((netlist.cells[name], pin)) == "OUTPUT":
                clock_nets.add(net)
    for port in ("clk", "ring_clk"):
        clock_nets.add(port)

    def drivers(net):
        for instance, pin in netlist.net_pins.get(net, []):
            if instance in ("PIN", "ASSIGN"):
                continue
            if directions.get((netlist.cells.get(instance), pin)) == "OUTPUT":
                yield instance

    def loads(net):
        for instance, pin in netlist.net_pins.get(net, []):
            if instance in ("PIN", "ASSIGN"):
                continue
            if directions.get((netlist.cells.get(instance), pin)) == "INPUT":
                yield instance

    gates = sorted(name for name in clock_cells if netlist.cells.get(name, "").startswith("ICG"))

    def holds_itself(name):
        """True where the register's own output comes back to its D input
        within four cells: a value held by a multiplexer, clocked anyway."""
        own = {net for pin, net in pins_of[name] if directions.get((netlist.cells[name], pin)) == "OUTPUT"}
        nets = {netlist.pin_net.get((name, "D"))}
        for _ in range(4):
            if nets & own:
                return True
            nxt = set()
            for net in nets:
                for instance in drivers(net):
                    if instance in combinational:
                        for pin, other in pins_of[instance]:
                            if directions.get((netlist.cells[instance], pin)) == "INPUT":
                                nxt.add(other)
            nets = nxt
        return bool(nets & own)

    # 6. registers by unit, gated or not
    registers = collections.OrderedDict()
    for name in sorted(sequential):
        cell = rows[name][0]
        unit = unit_of(name) or "top"
        clock_pin = "CLK"
        if (name, clock_pin) not in netlist.pin_net:
            raise Fail(f"register {name} ({cell}) has no CLK pin in the netlist")
        source = clock_source(netlist, directions, name, clock_pin)
        if source[0] == "gate":
            how = "behind a clock gate"
        elif source[0] == "port":
            how = f"on {source[1]}, " + ("holds by a mux" if holds_itself(name) else "loads each edge")
        elif source[0] == "tie" and unit == "spare cells":
            how = "spare, clock tied off"
        else:
            raise Fail(f"register {name}: clock source {source[0]} {source[1]}")
        entry = registers.setdefault((unit, how), [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for i in range(4):
            entry[i + 1] += mw(rows[name][i + 1])
    say()
    say("registers: unit, clock (an ungated register holds by a multiplexer or loads at each edge), count, "
        "internal, switching, leakage, total mW")
    order = [unit for unit, _ in UNITS] + ["top"]
    for (unit, how), (count, internal, switching, leak, total) in sorted(
            registers.items(), key=lambda kv: (order.index(kv[0][0]), kv[0][1])):
        say(f"  {unit:20s} {how:30s} {count:5d} {internal:7.3f} {switching:7.3f} {leak:7.3f} {total:7.3f}")
    for kind in ("holds by a mux", "loads each edge"):
        ungated = [v for (u, how), v in registers.items() if how == f"on clk, {kind}"]
        say(f"  on clk, ungated, {kind}: {sum(v[0] for v in ungated)} registers, "
            f"{sum(v[4] for v in ungated):.3f} mW")
    say(f"  behind clock gates: {sum(v[0] for (u, h), v in registers.items() if h.startswith('behind'))} "
        f"registers, {sum(v[4] for (u, h), v in registers.items() if h.startswith('behind')):.3f} mW")

    # 7. combinational cells by unit: each takes the unit of the nearest
    # register or register file that it feeds, found backward from their
    # inputs; cells that feed none take the nearest that feeds them
    owner = {}
    frontier = collections.deque()
    endpoints = sorted(sequential | set(macros))
    for name in endpoints + gates:
        unit = unit_of(name) or "top"
        for pin, net in pins_of.get(name, []):
            if directions.get((netlist.cells[name], pin)) == "INPUT" and net not in clock_nets:
                frontier.append((net, unit))
    for port, (direction, net) in sorted(netlist.ports.items()):
        if direction == "OUTPUT":
            frontier.append((net, "output ports"))
    while frontier:
        net, unit = frontier.popleft()
        for instance in drivers(net):
            if instance in combinational and instance not in owner:
                owner[instance] = unit
                for pin, other in pins_of[instance]:
                    if directions.get((netlist.cells[instance], pin)) == "INPUT" and other not in clock_nets:
                        frontier.append((other, unit))
    for name in endpoints:
        unit = unit_of(name) or "top"
        for pin, net in pins_of.get(name, []):
            if directions.get((netlist.cells[name], pin)) == "OUTPUT":
                frontier.append((net, unit))
    for port, (direction, net) in sorted(netlist.ports.items()):
        if direction == "INPUT" and net not in clock_nets:
            frontier.append((net, "input ports"))
    while frontier:
        net, unit = frontier.popleft()
        for instance in loads(net):
            if instance in combinational and instance not in owner:
                owner[instance] = unit
                for pin, other in pins_of[instance]:
                    if directions.get((netlist.cells[instance], pin)) == "OUTPUT":
                        frontier.append((other, unit))
    unowned = sorted((name for name in combinational if name not in owner and not unit_of(name)
                      and rows[name][4] > 0), key=lambda n: -rows[n][4])
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "unreached.txt"), "w") as stream:
        for name in unowned:
            stream.write(f"{name} {rows[name][0]} {mw(rows[name][4]):.5f}\n")
    logic = collections.OrderedDict()
    flow = collections.OrderedDict((label, [0, 0.0]) for label, _ in FLOW_BUFFERS)
    for name in sorted(combinational):
        row = rows[name]
        if row[4] == 0.0 and row[0].startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        unit = owner.get(name) or unit_of(name) or "no register reached"
        entry = logic.setdefault(unit, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for i in range(4):
            entry[i + 1] += mw(row[i + 1])
        for label, prefix in FLOW_BUFFERS:
            if re.fullmatch(prefix + r"\d+", name):
                flow[label][0] += 1
                flow[label][1] += mw(row[4])
    say()
    say("combinational cells: unit (of the nearest register fed), count, internal, switching, leakage, "
        "total mW")
    for unit, (count, internal, switching, leak, total) in sorted(logic.items(), key=lambda kv: -kv[1][4]):
        say(f"  {unit:20s} {count:6d} {internal:7.3f} {switching:7.3f} {leak:7.3f} {total:7.3f}")
    say("  of which flow-inserted buffers: " +
        ", ".join(f"{label} {count} cells {total:.3f} mW" for label, (count, total) in flow.items()))

    # 8. leakage by threshold flavour, and SLVT's share against LVT
    flavour_sum = collections.OrderedDict()
    slvt_extra = 0.0
    unmatched = 0
    for name, row in rows.items():
        match = re.search(r"_ASAP7_75t_(\w+)$", row[0])
        if not match or row[0].startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        flavour = FLAVOURS.get(match.group(1), match.group(1))
        entry = flavour_sum.setdefault(flavour, [0, 0.0])
        entry[0] += 1
        entry[1] += mw(row[3])
        if flavour == "SLVT":
            lvt = row[0][:match.start(1)] + "L"
            if row[0] in leakage and lvt in leakage and leakage[row[0]] > 0:
                slvt_extra += mw(row[3]) * (1 - leakage[lvt] / leakage[row[0]])
            else:
                unmatched += 1
    say()
    say("standard-cell leakage by flavour: " +
        ", ".join(f"{flavour} {count} cells {leak:.4f} mW" for flavour, (count, leak) in flavour_sum.items()))
    say(f"  SLVT cells over the same cells in LVT (Liberty cell leakage at TT): {slvt_extra:.4f} mW"
        + (f"; {unmatched} SLVT cells without an LVT twin left out" if unmatched else ""))

    # 9. power by cause, beside an earlier run's where one is given
    ungated = {kind: sum(v[4] for (u, how), v in registers.items() if how == f"on clk, {kind}")
               for kind in ("holds by a mux", "loads each edge")}
    causes = collections.OrderedDict((
        ("register-file clock pins", sums[1]),
        ("  of which in cycles without an access", sum(idle_by_kind.values())),
        ("register-file allowance", sums[5]),
        ("register-file leakage, other pins, output switching", sums[2] + sums[3] + sums[4]),
        ("registers", figures["sequential_power_mw"]),
        ("  behind clock gates", sum(v[4] for (u, h), v in registers.items() if h.startswith("behind"))),
        ("  ungated, holding by a mux", ungated["holds by a mux"]),
        ("  ungated, loading each edge", ungated["loads each edge"]),
        ("clock tree and clock gates", figures["clock_power_mw"]),
        ("combinational cells", figures["combinational_power_mw"]),
        ("all", figures["power_mw"]),
    ))
    say()
    for name, value in causes.items():
        say(f"cause {name.strip().replace(' ', '_').replace(',', '')} {value:.3f}")
    if args.before:
        before = read_causes(args.before)
        missing = [name for name in causes if name.strip().replace(" ", "_").replace(",", "") not in before]
        if missing:
            raise Fail(f"{args.before}: no figure for {missing[0].strip()}")
        say()
        say(f"by cause against {args.before}: cause, before, now, change mW")
        for name, value in causes.items():
            old = before[name.strip().replace(" ", "_").replace(",", "")]
            say(f"  {name:52s} {old:8.3f} {value:8.3f} {value - old:+8.3f}")

    # tables
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "macros.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["kind", "instance", "clock_pins_mw", "other_pins_mw", "switching_mw", "leakage_mw",
                         "allowance_mw", "total_mw"])
        for row in macro_rows:
            writer.writerow([row[0], row[1]] + [f"{v:.4f}" for v in row[2:]])
    with open(os.path.join(args.out, "port_duty.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["kind", "instance", "edges", "read_edges", "write_edges", "both_edges",
                         "unknown_edges", "read_pct", "write_pct", "run_ren_duty", "run_wen_duty",
                         "idle_clock_pin_mw"])
        for row in duty_rows:
            writer.writerow(list(row[:7]) + [f"{row[7]:.2f}", f"{row[8]:.2f}",
                                             "" if row[9] is None else f"{row[9]:.4f}",
                                             "" if row[10] is None else f"{row[10]:.4f}", f"{row[11]:.4f}"])
    with open(os.path.join(args.out, "summary.txt"), "w") as stream:
        stream.write("# generated by scripts/power_by_cause.py (make power-report)\n")
        stream.write("\n".join(out) + "\n")
    say()
    say(f"PASS power_by_cause: {len(rows)} instances grouped, tables in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
