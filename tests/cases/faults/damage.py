#!/usr/bin/env python3
# Damage a built layout or netlist in place

import argparse
import re
import sys

MACRO = "fakeregfile_64x64"
NET_START = re.compile(r"^    - (\S+) ", re.M)
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def note(text):
    print(f"damage: {text}")


def section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return start, end


def nets(text):
    """Yield each net's name, its start and end in the text, and its statement."""
    start, end = section(text, "NETS")
    heads = list(NET_START.finditer(text, start, end))
    for index, match in enumerate(heads):
        stop = heads[index + 1].start() if index + 1 < len(heads) else end
        yield match.group(1), match.start(), stop, text[match.start():stop]


def pins_of(statement):
    """Return the net's connections, which may run over several lines ahead of its first property."""
    end = statement.find("+")
    return re.findall(r"\( (\S+) (\S+) \)", statement[:end if end >= 0 else len(statement)])


def wiring(statement):
    """Split a routed net into its head and its wiring lines, each as layer, points and via."""
    lines = statement.rstrip().rstrip(";").rstrip().split("\n")
    head = [line for line in lines if "+ ROUTED" not in line and not line.strip().startswith("NEW ")]
    pieces = []
    for line in lines[len(head):]:
        words = line.replace("+ ROUTED", "NEW").split()
        layer = words[1]
        points, last = [], None
        for x, y in POINT.findall(line):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        via = None if words[-1].endswith(")") or "RECT" in words else words[-1]
        pieces.append((line, layer, points, via))
    return head, pieces


def join(head, lines):
    lines = list(lines)
    if lines:
        lines[0] = re.sub(r"^\s*NEW", "      + ROUTED", lines[0])
    return "\n".join(head + lines) + " ;\n"


def unroute(text):
    for name, start, end, statement in nets(text):
        if len(pins_of(statement)) >= 2 and "+ ROUTED" in statement:
            head, _ = wiring(statement)
            note(f"removed the wiring of net {name} ({len(pins_of(statement))} pins)")
            return text[:start] + join(head, []) + text[end:]
    raise SystemExit("damage: no routed net found")


def cut_pin(text):
    """Remove the via onto one pin and the one segment that leads to it."""
    for name, start, end, statement in nets(text):
        if len(pins_of(statement)) < 3 or "+ ROUTED" not in statement or "RECT" in statement:
            continue
        head, pieces = wiring(statement)
        for line, layer, points, via in pieces:
            if via != "VIA12":
                continue
            at = points[0]
            touching = [piece for piece in pieces if at in piece[2] and piece[0] is not line]
            if len(touching) != 1 or touching[0][3] is not None or len(touching[0][2]) != 2:
                continue
            segment = touching[0]
            other = segment[2][0] if segment[2][1] == at else segment[2][1]
            if not any(other in piece[2] for piece in pieces if piece[0] is not segment[0]):
                continue
            kept = [piece[0] for piece in pieces if piece[0] not in (line, segment[0])]
            note(f"cut net {name} at its pin at {at}: removed {segment[1]} {segment[2]} and its VIA12")
            return text[:start] + join(head, kept) + text[end:]
    raise SystemExit("damage: no net with a single segment onto a pin")


def split(text):
    """Remove a via between two wires that meet nowhere else, leaving the net in two pieces."""
    for name, start, end, statement in nets(text):
        if len(pins_of(statement)) < 3 or "+ ROUTED" not in statement or "RECT" in statement:
            continue
        head, pieces = wiring(statement)
        for line, layer, points, via in pieces:
            if via != "VIA34":
                continue
            at = points[0]
            touching = [piece for piece in pieces if at in piece[2] and piece[0] is not line]
            if len(touching) != 2 or any(piece[3] is not None for piece in touching):
                continue
            kept = [piece[0] for piece in pieces if piece[0] is not line]
            note(f"split net {name}: removed its VIA34 at {at}")
            return text[:start] + join(head, kept) + text[end:]
    raise SystemExit("damage: no net with a lone VIA34")


