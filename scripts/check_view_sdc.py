#!/usr/bin/env python3
# Hand-off constraints check

import argparse
import json
import re
import sys
import tomllib

# Commands that write_sdc puts in the view, and nothing else
KNOWN = {"current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay",
         "set_output_delay", "set_max_delay", "set_false_path", "set_case_analysis", "set_timing_derate",
         "set_load"}
# Words that only a sourced helper or an inner reference can give
FOREIGN = re.compile(r"\bsource\b|/opt/|\bat_mean_arrival\b|\bmean_clock_arrival\b|-reference_pin|\bproc\b")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] (-max|-min) -add_delay "
                   r"(.*)\[get_ports \{([^}]+)\}\]$")

failures = []


def result(ok, text):
    print(("  ok    " if ok else "  MISS  ") + text)
    if not ok:
        failures.append(text)


def fail(text):
    print(f"FAIL view_sdc: {text}")
    sys.exit(1)


def read_ports(netlist):
    """Return the block's port bits by direction, from the netlist's declarations."""
    declaration = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    ports = {"input": [], "output": []}
    with open(netlist) as text:
        for line in text:
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[direction].append(name)
                else:
                    ports[direction] += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            elif re.match(r"^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()", line) and any(ports.values()):
                break
    return ports


def statements(path):
    """Yield each command with its line number, continuation lines joined."""
    pending, first = "", 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if not pending and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if not pending:
                first = number
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            yield first, re.sub(r"\s+", " ", (pending + line).strip())
            pending = ""
    if pending:
        yield first, pending


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--design", required=True)
    options = parser.parse_args()
    print(f"view sdc: reading {options.sdc}")

    with open(options.limits, "rb") as handle:
        limits = tomllib.load(handle)
    with open(options.design) as handle:
        design_clocks = {clock["port"]: clock["period_ns"] for clock in json.load(handle)["clocks"]}
    ports = read_ports(options.netlist)
    if not ports["input"] or not ports["output"]:
        fail(f"no ports declared in {options.netlist}")

    # Parse every command and keep the clocks and port delays
    clocks, delays, foreign, unknown = {}, {}, [], []
    count = 0
    for number, command in statements(options.sdc):
        count += 1
        word = command.split()[0]
        if FOREIGN.search(command):
            foreign.append(f"line {number}: {command[:90]}")
        if word not in KNOWN:
            unknown.append(f"line {number}: {command[:90]}")
            continue
        if word == "create_clock":
            match = re.match(r"^create_clock -name (\w+) -period (\S+) \[get_ports \{(\w+)\}\]$", command)
            if not match:
                unknown.append(f"line {number}: {command[:90]}")
                continue
            clocks[match.group(1)] = float(match.group(2))
        elif word in ("set_input_delay", "set_output_delay"):
            match = DELAY.match(command)
            if not match:
                unknown.append(f"line {number}: {command[:90]}")
                continue
            direction, value, clock, bound, options_text, port = match.groups()
            if not NUMBER.match(value) or options_text.strip():
                if not FOREIGN.search(command):
                    foreign.append(f"line {number}: {port} {bound} delay '{value}' with '{options_text.strip()}'")
                continue
            delays.setdefault((direction, port), {})[bound] = (clock, float(value))
    if count == 0:
        fail(f"{options.sdc} holds no command")
    print(f"view sdc: {count} commands, {len(clocks)} clocks, {len(delays)} ports with delays")
    result(not unknown, f"commands that are not plain constraints: {len(unknown)} {'; '.join(unknown[:2])}")
    result(not foreign, f"commands that need a sourced file or an inner pin: {len(foreign)} {'; '.join(foreign[:2])}")

    # Check the clock periods: the release's own, from the design description,
    # and no longer than the limits' longest period
    for clock in limits["timing"]["clock"]:
        if clock["name"] == "*" or "func" not in clock["modes"]:
            continue
        period = clocks.get(clock["name"])
        design = design_clocks.get(clock["name"])
        if design is None:
            fail(f"clock {clock['name']} of the limits is not in {options.design}")
        result(period is not None and abs(period - 1000 * design) < 0.05 and design <= clock["period_ns"],
               f"clock {clock['name']} period {period} ps, the release's {1000 * design:g} ps, "
               f"limits at most {1000 * clock['period_ns']:g} ps")

    # Check that every budgeted port has a maximum and a minimum delay as a number
    # Within a group the delays must be one number, the budget moved by the
    # mean clock arrival, which the check reports.
    for entry in limits["timing"]["port"]:
        kind = "input" if "input_ns" in entry else "output" if "output_ns" in entry else None
        if kind is None:
            continue
        pattern = re.compile("^" + re.escape(entry["name"]).replace(r"\*", ".*") + "$")
        names = [name for name in ports[kind] if pattern.match(name)]
        low, high = (1000 * value for value in entry[f"{kind}_ns"])
        missing = [name for name in names if set(delays.get((kind, name), {})) != {"-max", "-min"}]
        values = {bound: {delays[(kind, name)][bound] for name in names if (kind, name) in delays
                          and bound in delays[(kind, name)]} for bound in ("-max", "-min")}
        uniform = all(len(found) == 1 for found in values.values())
        shifts = []
        if uniform and names:
            clock, maximum = next(iter(values["-max"]))
            _, minimum = next(iter(values["-min"]))
            sign = 1 if kind == "input" else -1
            shifts = [sign * (maximum - high), sign * (minimum - low)]
        result(names and not missing and uniform,
               f"{entry['name']}: {len(names)} {kind}s, {len(missing)} without both delays, "
               + (f"max {maximum:.1f} and min {minimum:.1f} ps against {clock}, the budget {high:g} ps from a clock "
                  f"arrival of {shifts[0]:.1f} ps (max) and {shifts[1]:.1f} ps (min)" if shifts else
                  f"delays {sorted(values['-max'])[:3]} {sorted(values['-min'])[:3]}"))

    if failures:
        print(f"FAIL view_sdc: {len(failures)} misses in {options.sdc}: {failures[0]}")
        sys.exit(1)
    print(f"PASS view_sdc: {options.sdc} stands alone, every budgeted port delay a number")


if __name__ == "__main__":
    main()
