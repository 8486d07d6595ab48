# Netlist, library and layout readers of the change order

import gzip
import re
from dataclasses import dataclass, field


class EcoError(Exception):
    pass


def plain(name):
    """Return a database or DEF name without its escapes, as netlists write it."""
    return re.sub(r"\\(.)", r"\1", name)


def database_name(name):
    """Escape a netlist name the way the database keeps the names that it reads from DEF."""
    return re.sub(r"([\[\]])", r"\\\1", name)


# Boolean functions of Liberty

def parse_function(text):
    """Parse a Liberty function into a tree of ('var', name), ('const', 0|1),
    ('not', x), ('and', [..]), ('or', [..]) and ('xor', [..])."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise EcoError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is None or not re.match(r"[A-Za-z_]", token):
            raise EcoError(f"unparsed function '{text}'")
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise EcoError(f"unparsed function '{text}'")
    return tree


def function_source(tree, order):
    """Python source of a function tree over the values v[i] of the names in order, m the mask."""
    kind = tree[0]
    if kind == "var":
        if tree[1] not in order:
            raise EcoError(f"function names unknown pin {tree[1]}")
        return f"v[{order.index(tree[1])}]"
    if kind == "const":
        return "m" if tree[1] else "0"
    if kind == "not":
        return f"({function_source(tree[1], order)} ^ m)"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(function_source(term, order) for term in tree[1]) + ")"


def function_names(tree, names=None):
    names = set() if names is None else names
    if tree[0] == "var":
        names.add(tree[1])
    elif tree[0] == "not":
        function_names(tree[1], names)
    elif tree[0] != "const":
        for term in tree[1]:
            function_names(term, names)
    return names


# Cell library

@dataclass
class Master:
    name: str
    kind: str = "unknown"          # comb, tie, flop, gate, macro, physical
    inputs: list = field(default_factory=list)
    outputs: list = field(default_factory=list)
    functions: dict = field(default_factory=dict)   # output pin: tree
    state: tuple = ()              # flop's state names (true, complement)
    next_state: object = None
    clock: str = ""
    width: int = 0
    height: int = 0
    lef_pins: dict = field(default_factory=dict)    # pin: direction, from the LEF
    lef_class: str = ""
    compiled: dict = field(default_factory=dict)
    tables: dict = field(default_factory=dict)

    def evaluate(self, pin, values, mask):
        """Value of an output pin or the next state from input values in the master's input order."""
        if pin not in self.compiled:
            if pin == "next_state":
                order = self.inputs + list(self.state)
                tree = self.next_state
            else:
                order = self.inputs + list(self.state)
                tree = self.functions[pin]
            self.compiled[pin] = eval("lambda v, m: " + function_source(tree, order))
        return self.compiled[pin](values, mask)

    def truth_table(self, pin):
        """Truth table of a combinational output over the inputs in order, as an integer."""
        if pin not in self.tables:
            count = len(self.inputs)
            rows = 1 << count
            mask = (1 << rows) - 1
            values = []
            for index in range(count):
                word = 0
                for row in range(rows):
                    if row >> index & 1:
                        word |= 1 << row
                values.append(word)
            self.tables[pin] = self.evaluate(pin, values, mask)
        return self.tables[pin]