def components(text):
    start, end = section(text, "COMPONENTS")
    pattern = re.compile(r"^    - (\S+) (\S+) \+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;$", re.M)
    return [match for match in pattern.finditer(text, start, end)]


def replace_component(text, match, x, y, orient):
    name, master, status = match.group(1, 2, 3)
    line = f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;"
    note(f"{name} from ({match.group(4)} {match.group(5)}) {match.group(6)} to ({x} {y}) {orient}")
    return text[:match.start()] + line + text[match.end():]


def macros(text):
    found = [match for match in components(text) if match.group(2) == MACRO]
    if len(found) < 2:
        raise SystemExit("damage: fewer than two macros")
    return found


def overlap(text):
    moved, target = macros(text)[:2]
    return replace_component(text, moved, target.group(4), target.group(5), target.group(6))


def off_step(text):
    moved = macros(text)[0]
    return replace_component(text, moved, moved.group(4), int(moved.group(5)) + 96, moved.group(6))


def flip(text):
    moved = macros(text)[0]
    mirror = {"N": "FS", "FS": "N", "FN": "S", "S": "FN"}
    return replace_component(text, moved, moved.group(4), moved.group(5), mirror[moved.group(6)])


def notch_corner(text):
    """The die's inner corner, where the notch starts."""
    points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", re.search(r"DIEAREA (.*);", text).group(1))]
    x0, y0 = min(x for x, _ in points), min(y for _, y in points)
    x1, y1 = max(x for x, _ in points), max(y for _, y in points)
    inner = [(x, y) for x, y in points if x0 < x < x1 and y0 < y < y1]
    if len(inner) != 1:
        raise SystemExit("damage: the die has no notch")
    return inner[0]


def notch(text):
    corner = notch_corner(text)
    moved = macros(text)[0]
    x, y = corner[0] + 20000, (corner[1] // 2160 + 10) * 2160
    return replace_component(text, moved, x, y, "N")


def supply(text):
    cell = next(match for match in components(text) if match.group(2) != MACRO
                and not match.group(2).startswith(("FILLER", "DECAP", "TAPCELL")))
    start, end = section(text, "SPECIALNETS")
    head = re.compile(r"^(    - VSS \( PIN VSS \) \( \* VSS \))", re.M).search(text, start, end)
    if head is None:
        raise SystemExit("damage: no VSS special net")
    note(f"{cell.group(1)} VDD put on VSS")
    return text[:head.end()] + f" ( {cell.group(1)} VDD )" + text[head.end():]


def strap_narrowed(text):
    # Cut the leftmost VDD strap on M9 to 0.060 um at its right edge
    start, end = section(text, "SPECIALNETS")
    head = re.compile(r"^    - VDD ", re.M).search(text, start, end)
    tail = text.find("\n    - ", head.end())
    tail = end if tail < 0 else tail
    wires = list(re.finditer(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)",
                             text[head.start():tail]))
    if not wires:
        raise SystemExit("damage: no VDD strap on M9")
    wire = min(wires, key=lambda match: int(match.group(2)))
    width, x = int(wire.group(1)), int(wire.group(2))
    narrowed = x + width // 2 - 30
    replacement = wire.group(0).replace(f"M9 {width} ", "M9 60 ").replace(f"( {x} ", f"( {narrowed} ")
    note(f"VDD strap at x {x} cut from {width} to 60 dbu at its right edge")
    return text[:head.start() + wire.start()] + replacement + text[head.start() + wire.end():]


def lane_order(text):
    start, end = section(text, "PINS")
    places = []
    for name in ("lane_data[0]", "lane_data[1]"):
        match = re.compile(rf"^    - {re.escape(name)} \+ NET .*?\+ (FIXED|PLACED) (\( -?\d+ -?\d+ \) \S+) ;", re.M | re.S)
        found = match.search(text, start, end)
        if found is None:
            raise SystemExit(f"damage: no pin {name}")
        places.append(found)
    first, second = places
    if first.start() > second.start():
        first, second = second, first
    note(f"lane_data[0] and lane_data[1] swap places: {first.group(2)} and {second.group(2)}")
    return (text[:first.start(2)] + second.group(2) + text[first.end(2):second.start(2)]
            + first.group(2) + text[second.end(2):])


