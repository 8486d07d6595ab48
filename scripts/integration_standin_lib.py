#!/usr/bin/env python3
"""Stand-in block Liberty for integration timing."""

import argparse
import gzip
import re
import sys
from collections import defaultdict


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def find_group(text, pattern, start=0, end=None):
    match = re.compile(pattern).search(text, start, len(text) if end is None else end)
    if not match:
        raise ValueError(f"no group matching {pattern!r}")
    return match.start(), group_end(text, match.start())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kit_lib", help="kit Liberty holding the driver cell (.lib or .lib.gz)")
    parser.add_argument("standin_lef", help="the stand-in's abstract")
    parser.add_argument("output", help="Liberty to write")
    parser.add_argument("--cell", default="BUFx2_ASAP7_75t_L")
    parser.add_argument("--pin", default="Y")
    parser.add_argument("--drive-pin", default="drive")
    args = parser.parse_args()

    # Take the driver's output arc from the kit
    opener = gzip.open if args.kit_lib.endswith(".gz") else open
    with opener(args.kit_lib, "rt") as stream:
        kit = stream.read()
    cell_start, cell_end = find_group(kit, rf"\bcell\s*\(\s*\"?{re.escape(args.cell)}\"?\s*\)")
    pin_start, pin_end = find_group(kit, rf"\bpin\s*\(\s*\"?{re.escape(args.pin)}\"?\s*\)", cell_start, cell_end)
    arc_start, arc_end = find_group(kit, r"\btiming\s*\(\s*\)", pin_start, pin_end)
    arc = kit[arc_start:arc_end]
    arc = re.sub(r"related_pin\s*:\s*\"?\w+\"?\s*;", f'related_pin : "{args.drive_pin}";', arc)
    units = re.findall(r"^\s*(?:time_unit|capacitive_load_unit|pulling_resistance_unit|voltage_unit)\b.*$", kit, re.M)
    used = set(re.findall(r"\b(?:cell|rise|fall)_\w+\s*\(\s*(\w+)\s*\)", arc))
    templates = [kit[m.start():group_end(kit, m.start())]
                 for m in re.finditer(r"\blu_table_template\s*\(\s*(\w+)\s*\)", kit) if m.group(1) in used]
    thresholds = re.findall(r"^\s*(?:input|output|slew)_\w*threshold\w*\s*:.*$|^\s*slew_derate_from_library\s*:.*$",
                            kit, re.M)
    print(f"integration standin lib: {args.cell}/{args.pin} arc of {len(arc)} characters from {args.kit_lib}")

    # Collect the stand-in's signal pins
    with open(args.standin_lef) as stream:
        lef = stream.read()
    buses = defaultdict(list)
    scalars = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", lef, re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1).lower()
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if bit:
            buses[bit.group(1)].append((int(bit.group(2)), direction))
        else:
            scalars[name] = direction
    if not buses and not scalars:
        sys.exit(f"integration standin lib: no signal pins in {args.standin_lef}")

    # Write the library
    lines = ["library (cluster_standin) {", "  delay_model : table_lookup;"]
    lines += ["  " + line.strip() for line in units + thresholds]
    lines += ["  " + template for template in templates]
    for name, bits in sorted(buses.items()):
        indices = sorted(index for index, _ in bits)
        if indices != list(range(len(indices))) or len({d for _, d in bits}) != 1:
            sys.exit(f"integration standin lib: bus {name} is not one contiguous direction from bit 0")
        lines += [f"  type (bus_{name}) {{ base_type : array; data_type : bit; bit_width : {len(indices)};",
                  f"    bit_from : {indices[-1]}; bit_to : 0; downto : true; }}"]
    lines += ["  cell (cluster_standin) {",
              f"    pin ({args.drive_pin}) {{ direction : input; capacitance : 0; }}"]
    outputs = 0
    for name, bits in sorted(buses.items()):
        direction = bits[0][1]
        timing = arc if direction == "output" else ""
        lines.append(f"    bus ({name}) {{ bus_type : bus_{name}; direction : {direction};\n{timing}\n    }}")
        outputs += len(bits) if timing else 0
    for name, direction in sorted(scalars.items()):
        timing = arc if direction == "output" else ""
        lines.append(f"    pin ({name}) {{ direction : {direction};\n{timing}\n    }}")
        outputs += 1 if timing else 0
    lines += ["  }", "}", ""]
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines))
    print(f"integration standin lib: wrote {args.output} with {outputs} driven outputs"
          f" ({len(buses)} buses, {len(scalars)} pins)")


if __name__ == "__main__":
    main()