class Library:
    def __init__(self):
        self.masters = {}

    def master(self, name):
        if name not in self.masters:
            raise EcoError(f"cell {name} is in neither the Liberty nor the LEF files")
        return self.masters[name]

    def read_liberty(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        group_open = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
        attribute = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;")
        stack = []
        cell = None
        pin = None
        pin_attributes = {}
        with opener(path, "rt") as stream:
            for line in stream:
                opened = group_open.match(line)
                if opened:
                    kind, argument = opened.group(1), opened.group(2).strip().strip('"')
                    stack.append(kind)
                    depth = len(stack)
                    if kind == "cell" and depth == 2:
                        cell = self.masters.setdefault(argument, Master(argument))
                        cell.kind = "comb"
                    elif cell is not None and depth == 3 and kind in ("pin", "bus"):
                        pin = argument
                        pin_attributes = {}
                    elif cell is not None and depth == 3 and kind in ("ff", "latch"):
                        names = [name.strip() for name in argument.split(",")]
                        cell.state = tuple(names)
                        cell.kind = "flop" if kind == "ff" else "latch"
                        pin = "@" + kind
                        pin_attributes = {}
                    elif cell is not None and depth == 3 and kind == "statetable":
                        cell.kind = "gate" if cell.kind != "flop" else cell.kind
                    if line.count("}") > line.count("{") - 1:
                        stack.pop()
                    continue
                found = attribute.match(line)
                if found and cell is not None:
                    key, value = found.group(1), found.group(2).strip().strip('"')
                    depth = len(stack)
                    if depth == 2 and key == "clock_gating_integrated_cell":
                        cell.kind = "gate"
                    elif depth == 3 and pin is not None:
                        pin_attributes[key] = value
                closes = line.count("}") - line.count("{")
                for _ in range(max(closes, 0)):
                    depth = len(stack)
                    kind = stack.pop()
                    if depth == 3 and cell is not None and pin is not None:
                        self._finish_pin(cell, pin, pin_attributes)
                        pin = None
                    elif depth == 2:
                        cell = None
        return self

    def _finish_pin(self, cell, pin, attributes):
        if pin.startswith("@"):
            if pin == "@ff":
                cell.next_state = parse_function(attributes.get("next_state", "0"))
                cell.clock = attributes.get("clocked_on", "").strip("!() ")
            return
        direction = attributes.get("direction", "")
        if direction == "input" and pin not in cell.inputs:
            cell.inputs.append(pin)
        elif direction == "output" and pin not in cell.outputs:
            cell.outputs.append(pin)
            if "function" in attributes:
                cell.functions[pin] = parse_function(attributes["function"])

    def read_lef(self, path):
        units = 1000
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = self.masters.setdefault(words[1], Master(words[1]))
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro.lef_class = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    macro.width = round(float(words[1]) * units)
                    macro.height = round(float(words[3]) * units)
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro.lef_pins[pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    macro.lef_pins.pop(pin, None)
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
        return self

    def settle(self):
        """Classify the masters once every file is read."""
        for master in self.masters.values():
            if master.lef_class.startswith("BLOCK"):
                master.kind = "macro"
                master.inputs = [pin for pin, direction in master.lef_pins.items() if direction == "INPUT"]
                master.outputs = [pin for pin, direction in master.lef_pins.items() if direction == "OUTPUT"]
            elif master.kind == "comb":
                if not master.outputs:
                    master.kind = "physical"
                elif all(not function_names(master.functions.get(pin, ("const", 0))) for pin in master.outputs) \
                        and not master.inputs and all(pin in master.functions for pin in master.outputs):
                    master.kind = "tie"
                elif any(pin not in master.functions for pin in master.outputs):
                    master.kind = "unknown"
            elif master.kind == "unknown" and not master.lef_pins:
                master.kind = "physical"
        return self


# Netlists

@dataclass
class Cell:
    name: str
    master: str
    pins: dict = field(default_factory=dict)   # pin: net name
    x: int = 0
    y: int = 0
    orient: str = "N"
    status: str = "PLACED"


class Netlist:
    """Cells, nets and ports under netlist names, with the database names kept aside."""

    def __init__(self, library):
        self.library = library
        self.cells = {}
        self.ports = {}          # port: (direction, net)
        self.database_names = {}  # netlist name of a cell or net: database name
        self.rows = []
        self.blockages = []
        self.port_places = {}
        self.units = 1000

    def add_cell(self, name, master, def_name=None):
        cell = Cell(name, master)
        self.cells[name] = cell
        if def_name is not None:
            self.database_names[name] = def_name
        return cell

    def nets(self):
        """Map every net to its list of (cell, pin) connections and its ports."""
        connections = {}
        for cell in self.cells.values():
            for pin, net in cell.pins.items():
                if net is not None:
                    connections.setdefault(net, []).append((cell.name, pin))
        for port, (direction, net) in self.ports.items():
            if net is not None:
                connections.setdefault(net, []).append((None, port))
        return connections


# Verilog

_verilog_token = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_verilog(path, library, top=None):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = _verilog_token.findall(text)
    netlist = Netlist(library)
    widths = {}
    position = 0
    found_top = False

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise EcoError(f"{path}: expected '{value}' and found '{tokens[position]}'")
        position += 1

    def bits(name):
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def parse_expression():
        """Return the bits of an expression, most significant first; None stands for open."""
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            result = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                result.extend(parse_expression())
            position += 1
            return result
        if "'" in token:
            position += 1
            size, value = token.split("'")
            base = value.lstrip("sS")[0].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            count = int(size) if size else 32
            return [f"@{number >> index & 1}" for index in range(count - 1, -1, -1)]
        name = name_of(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            position += 1
            high = int(tokens[position])
            position += 1
            if tokens[position] == ":":
                low = int(tokens[position + 1])
                position += 3
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            position += 1
            return [f"{name}[{high}]"]
        return bits(name)

    def skip_statement():
        nonlocal position
        while tokens[position] != ";":
            position += 1
        position += 1

    while position < len(tokens):
        token = tokens[position]
        if token != "module":
            position += 1
            continue
        module_name = name_of(tokens[position + 1])
        if top is not None and module_name != top or found_top:
            while tokens[position] != "endmodule":
                position += 1
            continue
        found_top = True
        position += 2
        skip_statement()
        while tokens[position] != "endmodule":
            token = tokens[position]
            if token in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    high = int(tokens[position + 1])
                    low = int(tokens[position + 3])
                    width = (high, low)
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = name_of(tokens[position])
                        if width is not None:
                            widths[name] = width
                        if token != "wire":
                            for bit in bits(name):
                                netlist.ports[bit] = (token, bit)
                    position += 1
                position += 1
            elif token == "assign":
                position += 1
                left = parse_expression()
                expect("=")
                right = parse_expression()
                skip_statement()
                for target, source in zip(left, right):
                    netlist.cells[f"@assign:{target}"] = Cell(f"@assign:{target}", "@assign",
                                                              {"A": source, "Y": target})
            else:
                master = name_of(token)
                name = name_of(tokens[position + 1])
                position += 2
                expect("(")
                cell = netlist.add_cell(name, master)
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = name_of(tokens[position])
                    position += 1
                    expect("(")
                    connected = parse_expression() if tokens[position] != ")" else []
                    expect(")")
                    if len(connected) == 1 and not library.master(master).lef_pins.get(pin + "[0]"):
                        cell.pins[pin] = connected[0]
                    else:
                        for index, bit in enumerate(reversed(connected)):
                            cell.pins[f"{pin}[{index}]"] = bit
                position += 1
                expect(";")
        position += 1
    if not found_top:
        raise EcoError(f"{path}: no module {top or ''}")
    resolve_constants(netlist)
    return netlist


def resolve_constants(netlist):
    """Give each constant of the netlist a net of its own, driven by a named constant source."""
    for cell in list(netlist.cells.values()):
        for pin, net in cell.pins.items():
            if net in ("@0", "@1"):
                cell.pins[pin] = f"@constant{net[1]}"


# DEF

def _def_statements(stream, end):
    statement = []
    for line in stream:
        stripped = line.strip()
        if stripped.startswith(end):
            break
        statement.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path, library):
    netlist = Netlist(library)
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                netlist.units = int(words[3])
            elif words[0] == "ROW":
                netlist.rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
            elif words[0] == "COMPONENTS":
                for statement in _def_statements(stream, "END COMPONENTS"):
                    parts = statement.split()
                    cell = netlist.add_cell(plain(parts[1]), parts[2], parts[1])
                    for index, part in enumerate(parts):
                        if part in ("PLACED", "FIXED", "COVER"):
                            cell.status = part
                            cell.x, cell.y = int(parts[index + 2]), int(parts[index + 3])
                            cell.orient = parts[index + 5]
                        elif part == "UNPLACED":
                            cell.status = part
            elif words[0] == "PINS":
                for statement in _def_statements(stream, "END PINS"):
                    parts = statement.split()
                    if "SPECIAL" in parts:
                        continue
                    port = plain(parts[1])
                    net = plain(parts[parts.index("NET") + 1]) if "NET" in parts else None
                    direction = parts[parts.index("DIRECTION") + 1].lower() if "DIRECTION" in parts else ""
                    netlist.ports[port] = (direction, net)
                    for index, part in enumerate(parts):
                        if part in ("PLACED", "FIXED", "COVER"):
                            netlist.port_places[port] = (int(parts[index + 2]), int(parts[index + 3]))
                    if net is not None:
                        netlist.database_names.setdefault("net:" + net, parts[parts.index("NET") + 1])
            elif words[0] == "BLOCKAGES":
                for statement in _def_statements(stream, "END BLOCKAGES"):
                    if "PLACEMENT" in statement:
                        numbers = [int(value) for value in re.findall(r"-?\d+", statement.split("RECT", 1)[1])]
                        netlist.blockages.append(tuple(numbers[:4]))
            elif words[0] == "NETS":
                _read_def_nets(stream, netlist)
    return netlist


def _read_def_nets(stream, netlist):
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    name = None
    in_connections = False
    for line in stream:
        stripped = line.strip()
        if stripped.startswith("END NETS"):
            break
        if stripped.startswith("- "):
            def_name = stripped.split()[1]
            name = plain(def_name)
            netlist.database_names["net:" + name] = def_name
            in_connections = True
            stripped = stripped[2 + len(def_name) + 1:]
        if in_connections:
            head = stripped.split("+", 1)[0].split(";", 1)[0]
            for cell_name, pin in connection.findall(head):
                if cell_name == "PIN":
                    continue
                cell = netlist.cells.get(plain(cell_name))
                if cell is None:
                    raise EcoError(f"net {name} names cell {cell_name}, which the DEF does not place")
                cell.pins[plain(pin)] = name
            if "+" in stripped or ";" in stripped:
                in_connections = False