def slvt(text):
    """Swap just enough LVT cells for SLVT twins to pass the 25% limit by one cell, the spares apart."""
    start, end = section(text, "COMPONENTS")
    body = text[start:end]
    pattern = re.compile(r"^(    - (?!spare_)\S+ (?!FILLER|DECAP|TAPCELL)\S+_ASAP7_75t)_(S?L) ", re.M)
    flavours = [match.group(2) for match in pattern.finditer(body)]
    wanted = len(flavours) // 4 + 1 - flavours.count("SL")
    if wanted <= 0:
        raise SystemExit("damage: the SLVT share is over the limit already")
    body = re.compile(r"^(    - (?!spare_)\S+ (?!FILLER|DECAP|TAPCELL)\S+_ASAP7_75t)_L ", re.M).sub(r"\1_SL ", body, count=wanted)
    note(f"{wanted} of {flavours.count('L')} LVT cells swapped for their SLVT twins, "
         f"{flavours.count('SL') + wanted} SLVT of {len(flavours)}")
    return text[:start] + body + text[end:]


def clock_root(text):
    """Move the clock pin of the out_valid register onto the clock port's own net."""
    driver = {}
    for name, start, end, statement in nets(text):
        for inst, pin in pins_of(statement):
            driver[(inst, pin)] = name
    by_net = {name: pins_of(statement) for name, _, _, statement in nets(text)}
    net = "out_valid"
    for _ in range(8):
        sources = [(inst, pin) for inst, pin in by_net[net] if pin in ("Y", "Q", "QN")]
        if not sources:
            raise SystemExit(f"damage: no driver on {net}")
        inst, pin = sources[0]
        if pin in ("Q", "QN"):
            break
        net = driver[(inst, "A")]
    else:
        raise SystemExit("damage: no register behind out_valid")
    leaf = driver[(inst, "CLK")]
    note(f"{inst} CLK moved from {leaf} to clk")
    for name, start, end, statement in nets(text):
        if name == leaf:
            statement = statement.replace(f" ( {inst} CLK )", "", 1)
            text = text[:start] + statement + text[end:]
            break
    head = re.compile(r"^    - clk \( PIN clk \)", re.M).search(text, *section(text, "NETS"))
    return text[:head.end()] + f" ( {inst} CLK )" + text[head.end():]


def scan_enable(text):
    """Tie the scan enable of the netlist's first scan flop low; clock gates
    have an SE pin too, which a scan flush does not see, and the spare flops'
    SE is tied low already."""
    for match in re.finditer(r"^\s*\.SE\((\S+?)\),", text, re.M):
        start = match.start()
        while not re.match(r" \S", text[start:start + 2]):
            start = text.rindex("\n", 0, start - 1) + 1
        cell, flop = text[start:].split()[:2]
        if not cell.startswith("SDF") or flop.startswith("spare_"):
            continue
        note(f"scan enable of {flop} ({cell}) tied low, was {match.group(1)}")
        return text[:match.start(1)] + "1'b0" + text[match.end(1):]
    raise SystemExit("damage: no scan flop with a scan enable pin")


def spare_untie(text):
    """Take one input of a spare cell off its tie net, as a slip of a metal-only change would."""
    for name, start, end, statement in nets(text):
        if not (name.startswith("spare_") and name.endswith("_low")):
            continue
        inputs = [(inst, pin) for inst, pin in pins_of(statement) if not inst.endswith("_tie")]
        if not inputs:
            continue
        inst, pin = inputs[0]
        note(f"{inst} {pin} taken off the tie net {name}")
        statement = statement.replace(f" ( {inst} {pin} )", "", 1)
        return text[:start] + statement + text[end:]
    raise SystemExit("damage: no tie net of a spare cell")


