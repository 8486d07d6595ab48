# Bit-parallel random simulation of a netlist

import hashlib
from collections import deque

from eco_netlist import EcoError

# A word holds 512 even bits and eight groups of 64 biased ones, whose
# chance of a one is given per group in 1/256. A change that only a rare
# input shows, such as a counter at its top value, needs the biased groups:
# with even bits, 16 ones at once come once in 65,536 patterns.
EVEN_BYTES = 64
BIASES = (230, 26, 243, 13, 248, 8, 253, 3)
GROUP_BITS = 64
WORD_BITS = 8 * EVEN_BYTES + GROUP_BITS * len(BIASES)
MASK = (1 << WORD_BITS) - 1


def random_word(seed, key):
    word = int.from_bytes(hashlib.blake2b(f"{seed}:{key}".encode(), digest_size=EVEN_BYTES).digest(), "little")
    shift = 8 * EVEN_BYTES
    for group, bias in enumerate(BIASES):
        chances = hashlib.blake2b(f"{seed}:{key}:{group}".encode(), digest_size=GROUP_BITS).digest()
        bits = 0
        for position, chance in enumerate(chances):
            if chance < bias:
                bits |= 1 << position
        word |= bits << shift
        shift += GROUP_BITS
    return word


class Model:
    """Drivers, loads, sources and endpoints of a netlist, and its combinational order."""

    def __init__(self, netlist, held_ports=(), ignored_ports=(), register_keys=None):
        self.netlist = netlist
        self.library = netlist.library
        self.held_ports = set(held_ports)
        self.ignored_ports = set(ignored_ports)
        self.register_keys = register_keys or {}
        self.drivers = {}
        self.loads = {}
        self.kinds = {}
        self.inputs = {}
        self.outputs = {}
        for cell in netlist.cells.values():
            self._add_cell(cell)
        for port, (direction, net) in netlist.ports.items():
            if net is None:
                continue
            if direction == "input":
                self._drive(net, (None, port))
            elif direction == "output":
                self.loads.setdefault(net, []).append((None, port))
        self.order = self._combinational_order()

    def _add_cell(self, cell):
        if cell.master == "@assign":
            kind, inputs, outputs = "comb", ["A"], ["Y"]
        else:
            master = self.library.master(cell.master)
            kind, inputs, outputs = master.kind, master.inputs, master.outputs
        if kind == "physical":
            return
        if kind in ("unknown", "latch"):
            raise EcoError(f"cell {cell.name} ({cell.master}) has no function that the change order can follow")
        self.kinds[cell.name] = kind
        self.inputs[cell.name] = inputs
        self.outputs[cell.name] = outputs
        for pin, net in cell.pins.items():
            if net is None:
                continue
            if pin in outputs:
                self._drive(net, (cell.name, pin))
            elif pin in inputs:
                self.loads.setdefault(net, []).append((cell.name, pin))

    def _drive(self, net, driver):
        if net in self.drivers and self.drivers[net] != driver:
            raise EcoError(f"net {net} has two drivers, {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def register_key(self, name):
        return self.register_keys.get(name, name)

    def _combinational_order(self):
        cells = self.netlist.cells
        pending = {}
        users = {}
        for name, kind in self.kinds.items():
            if kind not in ("comb", "tie"):
                continue
            count = 0
            for pin in self.inputs[name]:
                net = cells[name].pins.get(pin)
                driver = self.drivers.get(net)
                if driver is not None and driver[0] is not None and self.kinds[driver[0]] in ("comb", "tie"):
                    count += 1
                    users.setdefault(driver[0], []).append(name)
            pending[name] = count
        ready = deque(name for name, count in pending.items() if count == 0)
        order = []
        while ready:
            name = ready.popleft()
            order.append(name)
            for user in users.get(name, ()):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            stuck = sorted(name for name, count in pending.items() if count > 0)
            raise EcoError(f"combinational loop through {len(stuck)} cells, for example {stuck[0]}")
        return order

    def simulate(self, seed):
        """Return the value of every net for one random draw of the sources."""
        cells = self.netlist.cells
        values = {"@constant0": 0, "@constant1": MASK}
        for port, (direction, net) in self.netlist.ports.items():
            if direction == "input" and net is not None:
                values[net] = 0 if port in self.held_ports else random_word(seed, "port:" + port)
        for name, kind in self.kinds.items():
            cell = cells[name]
            if kind == "flop":
                master = self.library.master(cell.master)
                state = random_word(seed, "register:" + self.register_key(name))
                arguments = [0] * len(master.inputs) + [state, state ^ MASK]
                for pin in master.outputs:
                    net = cell.pins.get(pin)
                    if net is not None:
                        values[net] = master.evaluate(pin, arguments, MASK)
            elif kind in ("macro", "gate"):
                for pin in self.outputs[name]:
                    net = cell.pins.get(pin)
                    if net is not None:
                        values[net] = random_word(seed, f"output:{name}/{pin}")
        for name in self.order:
            cell = cells[name]
            arguments = [values.get(cell.pins.get(pin), 0) for pin in self.inputs[name]]
            if cell.master == "@assign":
                values[cell.pins["Y"]] = arguments[0]
                continue
            master = self.library.master(cell.master)
            for pin in master.outputs:
                net = cell.pins.get(pin)
                if net is not None:
                    values[net] = master.evaluate(pin, arguments, MASK)
        return values

    def endpoints(self, values):
        """Return the signature of every compared point: next states, clocks, macro and
        clock-gate inputs, and output ports."""
        cells = self.netlist.cells
        points = {}
        for name, kind in self.kinds.items():
            cell = cells[name]
            if kind == "flop":
                master = self.library.master(cell.master)
                arguments = [values.get(cell.pins.get(pin), 0) for pin in master.inputs] + [0, 0]
                key = self.register_key(name)
                points["next:" + key] = master.evaluate("next_state", arguments, MASK)
                points["clock:" + key] = values.get(cell.pins.get(master.clock), 0)
            elif kind in ("macro", "gate"):
                for pin in self.inputs[name]:
                    points[f"pin:{name}/{pin}"] = values.get(cell.pins.get(pin), 0)
        for port, (direction, net) in self.netlist.ports.items():
            if direction == "output" and port not in self.ignored_ports:
                points["port:" + port] = values.get(net, 0)
        return points
