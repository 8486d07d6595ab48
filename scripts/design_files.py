# Readers for LEF, DEF, netlists and flow settings

import gzip
import os
import re
import shlex


class ReadError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise ReadError(f"missing file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


HEADERS = {"END", "MACRO", "PIN", "SITE", "LAYER", "VIA", "OBS", "PORT", "VIARULE",
           "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "UNITS"}


def line_words(line, quote):
    """Split a line into words, keeping quoted text whole; return the words and an open quote."""
    words = []
    if quote is not None:
        end = line.find('"')
        if end < 0:
            return words, quote + line
        words.append(quote + line[:end + 1])
        line = line[end + 1:]
        quote = None
    for part in re.split(r'("[^"]*"?)', line):
        if part.startswith('"'):
            if len(part) > 1 and part.endswith('"'):
                words.append(part)
            else:
                quote = part
        else:
            if "#" in part:
                words.extend(part.split("#", 1)[0].split())
                break
            words.extend(part.split())
    return words, quote


def statements(lines):
    """Yield the words of each statement: up to a ';', or a header line that has none."""
    tokens = []
    quote = None
    for line in lines:
        if quote is None and '"' not in line and "#" not in line:
            words = line.split()
        else:
            words, quote = line_words(line, quote)
        if not tokens and words and words[0] in HEADERS and ";" not in words and quote is None:
            yield words
            continue
        for word in words:
            if word == ";":
                yield tokens
                tokens = []
            elif word.endswith(";") and not word.startswith('"'):
                tokens.append(word[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    if tokens:
        yield tokens


def unescape(name):
    return name.replace("\\", "")


# LEF

class Library:
    def __init__(self):
        self.macros = {}
        self.sites = {}
        self.layers = []
        self.layer_kind = {}
        self.vias = {}


def read_lef(paths, library=None):
    library = library or Library()
    for path in paths:
        macro = None
        pin = None
        site = None
        layer = None
        via = None
        with open_text(path) as handle:
            for words in statements(handle):
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = {"size": (0.0, 0.0), "class": "", "pins": {}}
                    library.macros[words[1]] = macro
                    words = words[2:]
                    if not words:
                        continue
                    key = words[0]
                if key == "SITE" and macro is None and len(words) >= 2:
                    site = words[1]
                    words = words[2:]
                    if not words:
                        continue
                    key = words[0]
                if key == "LAYER" and macro is None and via is None and len(words) >= 2:
                    layer = words[1]
                    words = words[2:]
                    if not words:
                        continue
                    key = words[0]
                if key == "VIA" and macro is None and len(words) >= 2:
                    via = words[1]
                    library.vias[via] = set()
                    continue
                if key == "END":
                    name = words[1] if len(words) > 1 else ""
                    if pin is not None and name == pin:
                        pin = None
                    elif macro is not None and name in library.macros and library.macros[name] is macro:
                        macro = None
                    elif site is not None and name == site:
                        site = None
                    elif layer is not None and name == layer:
                        layer = None
                    elif via is not None and name == via:
                        via = None
                    continue
                if macro is not None:
                    if key == "CLASS":
                        macro["class"] = " ".join(words[1:])
                    elif key == "SIZE" and len(words) >= 4:
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif key == "PIN":
                        pin = words[1]
                        macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                        if len(words) > 2 and words[2] == "DIRECTION":
                            macro["pins"][pin]["direction"] = words[3]
                    elif pin is not None and key == "DIRECTION":
                        macro["pins"][pin]["direction"] = words[1]
                    elif pin is not None and key == "USE":
                        macro["pins"][pin]["use"] = words[1]
                elif site is not None:
                    if key == "SIZE" and len(words) >= 4:
                        library.sites[site] = (float(words[1]), float(words[3]))
                elif via is not None:
                    if key == "LAYER":
                        library.vias[via].add(words[1])
                elif layer is not None:
                    if key == "TYPE":
                        library.layer_kind[layer] = words[1]
                        if layer not in library.layers:
                            library.layers.append(layer)
    return library


# DEF

ORIENT_SWAPS = {"E", "W", "FE", "FW"}


def orient_point(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orient]


class Layout:
    def __init__(self):
        self.units = 1000.0
        self.die = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_wires = []
        self.wires = []
        self.vias = {}
        self.sections = set()
        self.scan_chains = {}


def parse_points(words, start):
    """Read '( x y [ext] )' groups from start; '*' repeats the previous value."""
    points = []
    index = start
    last = (None, None)
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        values = words[index + 1:end]
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        last = (x, y)
        points.append((x, y))
        index = end + 1
    return points, index


def route_segments(words, start, special):
    """Yield (layer, width, points, via) for each wire, via and shape of a routing statement."""
    index = start
    count = len(words)
    while index < count:
        word = words[index]
        if word == "SHIELD":
            index += 1
            word = "NEW"
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = words[index + 1]
            index += 2
            width = 0
            if special and index < count and words[index].isdigit():
                width = int(words[index])
                index += 1
            points = []
            last = None
            while index < count:
                word = words[index]
                if word == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    last = (last[0] if values[0] == "*" else int(values[0]),
                            last[1] if values[1] == "*" else int(values[1]))
                    points.append(last)
                    index = end + 1
                elif word == "+" and index + 1 < count and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                    index += 3
                elif word in ("MASK", "STYLE", "TAPERRULE"):
                    index += 2
                elif word == "TAPER":
                    index += 1
                elif word == "VIRTUAL":
                    end = words.index(")", index)
                    values = words[index + 2:end]
                    last = (last[0] if values[0] == "*" else int(values[0]),
                            last[1] if values[1] == "*" else int(values[1]))
                    index = end + 1
                elif word == "RECT":
                    end = words.index(")", index + 1)
                    values = [int(value) for value in words[index + 2:end]]
                    yield layer, 0, [(last[0] + values[0], last[1] + values[1]),
                                     (last[0] + values[2], last[1] + values[3])], None
                    index = end + 1
                elif word in ("+", "NEW", "ROUTED", "FIXED", "COVER", "SHIELD"):
                    break
                else:
                    yield layer, width, [last], word
                    index += 1
                    if index < count and words[index] == "DO":
                        index += 7
            if len(points) > 1 or points and not special:
                yield layer, width, points, None
        elif word in ("RECT", "POLYGON") and words[index - 1] == "+":
            layer = words[index + 1]
            index += 2
            if index < count and words[index] == "+":
                index += 3
            points = []
            while index < count and words[index] == "(":
                end = words.index(")", index)
                points.append((int(words[index + 1]), int(words[index + 2])))
                index = end + 1
            yield layer, 0, points, None
        else:
            index += 1


def read_def(path, library, want_routes=True):
    layout = Layout()
    section = None
    with open_text(path) as handle:
        for words in statements(handle):
            if not words:
                continue
            key = words[0]
            if section is None:
                if key == "UNITS":
                    layout.units = float(words[3])
                elif key == "DIEAREA":
                    layout.die, _ = parse_points(words, 1)
                elif key == "ROW":
                    site = words[2]
                    x, y = int(words[3]), int(words[4])
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x = int(words[11]) if len(words) > 11 else 0
                    step_y = int(words[12]) if len(words) > 12 else 0
                    size = library.sites.get(site)
                    if size is None:
                        raise ReadError(f"row {words[1]} uses site {site}, which no LEF defines")
                    width = int(round(size[0] * layout.units))
                    height = int(round(size[1] * layout.units))
                    x_end = x + (count_x - 1) * step_x + width if count_x > 1 else x + width
                    y_end = y + (count_y - 1) * step_y + height if count_y > 1 else y + height
                    layout.rows.append((words[1], x, y, x_end, y_end))
                elif key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "SCANCHAINS"):
                    section = key
                    layout.sections.add(key)
                continue
            if key == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if key != "-":
                raise ReadError(f"{path}: unexpected statement in {section}: {' '.join(words[:6])}")
            if section == "COMPONENTS":
                read_component(layout, words)
            elif section == "PINS":
                read_pin(layout, words)
            elif section == "NETS":
                read_net(layout, words, want_routes)
            elif section == "SPECIALNETS":
                read_special_net(layout, words)
            elif section == "VIAS":
                layers = set()
                for index, word in enumerate(words):
                    if word in ("RECT", "POLYGON") and index > 0 and words[index - 1] == "+":
                        layers.add(words[index + 1])
                    elif word == "LAYERS":
                        layers.update(words[index + 1:index + 4])
                layout.vias[words[1]] = layers
            elif section == "SCANCHAINS":
                layout.scan_chains[words[1]] = words[2:]
    if not layout.die:
        raise ReadError(f"{path}: no DIEAREA")
    return layout


def read_component(layout, words):
    name, macro = unescape(words[1]), words[2]
    status, x, y, orient = None, None, None, "N"
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            status = word
            x, y = int(words[index + 2]), int(words[index + 3])
            orient = words[index + 5]
        elif word == "UNPLACED":
            status = word
    layout.components[name] = (macro, status, x, y, orient)


def read_pin(layout, words):
    pin = {"net": words[words.index("NET") + 1] if "NET" in words else words[1],
           "direction": "", "use": "SIGNAL", "shapes": [], "placed": False}
    ports = []
    current = {"shapes": [], "at": None, "orient": "N"}
    index = 2
    while index < len(words):
        word = words[index]
        if word == "PORT" and (current["shapes"] or current["at"]):
            ports.append(current)
            current = {"shapes": [], "at": None, "orient": "N"}
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            layer = words[index + 1]
            points, index = parse_points(words, words.index("(", index))
            current["shapes"].append((layer, points))
            continue
        elif word == "POLYGON":
            layer = words[index + 1]
            points, index = parse_points(words, words.index("(", index))
            current["shapes"].append((layer, points))
            continue
        elif word in ("PLACED", "FIXED", "COVER") and index + 1 < len(words) and words[index + 1] == "(":
            current["at"] = (int(words[index + 2]), int(words[index + 3]))
            current["orient"] = words[index + 5]
            pin["placed"] = True
            index += 6
            continue
        index += 1
    ports.append(current)
    for port in ports:
        if port["at"] is None:
            continue
        for layer, points in port["shapes"]:
            moved = [orient_point(port["orient"], x, y) for x, y in points]
            xs = [port["at"][0] + x for x, _ in moved]
            ys = [port["at"][1] + y for _, y in moved]
            pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    layout.pins[words[1]] = pin


def read_net(layout, words, want_routes):
    name = unescape(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        item = words[index + 1:end]
        if len(item) >= 2:
            connections.append((unescape(item[0]), item[1]))
        index = end + 1
    use = "SIGNAL"
    if "USE" in words:
        use = words[words.index("USE") + 1]
    layout.nets[name] = (connections, use)
    if want_routes and index < len(words):
        for layer, width, points, via in route_segments(words, index, False):
            layout.wires.append((name, layer, width, points, via))


def read_special_net(layout, words):
    name = unescape(words[1])
    index = 2
    while index < len(words) and words[index] == "(":
        index = words.index(")", index) + 1
    for layer, width, points, via in route_segments(words, index, True):
        layout.special_wires.append((name, layer, width, points, via))


# geometry

def die_box(layout):
    xs = [x for x, _ in layout.die]
    ys = [y for _, y in layout.die]
    return min(xs), min(ys), max(xs), max(ys)


def component_box(layout, library, name):
    macro, status, x, y, orient = layout.components[name]
    if x is None:
        return None
    cell = library.macros.get(macro)
    if cell is None:
        raise ReadError(f"component {name} is a {macro}, which no LEF defines")
    width = int(round(cell["size"][0] * layout.units))
    height = int(round(cell["size"][1] * layout.units))
    if orient in ORIENT_SWAPS:
        width, height = height, width
    return x, y, x + width, y + height


def overlaps(box, other):
    """Interiors intersect."""
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


# connectivity

class Netlist:
    """Instances with their cell and pin nets, and top ports with their nets."""

    def __init__(self):
        self.cells = {}
        self.pin_net = {}
        self.net_pins = {}
        self.ports = {}

    def connect(self, instance, pin, net):
        self.pin_net[(instance, pin)] = net
        self.net_pins.setdefault(net, []).append((instance, pin))


def netlist_from_layout(layout):
    netlist = Netlist()
    for name, (macro, *_) in layout.components.items():
        netlist.cells[name] = macro
    for name, pin in layout.pins.items():
        netlist.ports[name] = (pin["direction"], pin["net"])
    for net, (connections, _) in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                netlist.net_pins.setdefault(net, []).append(("PIN", pin))
            else:
                netlist.connect(instance, pin, net)
    return netlist


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|\S")


def read_verilog(path, top):
    """Read a flat structural netlist: ports, wires, assigns and cell instances."""
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not match:
        raise ReadError(f"{path}: no module {top}")
    body = text[match.end():text.index("endmodule", match.end())]
    netlist = Netlist()
    widths = {}
    aliases = []
    for statement in body.split(";"):
        tokens = VERILOG_TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head in ("input", "output", "inout", "wire"):
            msb = lsb = None
            rest = tokens[1:]
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                widths[name] = (msb, lsb)
                if head != "wire":
                    bits = [name] if msb is None else [
                        f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
                    for bit in bits:
                        netlist.ports[bit] = ({"input": "INPUT", "output": "OUTPUT"}.get(head, "INOUT"), bit)
        elif head == "assign":
            equal = tokens.index("=")
            aliases.append((tokens[1:equal], tokens[equal + 1:]))
        elif head in ("module", "endmodule", "(", ")"):
            continue
        elif len(tokens) > 2 and tokens[2] == "(":
            cell, instance = head, tokens[1].lstrip("\\")
            netlist.cells[instance] = cell
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", statement):
                if expression:
                    netlist.connect(instance, pin, bit_name(expression))
        elif tokens[0] == "(":
            continue
        else:
            raise ReadError(f"{path}: unread statement: {statement.strip()[:80]}")
    for left, right in aliases:
        left_bits = expand_bits(left, widths)
        right_bits = expand_bits(right, widths)
        if len(left_bits) != len(right_bits):
            raise ReadError(f"{path}: assign of unequal widths: {' '.join(left)}")
        for target, source in zip(left_bits, right_bits):
            netlist.net_pins.setdefault(source, []).append(("ASSIGN", target))
    for name, (direction, net) in netlist.ports.items():
        netlist.net_pins.setdefault(net, []).append(("PIN", name))
    return netlist


def bit_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        parts = expression.split()
        name = parts[0][1:]
        return name + "".join(parts[1:])
    return expression.replace(" ", "")


def expand_bits(tokens, widths):
    text = "".join(tokens)
    bits = []
    for part in re.split(r"[{},]", text):
        if not part:
            continue
        match = re.fullmatch(r"\\?([^\[]+?)(?:\[(\d+)(?::(\d+))?\])?", part)
        constant = re.fullmatch(r"\d+'[bB]([01xXzZ_]+)", part)
        if constant:
            bits.extend(f"1'b{bit}" for bit in constant.group(1).replace("_", ""))
            continue
        if not match:
            raise ReadError(f"unread expression {part}")
        name, high, low = match.groups()
        if high is None:
            msb, lsb = widths.get(name, (None, None))
            if msb is None:
                bits.append(name)
            else:
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
        elif low is None:
            bits.append(f"{name}[{high}]")
        else:
            high, low = int(high), int(low)
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
    return bits


# flow settings

def settings_lines(path):
    """Yield the settings' lines, with the lines of each file that they source in its place."""
    with open_text(path) as handle:
        for line in handle:
            match = re.match(r"\s*source\s+(\S+)\s*$", line)
            if match:
                yield from settings_lines(match.group(1))
            else:
                yield line


def read_settings(path):
    """Collect 'set NAME value' and 'export NAME = value' lines of the flow's settings.

    A level's settings source the shared ones and set their own values after
    them, so the last value of each name counts."""
    settings = {}
    for line in settings_lines(path):
        line = line.split("#", 1)[0].strip()
        match = re.match(r"(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*)$", line)
        if not match:
            match = re.match(r"set\s+(?:::env\()?(\w+)\)?\s+(.*)$", line)
        if match:
            value = match.group(2).strip()
            if value.startswith("{") and value.endswith("}") or value.startswith('"') and value.endswith('"'):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def words_of(value):
    return shlex.split(value) if value else []


# scan chains and clock domains

def pin_direction(library, cell, pin):
    macro = library.macros.get(cell)
    if macro is None:
        raise ReadError(f"cell {cell} is in no LEF")
    if pin not in macro["pins"]:
        raise ReadError(f"cell {cell} has no pin {pin}")
    return macro["pins"][pin]["direction"]


def signal_pins(library, cell, direction):
    macro = library.macros.get(cell)
    if macro is None:
        raise ReadError(f"cell {cell} is in no LEF")
    return [name for name, pin in macro["pins"].items()
            if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


def is_scan_flop(library, cell):
    pins = library.macros.get(cell, {}).get("pins", {})
    return "SI" in pins and "SE" in pins and "CLK" in pins


def is_register(library, cell):
    macro = library.macros.get(cell)
    if macro is None or macro["class"].startswith("BLOCK"):
        return False
    pins = macro["pins"]
    return "CLK" in pins and "GCLK" not in pins


def is_repeater(library, cell):
    macro = library.macros.get(cell)
    if macro is None or macro["class"].startswith("BLOCK"):
        return False
    return len(signal_pins(library, cell, "INPUT")) == 1 and len(signal_pins(library, cell, "OUTPUT")) == 1


def driver(netlist, library, net):
    for instance, pin in netlist.net_pins.get(net, []):
        if instance == "PIN":
            if netlist.ports.get(pin, ("",))[0] == "INPUT":
                return instance, pin
        elif instance == "ASSIGN":
            continue
        elif pin_direction(library, netlist.cells[instance], pin) == "OUTPUT":
            return instance, pin
    return None


def source_port(netlist, library, instance, pin, limit=200):
    """Follow a pin back through repeaters and clock gates to the top port that drives it."""
    net = netlist.pin_net.get((instance, pin))
    for _ in range(limit):
        if net is None:
            return None
        found = driver(netlist, library, net)
        if found is None:
            source = assign_source(netlist, net)
            if source is None:
                return None
            net = source
            continue
        instance, pin = found
        if instance == "PIN":
            return pin
        cell = netlist.cells[instance]
        inputs = signal_pins(library, cell, "INPUT")
        if pin == "GCLK" and "CLK" in inputs:
            net = netlist.pin_net.get((instance, "CLK"))
        elif len(inputs) == 1 and len(signal_pins(library, cell, "OUTPUT")) == 1:
            net = netlist.pin_net.get((instance, inputs[0]))
        else:
            return f"{instance} ({cell})"
    return None


def assign_source(netlist, net):
    if not hasattr(netlist, "_assign_source"):
        netlist._assign_source = {}
        for source, pins in netlist.net_pins.items():
            for instance, target in pins:
                if instance == "ASSIGN":
                    netlist._assign_source[target] = source
    return netlist._assign_source.get(net)


def chain_step(netlist, library, net, limit=64):
    """From a net, find the next scan input or scan output through repeaters.

    Returns (kind, name, inverted) or raises for none or several."""
    found = []
    frontier = [(net, False)]
    for _ in range(limit):
        next_frontier = []
        for current, inverted in frontier:
            for instance, pin in netlist.net_pins.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin, inverted))
                    continue
                if instance == "ASSIGN":
                    next_frontier.append((pin, inverted))
                    continue
                cell = netlist.cells[instance]
                if pin_direction(library, cell, pin) != "INPUT":
                    continue
                if pin == "SI" and is_scan_flop(library, cell):
                    found.append(("flop", instance, inverted))
                elif is_repeater(library, cell) and not is_register(library, cell):
                    output = signal_pins(library, cell, "OUTPUT")[0]
                    out_net = netlist.pin_net.get((instance, output))
                    if out_net is not None:
                        next_frontier.append((out_net, inverted ^ ("INV" in cell.upper())))
        frontier = next_frontier
        if not frontier:
            break
    if len(found) != 1:
        raise ReadError(f"net {net} leads to {len(found)} scan inputs or outputs: "
                        + ", ".join(name for _, name, _ in found[:4]))
    return found[0]


def trace_chain(netlist, library, scan_in, limit=100000):
    """Return (flops, scan output port, inverted) of the chain from a scan input port."""
    net = netlist.ports[scan_in][1] if scan_in in netlist.ports else None
    if net is None:
        raise ReadError(f"no port {scan_in}")
    flops = []
    inverted = False
    seen = set()
    for _ in range(limit):
        kind, name, flip = chain_step(netlist, library, net)
        inverted ^= flip
        if kind == "port":
            return flops, name, inverted
        if name in seen:
            raise ReadError(f"chain from {scan_in} loops at {name}")
        seen.add(name)
        flops.append(name)
        cell = netlist.cells[name]
        outputs = signal_pins(library, cell, "OUTPUT")
        if len(outputs) != 1:
            raise ReadError(f"scan flop {name} ({cell}) has {len(outputs)} outputs")
        inverted ^= outputs[0] == "QN"
        net = netlist.pin_net.get((name, outputs[0]))
        if net is None:
            raise ReadError(f"scan flop {name} drives nothing")
    raise ReadError(f"chain from {scan_in} is longer than {limit}")