def gate_far(text):
    """Move the first register file's read clock gate 20 um off its macro."""
    gates = [match for match in components(text) if match.group(1).endswith(".u_read_gate.u_cell")]
    if not gates:
        raise SystemExit("damage: no register-file clock gate")
    moved = gates[0]
    return replace_component(text, moved, int(moved.group(4)) + 20000, moved.group(5), moved.group(6))


def lane_split(text):
    """Move the first lane of the notch's horizontal edge onto its vertical edge, below the lanes there
    and above the marker, and space that edge's pins evenly again: one lane more on the vertical edge."""
    notch_x, notch_y = notch_corner(text)

    # Find the lane pins on the vertical edge, top to bottom
    start, end = section(text, "PINS")
    pattern = re.compile(r"^    - (lane_\S+) \+ NET .*?\n(        \+ LAYER .*?)\n        \+ (FIXED|PLACED) "
                         r"\( (-?\d+) (-?\d+) \) (\S+) ;$", re.M | re.S)
    pins = {match.group(1): match for match in pattern.finditer(text, start, end)}
    vertical = sorted((name for name, match in pins.items()
                       if abs(int(match.group(4)) - notch_x) < 1000 and int(match.group(5)) > notch_y),
                      key=lambda name: -int(pins[name].group(5)))
    lanes = sorted(int(re.search(r"\d+", name).group()) for name in pins if name.startswith("lane_valid["))
    lower = [lane for lane in lanes if f"lane_valid[{lane}]" not in vertical]
    if not vertical or vertical[-1] != "lane_marker" or not lower:
        raise SystemExit("damage: no marker at the foot of the vertical edge, or no lane on the horizontal edge")
    moved = lower[0]
    names = [f"lane_valid[{moved}]"] + [f"lane_data[{32 * moved + bit}]" for bit in range(32)]
    order = vertical[:-1] + names + ["lane_marker"]

    # Space the pins on the M4 pitch from the top pin down to the marker
    top = int(pins[vertical[0]].group(5))
    pitch = (top - int(pins["lane_marker"].group(5))) // (len(order) - 1) // 48 * 48
    shape = pins[vertical[0]].group(2)
    x = pins[vertical[0]].group(4)
    edits = []
    for place, name in enumerate(order):
        match = pins[name]
        edits.append((match.start(2), match.end(6), f"{shape}\n        + {match.group(3)} ( {x} {top - place * pitch} ) N"))
    for begin, finish, replacement in sorted(edits, reverse=True):
        text = text[:begin] + replacement + text[finish:]
    note(f"lane {moved} moved to the notch's vertical edge: {len(order)} pins there at a {pitch} dbu pitch, "
         f"lanes 0 to {moved} above lane_marker")
    return text


DAMAGES = {"unroute": unroute, "cut-pin": cut_pin, "split": split, "overlap": overlap, "off-step": off_step,
           "flip": flip, "notch": notch, "supply": supply, "lane-order": lane_order, "slvt": slvt,
           "clock-root": clock_root, "scan-enable": scan_enable, "spare-untie": spare_untie,
           "gate-far": gate_far, "lane-split": lane_split, "strap-narrowed": strap_narrowed}


def main():
    parser = argparse.ArgumentParser(description="Plant one fault in a built file.")
    parser.add_argument("damage", choices=sorted(DAMAGES))
    parser.add_argument("path", nargs="?")
    parser.add_argument("--out", help="write here and leave the input as it is")
    options = parser.parse_args()
    path = options.path or ("build/tpf/6_final.v" if options.damage == "scan-enable" else "build/tpf/6_final.def")
    text = open(path).read()
    damaged = DAMAGES[options.damage](text)
    if damaged == text:
        sys.exit(f"damage: {options.damage} left {path} as it was")
    with open(options.out or path, "w") as handle:
        handle.write(damaged)
    note(f"wrote {options.out or path}")


if __name__ == "__main__":
    main()
