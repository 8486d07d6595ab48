# Functional change order on the routed netlist

import argparse
import fnmatch
import itertools
import os
import re
import shlex
import subprocess
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Cell, EcoError, Library, database_name, read_def, read_verilog, plain  # noqa: E402
from eco_simulate import MASK, WORD_BITS, Model  # noqa: E402
from eco_supply import StrapRule, supply_change  # noqa: E402
from eco_tcl import write_script  # noqa: E402

MAP_SEED = "map"
CHECK_SEED = "check"


def note(text):
    print(f"eco patch: {text}", flush=True)


def distance(first, second):
    if first is None or second is None:
        return 0
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))


@dataclass
class NewGate:
    name: str
    kind: str                      # gate, flop, tie
    master: str
    inputs: dict = field(default_factory=dict)
    outputs: dict = field(default_factory=dict)
    near: tuple = None
    source: str = ""
    clock_value: int = None
    cell: str = None               # existing cell it is mapped onto
    pin_map: dict = None           # its pins onto the cell's pins
    how: str = ""                  # rewired, spare, new


class ChangeOrder:
    def __init__(self, arguments):
        self.arguments = arguments
        self.mode = arguments.mode
        self.reach = round(arguments.reach * 1000)
        self.library = Library()
        for path in arguments.liberty:
            self.library.read_liberty(path)
        for path in arguments.lef:
            self.library.read_lef(path)
        self.library.settle()
        note(f"library: {len(self.library.masters)} cells from {len(arguments.liberty)} Liberty and "
             f"{len(arguments.lef)} LEF files")
        self.routed = read_def(arguments.def_file, self.library)
        note(f"routed netlist: {len(self.routed.cells)} cells, {len(self.routed.ports)} ports from {arguments.def_file}")
        self.changed = read_verilog(arguments.netlist, self.library)
        note(f"changed netlist: {len(self.changed.cells)} cells, {len(self.changed.ports)} ports from {arguments.netlist}")
        self.gates = []
        self.realized = {}
        self.new_values = {}
        self.new_locations = {}
        self.moves = {}
        self.aliases = {}
        self.net_count = 0
        self.cell_count = 0
        self.excluded = set()
        self.affected = set()
        self.stitches = []
        self.stitched = []

    # Names and places

    def is_spare(self, name):
        """Tell a spare by its name, which the changed netlist never has."""
        prefix = self.arguments.spare_prefix
        if name in self.changed.cells:
            return False
        return name.startswith(prefix) or name.rsplit(".", 1)[-1].startswith(prefix)

    def ignored(self, port):
        return any(fnmatch.fnmatchcase(port, pattern) for pattern in self.arguments.ignore_port)

    def center(self, name):
        cell = self.routed.cells[name]
        master = self.library.master(cell.master)
        return (cell.x + master.width // 2, cell.y + master.height // 2)

    def net_location(self, net):
        if net in self.new_locations:
            return self.new_locations[net]
        driver = self.routed_model.drivers.get(net)
        if driver is None:
            return None
        if driver[0] is None:
            return self.routed.port_places.get(driver[1])
        return self.center(driver[0])

    def fresh_net(self, value, location):
        while True:
            self.net_count += 1
            name = f"eco_net_{self.net_count}"
            if "net:" + name not in self.routed.database_names:
                break
        self.new_values[name] = value
        self.new_locations[name] = location
        if value not in (0, MASK) and value not in self.clock_values:
            self.index.setdefault(value, []).append(name)
        return name

    def fresh_cell(self, prefix="eco_cell"):
        while True:
            self.cell_count += 1
            name = f"{prefix}_{self.cell_count}"
            if name not in self.routed.cells:
                return name

    def value_of(self, net):
        if net in self.new_values:
            return self.new_values[net]
        return self.values.get(net, 0)

    # Matching of the two netlists

    def match(self):
        routed_kinds = {}
        for name, cell in self.routed.cells.items():
            kind = self.library.master(cell.master).kind
            routed_kinds[name] = kind
        changed_kinds = {name: (self.library.master(cell.master).kind if cell.master != "@assign" else "comb")
                         for name, cell in self.changed.cells.items()}
        # A spare that an earlier change order took keeps its name, so only one
        # with every input on a tie cell and no load on its outputs is free
        connections = self.routed.nets()
        tie_nets = {net for net, pins in connections.items()
                    if any(cell is not None and routed_kinds.get(cell) == "tie" for cell, pin in pins)}

        def free(name):
            cell = self.routed.cells[name]
            master = self.library.master(cell.master)
            for pin in master.inputs:
                if pin != master.clock and cell.pins.get(pin) not in tie_nets:
                    return False
            for pin in master.outputs:
                net = cell.pins.get(pin)
                if net is not None and any(other != name for other, _ in connections.get(net, ())):
                    return False
            return True
        named = {name for name in self.routed.cells if self.is_spare(name) and routed_kinds[name] not in ("physical",)}
        self.spares = {name for name in named if routed_kinds[name] == "tie" or free(name)}
        if len(self.spares) != len(named):
            note(f"spares: {len(named) - len(self.spares)} of {len(named)} taken by an earlier change order, "
                 "left as logic")
        routed_flops = {name for name, kind in routed_kinds.items() if kind == "flop" and name not in self.spares}
        changed_flops = {name for name, kind in changed_kinds.items() if kind == "flop"}
        self.register_names = {name: name for name in routed_flops & changed_flops}

        # Match registers whose inferred-kind suffix changed by their RTL name alone
        def stem(name):
            return re.sub(r"\$_[A-Za-z0-9_]+_$", "", name)
        routed_stems = {}
        for name in routed_flops - set(self.register_names):
            routed_stems.setdefault(stem(name), []).append(name)
        changed_stems = {}
        for name in changed_flops - set(self.register_names.values()):
            changed_stems.setdefault(stem(name), []).append(name)
        for key, names in changed_stems.items():
            if len(names) == 1 and len(routed_stems.get(key, [])) == 1:
                self.register_names[routed_stems[key][0]] = names[0]
                note(f"register {routed_stems[key][0]} matches {names[0]} by its RTL name")
        self.changed_registers = {changed: routed for routed, changed in self.register_names.items()}
        self.new_registers = sorted(changed_flops - set(self.changed_registers))
        self.deleted_registers = sorted(routed_flops - set(self.register_names))
        note(f"registers: {len(self.register_names)} matched, {len(self.new_registers)} new, "
             f"{len(self.deleted_registers)} deleted, {sum(routed_kinds[name] == 'flop' for name in self.spares)} spare flops")

        # Stop on clock gates and macros that are not in both netlists
        for kind, label in (("gate", "clock gate"), ("macro", "macro")):
            routed = {name for name, found in routed_kinds.items() if found == kind and name not in self.spares}
            changed = {name for name, found in changed_kinds.items() if found == kind}
            if routed != changed:
                only_changed = sorted(changed - routed)
                only_routed = sorted(routed - changed)
                raise EcoError(f"the change adds or removes a {label} ({', '.join((only_changed + only_routed)[:3])}), "
                               "which needs the clock tree or the floorplan and no change order can follow")
        self.routed_kinds = routed_kinds
        self.changed_kinds = changed_kinds

    def build_models(self):
        held = self.arguments.hold_port
        keys = {routed: changed for routed, changed in self.register_names.items()}
        for name in self.deleted_registers:
            keys[name] = "deleted:" + name
        for name in self.spares:
            keys[name] = "spare:" + name
        self.routed_model = Model(self.routed, held, [port for port in self.routed.ports if self.ignored(port)], keys)
        self.changed_model = Model(self.changed, held, [port for port in self.changed.ports if self.ignored(port)])
        self.routed_values = self.routed_model.simulate(MAP_SEED)
        self.changed_values = self.changed_model.simulate(MAP_SEED)
        self.routed_points = self.routed_model.endpoints(self.routed_values)
        self.changed_points = self.changed_model.endpoints(self.changed_values)
        undriven = [net for net, loads in self.changed_model.loads.items()
                    if net not in self.changed_model.drivers and not net.startswith("@constant")]
        if undriven:
            raise EcoError(f"the changed netlist has {len(undriven)} loaded nets without a driver, for example {undriven[0]}")

    def compare(self):
        self.changed_keys = []
        new_keys = {f"{kind}:{name}" for name in self.new_registers for kind in ("next", "clock")}
        for key, value in self.changed_points.items():
            if key in new_keys:
                continue
            if key not in self.routed_points:
                raise EcoError(f"{key} of the changed netlist has no counterpart in the routed netlist")
            if self.routed_points[key] != value:
                if key.startswith("clock:"):
                    raise EcoError(f"register {key[6:]} changes its clock, a clock-domain change that the "
                                   "change order cannot follow")
                self.changed_keys.append(key)
        kinds = {}
        for key in self.changed_keys:
            kinds[key.split(":")[0]] = kinds.get(key.split(":")[0], 0) + 1
        note(f"compared {len(self.changed_points)} points: {len(self.changed_keys)} changed "
             f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items())) or 'none'})")

    # Index of the routed nets by value

    def build_index(self, model=None, values=None):
        model = model or self.routed_model
        self.values = values or self.routed_values
        clock_values = set()
        for name, kind in model.kinds.items():
            cell = model.netlist.cells[name]
            master = self.library.master(cell.master)
            pins = [master.clock] if kind == "flop" else (["CLK"] if kind == "gate" else [])
            for pin in pins:
                value = self.values.get(cell.pins.get(pin))
                if value is not None:
                    clock_values.update((value, value ^ MASK))
        self.clock_values = clock_values
        self.port_nets = {net for direction, net in self.routed.ports.values() if net is not None}

        # Leave out the nets that a held port reaches, whose values hide it
        held = set()
        stack = [net for port, (direction, net) in model.netlist.ports.items() if port in self.arguments.hold_port]
        while stack:
            net = stack.pop()
            if net is None or net in held:
                continue
            held.add(net)
            for load, pin in model.loads.get(net, ()):
                if load is not None and model.kinds.get(load) == "comb":
                    cell = model.netlist.cells[load]
                    stack.extend(cell.pins.get(output) for output in self.library.master(cell.master).outputs)
        self.index = {}
        self.ties = {0: [], MASK: []}
        for net, (driver, pin) in model.drivers.items():
            value = self.values.get(net, 0)
            if driver is not None and model.kinds.get(driver) == "tie":
                if driver not in self.changed.cells:
                    self.ties[value].append(net)
                continue
            if driver is not None and driver in self.spares:
                continue
            if net in held:
                continue
            if value in (0, MASK) or value in clock_values:
                continue
            self.index.setdefault(value, []).append(net)

    def lookup(self, value, near):
        """Return the nearest net with a value, a port's own net only where no buffer of it has the value.
        A net of dead logic serves where its cells can be kept as they are, which revives them."""
        candidates = [net for net in self.index.get(value, ())
                      if net not in self.excluded and (net not in self.affected or self.revivable(net))]
        if not candidates:
            return None
        found = min(candidates, key=lambda net: (net in self.port_nets, distance(self.net_location(net), near)))
        if found in self.affected:
            self.revive(found)
        return found

    def dead_driver(self, net):
        driver = self.routed_model.drivers.get(net)
        if driver is None or driver[0] is None or driver[0] not in getattr(self, "dead_set", ()):
            return None
        return driver[0]

    def revivable(self, net, seen=None):
        """Tell whether a net of dead logic can keep its value: its dead fan-in is unused by the patch."""
        if net not in getattr(self, "dead_nets", ()):
            return False
        seen = set() if seen is None else seen
        name = self.dead_driver(net)
        if name is None or name in seen:
            return name is not None
        if name in getattr(self, "used_cells", ()):
            return False
        seen.add(name)
        cell = self.routed.cells[name]
        for pin in self.library.master(cell.master).inputs:
            source = cell.pins.get(pin)
            if source in self.affected and not self.revivable(source, seen):
                return False
        return True

    def revive(self, net):
        """Keep the dead cells behind a net as they are, off the pools of freed logic."""
        stack = [net]
        while stack:
            current = stack.pop()
            name = self.dead_driver(current)
            if name is None:
                continue
            self.dead_set.discard(name)
            if name in self.dead:
                self.dead.remove(name)
            for cells in getattr(self, "spare_classes", {}).values():
                if name in cells:
                    cells.remove(name)
            cell = self.routed.cells[name]
            master = self.library.master(cell.master)
            for pin in master.outputs:
                output = cell.pins.get(pin)
                self.affected.discard(output)
                self.dead_nets.discard(output)
            stack.extend(cell.pins.get(pin) for pin in master.inputs)
            note(f"dead cell {name} kept, as its output serves the patch")

    def mark_affected(self, cell_names):
        """Add the nets downstream of these cells' outputs, whose values a move or a rewire changes."""
        model = self.routed_model
        stack = []
        for cell_name in cell_names:
            if cell_name is None or cell_name.startswith("@") or model.kinds.get(cell_name) != "comb":
                continue
            cell = model.netlist.cells[cell_name]
            stack.extend(cell.pins.get(pin) for pin in self.library.master(cell.master).outputs)
        while stack:
            net = stack.pop()
            if net is None or net in self.affected:
                continue
            self.affected.add(net)
            for load, _ in model.loads.get(net, ()):
                if load is not None and model.kinds.get(load) == "comb":
                    cell = model.netlist.cells[load]
                    stack.extend(cell.pins.get(pin) for pin in self.library.master(cell.master).outputs)

    # Realization of the changed cones on the routed netlist

    def output_net(self, cell_name, pin, value):
        """Return the routed net on an output pin, giving an open pin a new net."""
        net = self.routed.cells[cell_name].pins.get(pin)
        if net is None:
            key = (cell_name, pin)
            if key not in self.moves:
                self.moves[key] = self.fresh_net(value, self.center(cell_name))
            net = self.moves[key]
        return net

    def tie(self, value, near, name=None):
        if name is not None and name in self.routed.cells and self.routed_kinds.get(name) == "tie":
            master = self.library.master(self.routed.cells[name].master)
            pin = master.outputs[0]
            if master.evaluate(pin, [], MASK) == value:
                return self.output_net(name, pin, value)
        if name is not None and any(fnmatch.fnmatchcase(name, pattern) for pattern in self.arguments.named_ties):
            raise EcoError(f"tie cell {name} of the changed netlist is not in the layout, so its load cannot "
                           "move to it: a revision bit needs both cells of its pair")
        candidates = self.ties[value]
        if candidates:
            best = min(candidates, key=lambda net: distance(self.net_location(net), near))
            if self.mode == "metal" or distance(self.net_location(best), near) <= self.arguments.tie_reach * 1000:
                return best
        if self.mode == "metal":
            raise EcoError(f"no tie cell of value {int(value == MASK)} for a metal-only change")
        master = self.arguments.tie_high if value else self.arguments.tie_low
        gate = NewGate(self.fresh_cell(), "tie", master, near=near, how="new")
        self.gates.append(gate)
        net = self.fresh_net(value, near)
        gate.outputs[self.library.master(master).outputs[0]] = net
        self.ties[value].append(net)
        return net

    def realize(self, net, near):
        if net in self.realized and self.realized[net] not in self.excluded and self.realized[net] not in self.affected:
            return self.realized[net]
        model = self.changed_model
        value = self.changed_values.get(net, 0)
        if net.startswith("@constant"):
            result = self.tie(value, near)
            self.realized[net] = result
            return result
        driver = model.drivers.get(net)
        if driver is None:
            raise EcoError(f"net {net} of the changed netlist has no driver")
        cell_name, pin = driver
        if cell_name is None:
            if pin not in self.routed.ports or self.routed.ports[pin][1] is None:
                raise EcoError(f"port {pin} of the changed netlist has no net in the routed netlist")
            result = self.lookup(value, near) or self.routed.ports[pin][1]
        else:
            kind = model.kinds[cell_name]
            cell = self.changed.cells[cell_name]
            if kind == "tie":
                result = self.tie(value, near, cell_name)
            elif kind == "flop":
                if cell_name in self.changed_registers:
                    result = self.output_net(self.changed_registers[cell_name], pin, value)
                else:
                    result = self.new_register(cell_name).outputs[pin]
            elif kind in ("macro", "gate"):
                result = self.output_net(cell_name, pin, value)
            else:
                result = self.realize_logic(cell, pin, value, near)
        self.realized[net] = result
        return result

    def realize_logic(self, cell, pin, value, near):
        if value in (0, MASK):
            return self.tie(value, near)
        found = self.lookup(value, near)
        if found is not None:
            return found
        if cell.master == "@assign":
            return self.realize(cell.pins["A"], near)
        master = self.library.master(cell.master)
        if len(master.inputs) == 1 and len(master.outputs) == 1:
            source = self.realize(cell.pins[master.inputs[0]], near)
            if master.functions[pin] == ("var", master.inputs[0]):
                return source
            return self.invert(source, near, cell.master, cell.name)
        complement = self.lookup(value ^ MASK, near)
        if complement is not None and not all(self.available(cell.pins.get(input_pin)) for input_pin in master.inputs):
            return self.invert(complement, near)
        inputs = {}
        for input_pin in master.inputs:
            if cell.pins.get(input_pin) is None:
                raise EcoError(f"input {input_pin} of {cell.name} in the changed netlist is open")
            inputs[input_pin] = self.realize(cell.pins[input_pin], near)
        gate = NewGate(self.fresh_cell(), "gate", cell.master, inputs, near=near, source=cell.name)
        self.gates.append(gate)
        result = None
        for output_pin in master.outputs:
            changed_net = cell.pins.get(output_pin)
            if changed_net is None:
                continue
            new = self.fresh_net(self.changed_values.get(changed_net, 0), near)
            gate.outputs[output_pin] = new
            self.realized[changed_net] = new
            if output_pin == pin:
                result = new
        return result

    def available(self, net):
        if net is None:
            return False
        if net in self.realized:
            return True
        driver = self.changed_model.drivers.get(net)
        if driver is None or driver[0] is None:
            return True
        if self.changed_model.kinds[driver[0]] != "comb":
            return True
        return self.changed_values.get(net, 0) in self.index

    def invert(self, net, near, master=None, source=""):
        value = self.value_of(net) ^ MASK
        found = self.lookup(value, near)
        if found is not None:
            return found
        master = master or self.arguments.inverter
        gate = NewGate(self.fresh_cell(), "gate", master, near=near, source=source)
        library_master = self.library.master(master)
        gate.inputs[library_master.inputs[0]] = net
        gate.outputs[library_master.outputs[0]] = self.fresh_net(value, near)
        self.gates.append(gate)
        return gate.outputs[library_master.outputs[0]]

    def new_register(self, name):
        for gate in self.registers:
            if gate.source == name:
                return gate
        cell = self.changed.cells[name]
        master = self.library.master(cell.master)
        gate = NewGate(database_name(name), "flop", self.scan_twin(cell.master), source=name)
        for pin in master.outputs:
            changed_net = cell.pins.get(pin)
            if changed_net is not None:
                gate.outputs[pin] = self.fresh_net(self.changed_values.get(changed_net, 0), None)
                self.realized[changed_net] = gate.outputs[pin]
        gate.clock_value = self.changed_values.get(cell.pins.get(master.clock), 0)
        self.registers.append(gate)
        self.gates.append(gate)
        return gate

    def scan_twin(self, master_name):
        found = re.match(r"^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$", master_name)
        twin = f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}" if found else self.arguments.spare_flop
        return twin if twin in self.library.masters else self.arguments.spare_flop

    def realize_all(self):
        self.registers = []
        failing = list(self.changed_keys)
        rounds = 0
        while failing and rounds < self.arguments.rounds:
            rounds += 1
            fix = self.best_fix(failing)
            if fix is None:
                break
            score, cell_name, pin, source, inverted, changed_nets, covered = fix
            if cell_name == "@net":
                loads = list(self.model.loads.get(pin, ()))
                near = centroid([self.point_place(load, load_pin) for load, load_pin in loads])
            else:
                loads = [(cell_name, pin)]
                near = self.point_place(cell_name, pin)
            # A net whose loads all move keeps its own value, and may feed the
            # new logic, which keeps a port's input buffer in the path
            self.excluded = changed_nets - {pin} if cell_name == "@net" else changed_nets
            target = self.realize(source, near)
            if inverted:
                target = self.invert(target, near)
            self.excluded = set()
            if target in changed_nets:
                break
            for load, load_pin in loads:
                if load is not None and load.startswith("@"):
                    next(gate for gate in self.gates if "@" + gate.name == load).inputs[load_pin] = target
                else:
                    self.moves[(load, load_pin)] = target
            # Keep later lookups off the nets that this move changes, or a
            # later cone could read its own output
            self.mark_affected(load for load, _ in loads)
            left = self.resimulate()
            where = f"the loads of net {pin}" if cell_name == "@net" else f"{cell_name or 'port'}/{pin}"
            note(f"fix {rounds}: {where} onto the value of {source}"
                 f"{' inverted' if inverted else ''}, {len(failing) - len(left)} points fixed, {len(left)} left")
            if len(left) >= len(failing):
                failing = left
                break
            failing = left
        for key in failing:
            self.copy_cone(key)
        if failing:
            note(f"cones copied for {len(failing)} points")

        # Place each new register by its loads, then build its next-state cone
        while True:
            pending = [gate for gate in self.registers if gate.near is None]
            if not pending:
                break
            progress = False
            for gate in pending:
                near = centroid(self.load_points(gate))
                if near is None:
                    continue
                self.place_register(gate, near)
                progress = True
            if not progress:
                gate = pending[0]
                self.place_register(gate, None)
        count = len(self.gates) - len(self.registers)
        note(f"cones realized: {len(self.moves)} pins to reconnect, {count} cells to build, "
             f"{len(self.registers)} new registers")

    def point_place(self, cell_name, pin):
        if cell_name is None:
            return self.routed.port_places.get(pin)
        if cell_name.startswith("@"):
            for gate in self.gates:
                if "@" + gate.name == cell_name:
                    return gate.near
            return None
        return self.center(cell_name)

    def copy_cone(self, key):
        kind, _, rest = key.partition(":")
        if kind == "port":
            near = self.routed.port_places.get(rest)
            self.moves[(None, rest)] = self.realize(self.changed.ports[rest][1], near)
            return
        if kind == "pin":
            cell_name, _, pin = rest.rpartition("/")
            pairs = [(cell_name, pin, cell_name)]
        else:
            changed_cell = self.changed.cells[rest]
            routed_name = self.changed_registers[rest]
            master = self.library.master(changed_cell.master)
            pairs = [(rest, pin, routed_name) for pin in master.inputs if pin != master.clock]
        for changed_name, pin, routed_name in pairs:
            routed_cell = self.routed.cells[routed_name]
            if pin not in self.library.master(routed_cell.master).inputs:
                raise EcoError(f"{routed_name} has no pin {pin}, which {changed_name} uses")
            changed_net = self.changed.cells[changed_name].pins.get(pin)
            if changed_net is None:
                raise EcoError(f"pin {pin} of {changed_name} is open in the changed netlist")
            self.moves[(routed_name, pin)] = self.realize(changed_net, self.center(routed_name))
            self.mark_affected([routed_name])

    # Rectification at single pins
    # A pin of the failing cones is forced to 0 and to 1 in turn. Where each
    # draw leaves every point that the pin reaches right under one of the two,
    # the pin needs one value, with the draws where both serve left free, and
    # a net of the changed netlist that has it can take the pin over.

    def current_netlist(self):
        netlist = type(self.routed)(self.library)
        netlist.cells = {name: Cell(name, cell.master, dict(cell.pins)) for name, cell in self.routed.cells.items()}
        netlist.ports = dict(self.routed.ports)
        keys = dict(self.routed_model.register_keys)
        for gate in self.gates:
            name = "@" + gate.name
            pins = {pin: self.resolve(net) for pin, net in {**gate.inputs, **gate.outputs}.items()}
            netlist.cells[name] = Cell(name, gate.master, pins)
            if gate.kind == "flop":
                keys[name] = gate.source
        for (cell_name, pin), net in self.moves.items():
            if cell_name is None:
                netlist.ports[pin] = (netlist.ports[pin][0], net)
            else:
                netlist.cells[cell_name].pins[pin] = net
        return netlist, keys

    def resimulate(self):
        netlist, keys = self.current_netlist()
        model = Model(netlist, self.arguments.hold_port, [port for port in netlist.ports if self.ignored(port)], keys)
        values = model.simulate(MAP_SEED)
        values.update({net: value for net, value in self.new_values.items() if net not in values})
        self.model = model
        self.build_index(model, values)
        for changed_net, routed_net in list(self.realized.items()):
            if self.value_of(routed_net) != self.changed_values.get(changed_net, 0):
                del self.realized[changed_net]
        points = model.endpoints(values)
        new_keys = {f"{kind}:{name}" for name in self.new_registers for kind in ("next", "clock")}
        wrong = [key for key, value in self.changed_points.items() if key not in new_keys and points.get(key) != value]
        broken = [key for key in wrong if key not in self.changed_keys]
        if broken:
            raise EcoError(f"a fix changed {broken[0]}, which the change leaves alone")
        return wrong

    def point_pins(self, key):
        kind, _, rest = key.partition(":")
        if kind == "port":
            return [(None, rest)]
        if kind == "pin":
            cell_name, _, pin = rest.rpartition("/")
            return [(cell_name, pin)]
        master = self.library.master(self.changed.cells[rest].master)
        return [(self.changed_registers[rest], pin) for pin in master.inputs if pin != master.clock]

    def forced_points(self, cell_name, pin, forced):
        """Return the points that a pin, or a whole net where the cell is '@net', reaches, with
        their values when it is forced, and the nets that it changes."""
        model = self.model
        cells = model.netlist.cells
        values = self.values
        overlay = {}
        points = {}
        heap = []
        queued = set()
        count = 0
        if cell_name is None:
            return {"port:" + pin: forced}, overlay
        if cell_name == "@net":
            overlay[pin] = forced
            reached = []
            for load, load_pin in model.loads.get(pin, ()):
                if load is None:
                    if not self.ignored(load_pin):
                        points["port:" + load_pin] = forced
                elif load not in queued:
                    queued.add(load)
                    reached.append((load, {}))
        else:
            reached = [(cell_name, {pin: forced})]
        while True:
            for name, override in reached:
                kind = model.kinds.get(name)
                cell = cells[name]
                master = self.library.master(cell.master)

                def value(input_pin):
                    if input_pin in override:
                        return override[input_pin]
                    net = cell.pins.get(input_pin)
                    return overlay.get(net, values.get(net, 0))
                if kind == "flop":
                    arguments = [value(input_pin) for input_pin in master.inputs] + [0, 0]
                    points["next:" + model.register_key(name)] = master.evaluate("next_state", arguments, MASK)
                    points["clock:" + model.register_key(name)] = value(master.clock)
                elif kind in ("macro", "gate"):
                    for input_pin in master.inputs:
                        points[f"pin:{name}/{input_pin}"] = value(input_pin)
                elif kind == "comb":
                    arguments = [value(input_pin) for input_pin in master.inputs]
                    for output_pin in master.outputs:
                        net = cell.pins.get(output_pin)
                        if net is None:
                            continue
                        result = master.evaluate(output_pin, arguments, MASK)
                        if result != overlay.get(net, values.get(net, 0)):
                            overlay[net] = result
                            for load, load_pin in model.loads.get(net, ()):
                                if load is None:
                                    if not self.ignored(load_pin):
                                        points["port:" + load_pin] = result
                                elif load not in queued:
                                    queued.add(load)
                                    heap.append((self.order_index.get(load, -1), load))
            if not heap:
                break
            count += 1
            if count > self.arguments.cone_limit:
                return None, None
            heap.sort(reverse=True)
            order, name = heap.pop()
            queued.discard(name)
            reached = [(name, {})]
        return points, overlay

    def pin_requirement(self, cell_name, pin, failing):
        zero, overlay_zero = self.forced_points(cell_name, pin, 0)
        if zero is None:
            return None
        one, overlay_one = self.forced_points(cell_name, pin, MASK)
        if one is None:
            return None
        allowed_zero = allowed_one = MASK
        for key in set(zero) | set(one):
            target = self.changed_points.get(key)
            if target is None:
                continue
            current = self.current_points.get(key, 0)
            allowed_zero &= ~(zero.get(key, current) ^ target) & MASK
            allowed_one &= ~(one.get(key, current) ^ target) & MASK
        if allowed_zero | allowed_one != MASK:
            return None
        covered = [key for key in failing if key in zero or key in one]
        if not covered:
            return None
        return (allowed_zero & ~allowed_one & MASK, allowed_one & ~allowed_zero & MASK,
                covered, set(overlay_zero) | set(overlay_one))

    def estimate(self, net, memo):
        """Count the cells that realizing a net of the changed netlist would build."""
        if net in memo:
            return memo[net]
        if net.startswith("@constant"):
            return 0.5
        memo[net] = 50
        model = self.changed_model
        driver = model.drivers.get(net)
        value = self.changed_values.get(net, 0)
        cost = 0
        if value in (0, MASK):
            # Take a tie cell of the same name, as a revision bit's, before any other constant
            named = driver is not None and driver[0] in self.routed.cells and model.kinds.get(driver[0]) == "tie"
            cost = 0 if named else 0.5
        elif net in self.realized or driver is None or driver[0] is None:
            cost = 0
        else:
            kind = model.kinds[driver[0]]
            cell = self.changed.cells[driver[0]]
            if kind == "flop" and driver[0] not in self.changed_registers:
                master = self.library.master(cell.master)
                cost = 1 + sum(self.estimate(cell.pins[pin], memo) for pin in master.inputs
                               if pin != master.clock and cell.pins.get(pin))
            elif kind != "comb" or value in self.index:
                cost = 0
            elif cell.master == "@assign":
                cost = self.estimate(cell.pins["A"], memo)
            else:
                master = self.library.master(cell.master)
                inputs = [cell.pins[pin] for pin in master.inputs if cell.pins.get(pin)]
                if len(master.inputs) == 1 and master.functions[driver[1]] == ("var", master.inputs[0]):
                    cost = self.estimate(inputs[0], memo)
                elif value ^ MASK in self.index:
                    cost = 1
                else:
                    cost = 1 + sum(self.estimate(input_net, memo) for input_net in inputs)
        memo[net] = cost
        return cost

    def changed_cone(self, failing):
        """Return the nets of the changed netlist in the fan-in of the failing points."""
        model = self.changed_model
        stack = []
        for key in failing:
            kind, _, rest = key.partition(":")
            if kind == "port":
                stack.append(self.changed.ports[rest][1])
            elif kind == "pin":
                cell_name, _, pin = rest.rpartition("/")
                stack.append(self.changed.cells[cell_name].pins.get(pin))
            else:
                cell = self.changed.cells[rest]
                master = self.library.master(cell.master)
                stack.extend(cell.pins.get(pin) for pin in master.inputs if pin != master.clock)
        nets = set()
        while stack and len(nets) < self.arguments.cone_limit:
            net = stack.pop()
            if net is None or net in nets:
                continue
            nets.add(net)
            driver = model.drivers.get(net)
            if driver is None or driver[0] is None:
                continue
            kind = model.kinds[driver[0]]
            cell = self.changed.cells[driver[0]]
            if kind == "comb":
                master = self.library.master(cell.master) if cell.master != "@assign" else None
                stack.extend(cell.pins.get(pin) for pin in (master.inputs if master else ["A"]))
            elif kind == "flop" and driver[0] not in self.changed_registers:
                master = self.library.master(cell.master)
                stack.extend(cell.pins.get(pin) for pin in master.inputs if pin != master.clock)
        return sorted(nets)

    def candidate_pins(self, failing):
        """Return the pins and nets of the failing cones with their depth, from the points back."""
        model = self.model
        pins = []
        seen = set()
        frontier = []
        for key in failing:
            for cell_name, pin in self.point_pins(key):
                pins.append((cell_name, pin, 0))
                if cell_name is None:
                    frontier.append(self.model.netlist.ports[pin][1])
                else:
                    frontier.append(self.model.netlist.cells[cell_name].pins.get(pin))
        for depth in range(1, self.arguments.depth + 1):
            next_frontier = []
            for net in frontier:
                driver = model.drivers.get(net)
                if driver is None or driver[0] is None or driver[0] in seen:
                    continue
                name = driver[0]
                if model.kinds.get(name) != "comb" or name.startswith("@"):
                    continue
                seen.add(name)
                cell = model.netlist.cells[name]
                for pin in self.library.master(cell.master).inputs:
                    pins.append((name, pin, depth))
                    next_frontier.append(cell.pins.get(pin))
                    if cell.pins.get(pin) is not None:
                        pins.append(("@net", cell.pins[pin], depth))
            frontier = next_frontier
        return list(dict.fromkeys(pins))

    def best_fix(self, failing):
        if not hasattr(self, "model"):
            self.model = self.routed_model
        self.order_index = {name: index for index, name in enumerate(self.model.order)}
        self.current_points = self.model.endpoints(self.values)
        sources = [(net, self.changed_values.get(net, 0)) for net in self.changed_cone(failing)]
        memo = {}
        best = None
        # Prefer the most points, then the fewest new cells, then a fix nearest the
        # points, which leaves more of the shared logic and its buffering alone
        for cell_name, pin, depth in self.candidate_pins(failing):
            requirement = self.pin_requirement(cell_name, pin, failing)
            if requirement is None:
                continue
            must_zero, must_one, covered, changed_nets = requirement
            if best is not None and len(covered) < -best[0][0]:
                continue
            moves = len(self.model.loads.get(pin, ())) if cell_name == "@net" else 1
            # Move a port itself last, as that loses its buffer
            if cell_name is None:
                depth = self.arguments.depth + 1
            # Tie a pin that a constant serves, rather than borrow a signal that is
            # constant only where the pin counts
            options = sources
            if must_one == 0 or must_zero == 0:
                constant = 0 if must_one == 0 else MASK
                options = [(net, value) for net, value in sources if value == constant]
                options.append((f"@constant{int(constant == MASK)}", constant))
            for net, value in options:
                for inverted, candidate in ((False, value), (True, value ^ MASK)):
                    if candidate & must_zero or candidate & must_one != must_one:
                        continue
                    cost = self.estimate(net, memo) + (1 if inverted else 0)
                    score = (-len(covered), cost, depth, moves)
                    if best is None or score < best[0]:
                        best = (score, cell_name, pin, net, inverted, changed_nets, covered)
        return best

    def load_points(self, gate):
        points = []
        outputs = set(gate.outputs.values())
        for (cell_name, pin), net in self.moves.items():
            if net in outputs:
                points.append(self.center(cell_name) if cell_name is not None else self.routed.port_places.get(pin))
        for other in self.gates:
            if other is not gate and outputs & set(other.inputs.values()) and other.near is not None:
                points.append(other.near)
        return points

    def place_register(self, gate, near):
        cell = self.changed.cells[gate.source]
        master = self.library.master(cell.master)
        gate.near = near
        for pin in master.inputs:
            if pin == master.clock:
                continue
            if cell.pins.get(pin) is None:
                raise EcoError(f"pin {pin} of new register {gate.source} is open")
            gate.inputs[pin] = self.realize(cell.pins[pin], near)
        if gate.near is None:
            gate.near = centroid([self.net_location(net) for net in gate.inputs.values()])
        for net in gate.outputs.values():
            self.new_locations[net] = gate.near

    # Dead logic

    def live_cells(self, cells, removed=()):
        """Return the cells whose outputs reach a register, macro, clock gate or output port.
        Of a register to be removed only the scan input counts, as its scan chain is joined across it."""
        drivers = {}
        for name, cell in cells.items():
            master = self.library.master(cell.master) if cell.master != "@assign" else None
            outputs = master.outputs if master else ["Y"]
            for pin in outputs:
                if cell.pins.get(pin) is not None:
                    drivers[cell.pins[pin]] = name
        stack = []
        for name, cell in cells.items():
            kind = self.library.master(cell.master).kind
            if kind in ("flop", "macro", "gate") and name not in self.spares:
                if name in removed:
                    stack.append(cell.pins.get("SI"))
                else:
                    stack.extend(net for net in cell.pins.values() if net is not None)
        stack.extend(net for port, (direction, net) in self.ports_now.items() if direction == "output" and net)
        live = set()
        while stack:
            net = stack.pop()
            name = drivers.get(net)
            if name is None or name in live:
                continue
            live.add(name)
            cell = cells[name]
            kind = self.library.master(cell.master).kind
            if kind in ("comb", "tie"):
                master = self.library.master(cell.master)
                stack.extend(cell.pins[pin] for pin in master.inputs if cell.pins.get(pin) is not None)
        return live

    def find_dead(self):
        self.ports_now = dict(self.routed.ports)
        before = self.live_cells(self.routed.cells)
        cells = {name: Cell(name, cell.master, dict(cell.pins)) for name, cell in self.routed.cells.items()}
        for (cell_name, pin), net in self.moves.items():
            if cell_name is None:
                self.ports_now[pin] = (self.ports_now[pin][0], net)
            else:
                cells[cell_name].pins[pin] = net
        for gate in self.gates:
            cells["@" + gate.name] = Cell("@" + gate.name, gate.master, {**gate.inputs, **gate.outputs})
        removed = set(self.deleted_registers) if self.mode == "all" else set()
        after = self.live_cells(cells, removed)
        self.dead = sorted(name for name in before - after if name in self.routed.cells
                           and self.routed_kinds[name] == "comb" and name not in self.spares)
        self.dead_set = set(self.dead)
        affected_before = set(self.affected)
        self.mark_affected(self.dead)
        self.dead_nets = self.affected - affected_before
        note(f"dead logic: {len(self.dead)} cells that feed only the changed points")

    # Mapping onto cells

    def pin_maps(self, gate_master, cell_master, used_outputs):
        """Return the ways of mapping a gate's pins onto a cell's pins that keep each used output's function."""
        key = (gate_master, cell_master, tuple(sorted(used_outputs)))
        if key in self._pin_map_cache:
            return self._pin_map_cache[key]
        first = self.library.master(gate_master)
        second = self.library.master(cell_master)
        maps = []
        if first.kind == second.kind == "comb" and len(first.inputs) == len(second.inputs) and \
                len(used_outputs) <= len(second.outputs):
            count = len(first.inputs)
            if count <= 5:
                orders = itertools.permutations(second.inputs)
            elif sorted(first.inputs) == sorted(second.inputs):
                orders = [tuple(first.inputs)]
            else:
                orders = []
            tables = {pin: second.truth_table(pin) for pin in second.outputs}
            for order in orders:
                input_map = dict(zip(first.inputs, order))
                output_map = {}
                for pin in used_outputs:
                    wanted = self.permuted_table(first, pin, [second.inputs.index(input_map[name]) for name in first.inputs])
                    for other, table in tables.items():
                        if table == wanted and other not in output_map.values():
                            output_map[pin] = other
                            break
                    else:
                        break
                else:
                    maps.append((input_map, output_map))
        self._pin_map_cache[key] = maps
        return maps

    def permuted_table(self, master, pin, positions):
        """Truth table of a gate output over the inputs of another cell, gate input i sitting at positions[i]."""
        count = len(master.inputs)
        table = master.truth_table(pin)
        result = 0
        for row in range(1 << count):
            source = 0
            for index, position in enumerate(positions):
                if row >> position & 1:
                    source |= 1 << index
            if table >> source & 1:
                result |= 1 << row
        return result

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise EcoError(f"net {net} stands for itself in the patch")
            seen.add(net)
            net = self.aliases[net]
        return net

    def keeps(self, current, wanted):
        """Tell whether a pin may stay on its net: the net carries the wanted value and its driver stays."""
        if current is None:
            return False
        wanted = self.resolve(wanted)
        if current == wanted:
            return True
        if current in self.new_values or self.value_of(current) != self.value_of(wanted):
            return False
        driver = self.routed_model.drivers.get(current)
        return driver is not None and driver[0] not in self.dead_set

    def gate_loads(self, gate):
        outputs = set(gate.outputs.values())
        return [key for key, net in self.moves.items() if net in outputs]

    def best_existing(self, gate, pool):
        """Choose a cell of the pool for a gate: most connections kept, then nearest, within reach."""
        best = None
        used_outputs = list(gate.outputs)
        loads = self.gate_loads(gate)
        for name in pool:
            if name in self.used_cells:
                continue
            cell = self.routed.cells[name]
            place = self.center(name)
            gap = distance(place, gate.near)
            if gate.near is not None and gap > self.reach:
                continue
            for input_map, output_map in self.pin_maps(gate.master, cell.master, used_outputs):
                kept = sum(self.keeps(cell.pins.get(input_map[pin]), net) for pin, net in gate.inputs.items())
                for pin, net in gate.outputs.items():
                    existing = cell.pins.get(output_map[pin])
                    kept += sum(1 for key in loads if self.moves[key] == net and existing is not None and
                                (key[0] is not None and self.routed.cells[key[0]].pins.get(key[1]) == existing))
                score = (-kept, gap)
                if best is None or score < best[0]:
                    best = (score, name, input_map, output_map)
        return best

    def map_cells(self):
        self.used_cells = set()
        self._pin_map_cache = {}
        spares_by_kind = {"comb": [], "flop": [], "tie": []}
        for name in sorted(self.spares):
            kind = self.routed_kinds[name]
            if kind in spares_by_kind:
                spares_by_kind[kind].append(name)
        self.spare_pool = spares_by_kind
        mapped = []
        for gate in list(self.gates):
            if gate.kind == "flop":
                self.map_register(gate)
                mapped.append(gate)
                continue
            if gate.kind == "tie":
                gate.how = "new"
                mapped.append(gate)
                continue
            choice = self.best_existing(gate, self.dead)
            if choice is not None:
                self.take(gate, choice, "rewired")
                mapped.append(gate)
                continue
            if self.mode == "all":
                gate.how = "new"
                mapped.append(gate)
                continue
            choice = self.best_existing(gate, spares_by_kind["comb"])
            if choice is not None:
                self.take(gate, choice, "spare")
                mapped.append(gate)
                continue
            mapped.extend(self.decompose(gate))
        self.gates = mapped
        self.prune()
        counts = {}
        for gate in self.gates:
            counts[gate.how] = counts.get(gate.how, 0) + 1
        note("cells: " + ", ".join(f"{count} {how}" for how, count in sorted(counts.items())))

    def prune(self):
        """Drop built gates whose outputs nothing reads, and free their cells."""
        while True:
            used = {self.resolve(net) for net in self.moves.values()}
            for gate in self.gates:
                used.update(self.resolve(net) for net in gate.inputs.values() if net is not None)
            unused = [gate for gate in self.gates if gate.kind == "gate"
                      and not any(self.resolve(net) in used for net in gate.outputs.values())]
            if not unused:
                return
            for gate in unused:
                self.gates.remove(gate)
                if gate.cell is not None:
                    self.used_cells.discard(gate.cell)
                note(f"{gate.cell or gate.master} dropped: nothing reads its output")

    def take(self, gate, choice, how):
        score, name, input_map, output_map = choice
        gate.cell = name
        gate.pin_map = {**input_map, **output_map}
        gate.how = how
        self.used_cells.add(name)
        cell = self.routed.cells[name]
        for pin, net in gate.outputs.items():
            existing = cell.pins.get(output_map[pin])
            if existing is not None:
                self.aliases[net] = existing

    def map_register(self, gate):
        if self.mode == "all":
            gate.how = "new"
        else:
            pool = [name for name in self.spare_pool["flop"] if name not in self.used_cells]
            if not pool:
                raise EcoError(f"no spare flop for new register {gate.source}: a metal-only change needs one")
            best = min(pool, key=lambda name: distance(self.center(name), gate.near))
            gap = distance(self.center(best), gate.near)
            if gate.near is not None and gap > self.reach:
                raise EcoError(f"no spare flop within {self.reach / 1000:.0f} um of new register {gate.source}: "
                               f"the nearest, {best}, is {gap / 1000:.1f} um away")
            spare = self.routed.cells[best]
            master = self.library.master(spare.master)
            for pin in ("SE", "SI"):
                if pin in master.inputs and self.routed_values.get(spare.pins.get(pin), 1) != 0:
                    raise EcoError(f"spare flop {best} has {pin} not tied low")
            wanted = self.library.master(self.changed.cells[gate.source].master)
            if set(wanted.inputs) - set(master.inputs) or set(gate.outputs) - set(master.outputs):
                raise EcoError(f"spare flop {best} ({spare.master}) lacks pins of {gate.source}")
            gate.cell = best
            gate.how = "spare"
            gate.pin_map = {pin: pin for pin in list(gate.inputs) + list(gate.outputs) + [master.clock]}
            self.used_cells.add(best)
            for pin, net in gate.outputs.items():
                existing = spare.pins.get(pin)
                if existing is not None:
                    self.aliases[net] = existing
        place = self.center(gate.cell) if gate.cell else gate.near
        candidates = [name for name, kind in self.routed_model.kinds.items()
                      if kind == "flop" and name not in self.spares
                      and self.routed_values.get(self.routed.cells[name].pins.get(
                          self.library.master(self.routed.cells[name].master).clock)) == gate.clock_value]
        if not candidates:
            raise EcoError(f"new register {gate.source} is clocked by a clock that no routed register has, "
                           "a clock-domain change that the change order cannot follow")
        nearest = min(candidates, key=lambda name: distance(self.center(name), place))
        clock_pin = self.library.master(self.routed.cells[nearest].master).clock
        gate.inputs[self.library.master(gate.master).clock] = self.routed.cells[nearest].pins[clock_pin]
        gate.clock_net = self.routed.cells[nearest].pins[clock_pin]
        gate.clock_register = nearest

    # Decomposition onto the spares' functions

    primitive_tables = {
        "INV": (1, 0b01), "BUF": (1, 0b10),
        "AND2": (2, 0b1000), "NAND2": (2, 0b0111), "OR2": (2, 0b1110), "NOR2": (2, 0b0001),
        "XOR2": (2, 0b0110), "XNOR2": (2, 0b1001),
    }

    def primitive_class(self, master_name):
        master = self.library.master(master_name)
        if master.kind != "comb" or len(master.outputs) != 1:
            return None
        for name, (count, table) in self.primitive_tables.items():
            if len(master.inputs) == count and master.truth_table(master.outputs[0]) == table:
                return name
        return None

    def decompose(self, gate):
        """Build a gate from the spares' two-input functions, reusing routed nets where they exist."""
        if not hasattr(self, "spare_classes"):
            self.spare_classes = {}
            for name in self.spare_pool["comb"]:
                found = self.primitive_class(self.routed.cells[name].master)
                if found:
                    self.spare_classes.setdefault(found, []).append(name)
            for name in self.dead:
                found = self.primitive_class(self.routed.cells[name].master)
                if found:
                    self.spare_classes.setdefault(found, []).append(name)
        master = self.library.master(gate.master)
        built = []
        # Keep the gate's own outputs out of the lookups, which would find them
        self.excluded = set(gate.outputs.values())
        for pin, net in gate.outputs.items():
            result = self.build_tree(master.functions[pin], gate, built)
            self.aliases[net] = result
        self.excluded = set()
        note(f"{gate.source or gate.master} built from {len(built)} spare cells of two inputs or one")
        return built

    def build_tree(self, tree, gate, built):
        kind = tree[0]
        if kind == "var":
            return gate.inputs[tree[1]]
        if kind == "const":
            return self.tie(MASK if tree[1] else 0, gate.near)
        if kind == "not":
            return self.build_not(self.build_tree(tree[1], gate, built), gate, built)
        terms = [self.build_tree(term, gate, built) for term in tree[1]]
        # Pair the terms level by level, so that a wide gate costs the depth of a balanced tree
        while len(terms) > 1:
            paired = [self.build_pair(kind, terms[index], terms[index + 1], gate, built)
                      for index in range(0, len(terms) - 1, 2)]
            if len(terms) % 2:
                paired.append(terms[-1])
            terms = paired
        return terms[0]

    def build_not(self, net, gate, built):
        found = self.lookup(self.value_of(net) ^ MASK, gate.near)
        if found is not None:
            return found
        options = [(self.spare_distance(name, gate), name, count) for name, count in (("INV", 1), ("NAND2", 2), ("NOR2", 2))]
        options = [option for option in options if option[0] is not None]
        if options:
            gap, name, count = min(options)
            return self.primitive(name, [net] * count, gate, built)
        raise self.unmapped(gate, "an inverter")

    def not_cost(self, net, gate):
        """Distance cost of the complement of a net: nothing where a routed net carries it."""
        if self.lookup(self.value_of(net) ^ MASK, gate.near) is not None:
            return 0, 0
        gaps = [self.spare_distance(name, gate) for name in ("INV", "NAND2", "NOR2")]
        gaps = [gap for gap in gaps if gap is not None]
        return (min(gaps), 1) if gaps else None

    def build_pair(self, kind, first, second, gate, built):
        one, two = self.value_of(first), self.value_of(second)
        value = {"and": one & two, "or": one | two, "xor": one ^ two}[kind]
        found = self.lookup(value, gate.near)
        if found is not None:
            return found
        direct = {"and": "AND2", "or": "OR2", "xor": "XOR2"}[kind]
        inverted = {"and": "NAND2", "or": "NOR2", "xor": "XNOR2"}[kind]
        dual = {"and": "NOR2", "or": "NAND2"}.get(kind)
        # Take the form whose farthest spare lies nearest, at a cost for each
        # cell more: the gate itself, its inverted twin behind an inverter, or
        # its dual on the inputs' complements
        options = []
        gap = self.spare_distance(direct, gate)
        if gap is not None:
            options.append((gap, 0, "direct"))
        gap = self.spare_distance(inverted, gate)
        if gap is not None:
            inverter = min([found for found in (self.spare_distance(name, gate) for name in ("INV", "NAND2", "NOR2"))
                            if found is not None], default=None)
            if inverter is not None:
                options.append((max(gap, inverter) + self.cell_cost, 1, "inverted"))
        if dual:
            gap = self.spare_distance(dual, gate)
            first_cost, second_cost = self.not_cost(first, gate), self.not_cost(second, gate)
            if gap is not None and first_cost is not None and second_cost is not None:
                options.append((max(gap, first_cost[0], second_cost[0]) + self.cell_cost * (first_cost[1] + second_cost[1]),
                                2, "dual"))
        if options:
            form = min(options)[2]
            if form == "direct":
                return self.primitive(direct, [first, second], gate, built)
            if form == "inverted":
                return self.build_not(self.primitive(inverted, [first, second], gate, built), gate, built)
            first_inverted = self.build_not(first, gate, built)
            second_inverted = self.build_not(second, gate, built)
            return self.primitive(dual, [first_inverted, second_inverted], gate, built)
        if kind == "xor":
            left = self.build_pair("and", first, self.build_not(second, gate, built), gate, built)
            right = self.build_pair("and", self.build_not(first, gate, built), second, gate, built)
            return self.build_pair("or", left, right, gate, built)
        raise self.unmapped(gate, f"a two-input {kind.upper()}")

    def spare_candidates(self, class_name, gate):
        candidates = [name for name in self.spare_classes.get(class_name, []) if name not in self.used_cells]
        return sorted(candidates, key=lambda name: distance(self.center(name), gate.near))

    # Cost of one more cell in a decomposition, as a distance in database units
    cell_cost = 5000

    def spare_distance(self, class_name, gate):
        """Distance to the nearest free spare of a class within reach, or None."""
        candidates = self.spare_candidates(class_name, gate)
        if not candidates:
            return None
        gap = distance(self.center(candidates[0]), gate.near) if gate.near is not None else 0
        return gap if gap <= self.reach else None

    def reachable(self, class_name, gate):
        candidates = self.spare_candidates(class_name, gate)
        return bool(candidates) and (gate.near is None or distance(self.center(candidates[0]), gate.near) <= self.reach)

    def primitive(self, class_name, inputs, gate, built):
        best = self.spare_candidates(class_name, gate)[0]
        cell = self.routed.cells[best]
        master = self.library.master(cell.master)
        values = [self.value_of(net) for net in inputs]
        value = master.evaluate(master.outputs[0], values, MASK)
        part = NewGate(self.fresh_cell(), "gate", cell.master, near=gate.near, source=gate.source)
        part.inputs = dict(zip(master.inputs, inputs))
        output = self.fresh_net(value, gate.near)
        part.outputs = {master.outputs[0]: output}
        part.cell = best
        part.pin_map = {pin: pin for pin in master.inputs + master.outputs}
        part.how = "spare" if best in self.spares else "rewired"
        self.used_cells.add(best)
        existing = cell.pins.get(master.outputs[0])
        if existing is not None:
            self.aliases[output] = existing
        built.append(part)
        return output

    def unmapped(self, gate, what):
        return EcoError(f"no spare for {what} within {self.reach / 1000:.0f} um of {gate.source or gate.master} "
                        f"({gate.master}): the cone cannot be mapped onto the spare cells")

    # The patched netlist

    def patched(self):
        """Return the routed netlist with the patch applied, and the lists of edits."""
        routed = self.routed
        cells = {name: Cell(name, cell.master, dict(cell.pins), cell.x, cell.y, cell.orient, cell.status)
                 for name, cell in routed.cells.items()}
        ports = dict(routed.ports)
        self.renamed = {}
        self.new_cells = []
        for gate in self.gates:
            if gate.how == "new":
                cell = Cell(plain(gate.name), gate.master)
                cells[cell.name] = cell
                self.new_cells.append(cell)
                pins = {**gate.inputs, **gate.outputs}
                for pin, net in pins.items():
                    cell.pins[pin] = self.resolve(net)
                gate.cell = cell.name
            else:
                cell = cells[gate.cell]
                for pin, net in gate.inputs.items():
                    current = self.routed.cells[gate.cell].pins.get(gate.pin_map[pin])
                    cell.pins[gate.pin_map[pin]] = current if self.keeps(current, net) else self.resolve(net)
                for pin, net in gate.outputs.items():
                    cell.pins[gate.pin_map[pin]] = self.resolve(net)
            if gate.kind == "flop":
                self.finish_register(gate, cells)
        for (cell_name, pin), net in self.moves.items():
            if cell_name is None:
                ports[pin] = (ports[pin][0], self.resolve(net))
            else:
                cells[cell_name].pins[pin] = self.resolve(net)
        self.stitch(cells, ports)
        self.removed = []
        if self.mode == "all":
            self.bypass_registers(cells)
            for name in self.dead:
                if name not in self.used_cells:
                    self.removed.append(name)
                    del cells[name]
        return cells, ports

    def finish_register(self, gate, cells):
        cell = cells[gate.cell]
        if gate.how == "spare" and not self.arguments.keep_spare_names:
            self.renamed[gate.cell] = plain(gate.name)
        self.stitches.append(gate)

    # Scan chains

    def clock_root(self, net):
        """Follow a clock net back through buffers, inverters and clock gates to its port."""
        model = self.routed_model
        for _ in range(64):
            driver = model.drivers.get(net)
            if driver is None:
                return None
            if driver[0] is None:
                return driver[1]
            cell = self.routed.cells.get(driver[0])
            if cell is None:
                return None
            master = self.library.master(cell.master)
            pin = "CLK" if "CLK" in master.inputs else (master.inputs[0] if len(master.inputs) == 1 else None)
            if pin is None:
                return None
            net = cell.pins.get(pin)
        return None

    def trace_chains(self, cells, ports):
        """Follow each scan input port through repeaters and flops to its scan output."""
        loads = {}
        for cell in cells.values():
            inputs = self.library.master(cell.master).inputs
            for pin, net in cell.pins.items():
                if net is not None and pin in inputs:
                    loads.setdefault(net, []).append((cell.name, pin))
        outputs = {}
        for port, (direction, net) in ports.items():
            if direction == "output" and net is not None:
                outputs.setdefault(net, []).append(port)

        def step(net):
            """Find the one scan input or scan output that a net reaches through repeaters."""
            found = []
            frontier = [net]
            seen = set()
            for _ in range(64):
                following = []
                for current in frontier:
                    if current in seen:
                        continue
                    seen.add(current)
                    found.extend(("port", port) for port in outputs.get(current, ())
                                 if fnmatch.fnmatchcase(port, self.arguments.scan_out))
                    for name, pin in loads.get(current, ()):
                        master = self.library.master(cells[name].master)
                        if master.kind == "flop" and pin == "SI":
                            found.append(("flop", name))
                        elif master.kind == "comb" and len(master.inputs) == 1 and len(master.outputs) == 1:
                            following.append(cells[name].pins.get(master.outputs[0]))
                frontier = [net for net in following if net is not None]
                if not frontier:
                    break
            if len(found) != 1:
                raise EcoError(f"scan net {net} leads to {len(found)} scan inputs or outputs")
            return found[0]

        chains = {}
        for port, (direction, net) in sorted(ports.items()):
            if direction != "input" or not fnmatch.fnmatchcase(port, self.arguments.scan_in):
                continue
            flops = []
            while True:
                kind, name = step(net)
                if kind == "port":
                    break
                if name in flops or len(flops) > 100000:
                    raise EcoError(f"scan chain from {port} loops at {name}")
                flops.append(name)
                master = self.library.master(cells[name].master)
                net = cells[name].pins.get(master.outputs[0])
                if net is None:
                    raise EcoError(f"scan flop {name} drives nothing")
            chains[port] = flops
        if not chains:
            raise EcoError(f"the layout has no scan input port like {self.arguments.scan_in}")
        return chains

    def stitch(self, cells, ports):
        """Put each new register on the nearest chain of its clock, ahead of the chain flop nearest it."""
        if not self.stitches:
            return
        chains = self.trace_chains(cells, ports)
        chain_of = {flop: port for port, flops in chains.items() for flop in flops}
        self.stitched = []
        for gate in self.stitches:
            cell = cells[gate.cell]
            master = self.library.master(cell.master)
            if "SI" not in master.inputs or "SE" not in master.inputs:
                raise EcoError(f"new register {gate.source} ({cell.master}) has no scan pins")
            root = self.clock_root(gate.clock_net)
            place = self.center(gate.cell) if gate.cell in self.routed.cells else gate.near
            candidates = [name for name in chain_of if name in self.routed.cells and name != gate.cell
                          and self.clock_root(cells[name].pins.get(self.library.master(cells[name].master).clock)) == root]
            if not candidates:
                raise EcoError(f"new register {gate.source}: no scan chain of clock {root} to join")
            same_leaf = [name for name in candidates
                         if cells[name].pins.get(self.library.master(cells[name].master).clock) == gate.clock_net]
            pool = same_leaf or candidates
            following = min(pool, key=lambda name: (distance(self.center(name), place), name))
            port = chain_of[following]
            if len(chains[port]) + 1 > self.arguments.chain_limit:
                raise EcoError(f"new register {gate.source}: chain {port} already holds {len(chains[port])} flops, "
                               f"the most is {self.arguments.chain_limit}")
            output = cell.pins.get(master.outputs[0])
            if output is None:
                output = self.fresh_net(0, place)
                cell.pins[master.outputs[0]] = output
            cell.pins["SI"] = cells[following].pins["SI"]
            cell.pins["SE"] = cells[following].pins["SE"]
            cells[following].pins["SI"] = output
            position = chains[port].index(following)
            chains[port].insert(position, gate.cell)
            for name in chains[port]:
                chain_of[name] = port
            self.stitched.append((gate, port, following, len(chains[port]),
                                  distance(self.center(following), place) / self.routed.units))
            note(f"scan: {gate.source} joins chain {port} ahead of {following}, "
                 f"{self.stitched[-1][4]:.1f} um away, chain of {len(chains[port])} flops")

    def bypass_registers(self, cells):
        """Remove deleted registers, joining each one's scan input to its output's loads."""
        if not self.deleted_registers:
            return
        loads = {}
        for other in cells.values():
            inputs = self.library.master(other.master).inputs
            for pin, net in other.pins.items():
                if net is not None and pin in inputs:
                    loads.setdefault(net, set()).add((other.name, pin))
        for name in self.deleted_registers:
            cell = cells.pop(name)
            master = self.library.master(cell.master)
            scan_in = cell.pins.get("SI")
            self.removed.append(name)
            for pin in master.inputs:
                loads.get(cell.pins.get(pin), set()).discard((name, pin))
            for pin in master.outputs:
                for other, other_pin in loads.pop(cell.pins.get(pin), set()):
                    cells[other].pins[other_pin] = scan_in
                    if scan_in is not None:
                        loads.setdefault(scan_in, set()).add((other, other_pin))

    # Check of the patch

    def check(self, cells, ports):
        patched = type(self.routed)(self.library)
        patched.cells = cells
        patched.ports = ports
        keys = {}
        for routed, changed in self.register_names.items():
            keys[routed] = changed
        for gate in self.gates:
            if gate.kind == "flop":
                keys[gate.cell] = gate.source
        for name, cell in cells.items():
            if name not in keys and self.library.master(cell.master).kind == "flop":
                keys[name] = "other:" + name
        model = Model(patched, self.arguments.hold_port, [port for port in ports if self.ignored(port)], keys)
        points = model.endpoints(model.simulate(CHECK_SEED))
        expected = self.changed_model.endpoints(self.changed_model.simulate(CHECK_SEED))
        wrong = [key for key, value in expected.items() if points.get(key) != value]
        if wrong:
            raise EcoError(f"the patched netlist differs from the changed netlist at {len(wrong)} points, "
                           f"for example {wrong[0]}: no change script written")
        touched = {gate.cell for gate in self.gates}
        for name in touched:
            cell = cells[name]
            master = self.library.master(cell.master)
            open_pins = [pin for pin in master.inputs if cell.pins.get(pin) is None]
            if open_pins:
                raise EcoError(f"cell {name} of the patch has open inputs {', '.join(open_pins)}")
        loads_without_driver = sorted(net for net in model.loads if net not in model.drivers and
                                      (net in self.routed_model.drivers or net in self.new_values))
        if loads_without_driver:
            raise EcoError(f"the patch leaves {len(loads_without_driver)} loaded nets without a driver, "
                           f"for example {loads_without_driver[0]}")
        note(f"check: {len(expected)} points of the changed netlist equal on the patched netlist, "
             f"on a second draw of {WORD_BITS} random bits")

    # Placement of new cells

    def place_new_cells(self, cells):
        if not self.new_cells:
            self.fill_removed = []
            return
        site_width = min(step for x, y, orient, count, step in self.routed.rows)
        row_height = min(master.height for master in self.library.masters.values()
                         if master.kind in ("comb", "tie") and master.height > 0)
        rows = sorted(self.routed.rows, key=lambda row: (row[1], row[0]))
        occupied = [bytearray(row[3]) for row in rows]
        by_height = {}
        for index, row in enumerate(rows):
            by_height.setdefault(row[1], []).append(index)
        fill = []
        for name, cell in self.routed.cells.items():
            master = self.library.master(cell.master)
            if self.is_fill(cell.master):
                fill.append(name)
                continue
            self.mark(rows, by_height, occupied, cell.x, cell.y, master.width, master.height, row_height)
        for x0, y0, x1, y1 in self.routed.blockages:
            self.mark(rows, by_height, occupied, min(x0, x1), min(y0, y1), abs(x1 - x0), abs(y1 - y0), row_height)
        targets = self.new_cell_targets(cells)
        for cell in self.new_cells:
            master = self.library.master(cell.master)
            width = -(-master.width // site_width)
            place = self.free_site(rows, occupied, targets[cell.name], width, site_width)
            if place is None:
                raise EcoError(f"no free sites for new cell {cell.name} ({cell.master})")
            index, site = place
            row = rows[index]
            cell.x, cell.y = row[0] + site * row[4], row[1]
            cell.orient = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}[row[2]]
            occupied[index][site:site + width] = b"\x01" * width
        self.fill_removed = []
        for name in fill:
            cell = self.routed.cells[name]
            master = self.library.master(cell.master)
            for new in self.new_cells:
                new_master = self.library.master(new.master)
                if cell.y == new.y and cell.x < new.x + new_master.width and new.x < cell.x + master.width:
                    self.fill_removed.append(name)
                    break

    def is_fill(self, master_name):
        return any(fnmatch.fnmatchcase(master_name, pattern) for pattern in self.arguments.fill)

    def mark(self, rows, by_height, occupied, x, y, width, height, row_height):
        base = min(by_height)
        start = base + (y - base) // row_height * row_height
        for row_y in range(start, y + max(height, 1), row_height):
            for index in by_height.get(row_y, []):
                row = rows[index]
                first = max(0, (x - row[0]) // row[4])
                last = min(row[3], -(-(x + width - row[0]) // row[4]))
                if last > first:
                    occupied[index][first:last] = b"\x01" * (last - first)

    def new_cell_targets(self, cells):
        connections = {}
        for name, cell in cells.items():
            for pin, net in cell.pins.items():
                if net is not None:
                    connections.setdefault(net, []).append(name)
        new_names = {cell.name for cell in self.new_cells}
        targets = {}
        for gate in self.gates:
            if gate.how == "new":
                targets[gate.cell] = gate.near
        for _ in range(4):
            for cell in self.new_cells:
                points = []
                for net in cell.pins.values():
                    for other in connections.get(net, []):
                        if other == cell.name:
                            continue
                        points.append(targets.get(other) if other in new_names else self.center(other))
                place = centroid(points)
                if place is not None:
                    targets[cell.name] = place
        fallback = centroid([self.center(name) for name in self.routed.cells if self.routed_kinds[name] == "flop"])
        return {name: place or fallback for name, place in targets.items()}

    def free_site(self, rows, occupied, target, width, site_width):
        best = None
        tx, ty = target
        for index, row in enumerate(rows):
            gap_y = abs(row[1] - ty)
            if best is not None and gap_y >= best[0]:
                continue
            sites = occupied[index]
            start = min(max(0, (tx - row[0]) // row[4]), row[3] - 1)
            for offset in range(row[3]):
                found = False
                for site in (start - offset, start + offset):
                    if 0 <= site <= row[3] - width and not any(sites[site:site + width]):
                        cost = gap_y + abs(row[0] + site * row[4] - tx)
                        if best is None or cost < best[0]:
                            best = (cost, index, site)
                        found = True
                if found or (best is not None and offset * row[4] > best[0]):
                    break
        return None if best is None else (best[1], best[2])

    # Revision code

    revision_fields = (("major", 8), ("minor", 4), ("metal", 0))

    def revision_code(self, netlist):
        """Read the revision code from which cell of each named tie pair drives a load."""
        loads = {}
        for cell in netlist.cells.values():
            inputs = self.library.master(cell.master).inputs if cell.master != "@assign" else ("A",)
            for pin, net in cell.pins.items():
                if net is not None and pin in inputs:
                    loads[net] = loads.get(net, 0) + 1
        for direction, net in netlist.ports.values():
            if net is not None and direction == "output":
                loads[net] = loads.get(net, 0) + 1
        bits = {}
        for name, cell in netlist.cells.items():
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in self.arguments.named_ties):
                continue
            found = re.search(r"\[(\d+)\]\.u_(high|low)$", name)
            if found is None:
                raise EcoError(f"revision tie {name} names no bit and polarity")
            master = self.library.master(cell.master)
            net = cell.pins.get(master.outputs[0]) if master.outputs else None
            if net is not None and loads.get(net, 0):
                bit = int(found.group(1))
                if bit in bits:
                    raise EcoError(f"both tie cells of revision bit {bit} drive loads")
                bits[bit] = int(found.group(2) == "high")
        if not bits:
            raise EcoError("the netlist has no revision tie pairs, so the revision code cannot be read")
        missing = sorted(set(range(max(bits) + 1)) - set(bits))
        if missing:
            raise EcoError(f"revision bit {missing[0]} has no tie cell that drives it")
        return sum(value << bit for bit, value in bits.items())

    def check_revision(self):
        """Stop unless the code steps as the release rule asks: metal + 1, or the next minor at metal 1."""
        base = self.revision_code(self.routed)
        new = self.revision_code(self.changed)

        def fields(code):
            return {name: (code >> shift) & 0xF for name, shift in self.revision_fields}
        old_fields = fields(base)
        new_fields = fields(new)
        if self.mode == "metal":
            wanted = dict(old_fields, metal=old_fields["metal"] + 1)
            rule = "a metal-only change steps the metal field by one and keeps the major and minor fields"
        else:
            wanted = dict(old_fields, minor=old_fields["minor"] + 1, metal=1)
            rule = "an all-layer change takes the next minor number with the metal field at 1"
        expected = sum(wanted[name] << shift for name, shift in self.revision_fields)
        if new != expected:
            raise EcoError(f"the revision code goes from 0x{base:03X} to 0x{new:03X}, but {rule}, "
                           f"so it must read 0x{expected:03X}")
        self.revision = (base, new)
        note(f"revision code 0x{base:03X} to 0x{new:03X}, as a {'metal-only' if self.mode == 'metal' else 'all-layer'} "
             "change asks")

    # Timing estimate

    def estimate_timing(self, edits):
        """Time the edits without routing on the finished layout, and list the endpoints they would break."""
        self.timing_estimate = None
        if not self.arguments.timer:
            note("timing estimate: not run, no timer given")
            return
        folder = os.path.dirname(os.path.abspath(self.arguments.tcl))
        data = os.path.join(folder, "estimate_edits.tcl")
        table = os.path.join(folder, "estimate.csv")
        log = os.path.join(folder, "estimate.log")
        with open(data, "w") as stream:
            stream.write(edits)
        if os.path.exists(table):
            os.remove(table)
        environment = dict(os.environ, ESTIMATE_PATCH=data, ESTIMATE_OUT=table)
        note(f"timing estimate: timing the edits on the layout, log {log}")
        with open(log, "w") as stream:
            code = subprocess.call(shlex.split(self.arguments.timer) + [self.arguments.timer_script],
                                   stdout=stream, stderr=subprocess.STDOUT, env=environment)
        if code != 0 or not os.path.exists(table):
            raise EcoError(f"the timing estimate stopped (exit {code}), see {log}")
        rows = []
        with open(table) as stream:
            header = stream.readline().strip().split(",")
            for line in stream:
                fields = dict(zip(header, line.strip().split(",")))
                try:
                    values = {key: float(value) if value not in ("INF", "-INF", "") else None
                              for key, value in fields.items() if key != "endpoint"}
                except ValueError:
                    raise EcoError(f"the timing estimate wrote a line that cannot be read: {line.strip()}")
                rows.append((fields["endpoint"], values))
        estimate = []
        for name, values in rows:
            entry = {"endpoint": name}
            for check in ("setup", "hold"):
                base, before, after = (values[f"{state}_{check}"] for state in ("base", "before", "after"))
                added = None if before is None or after is None else before - after
                projected = None if base is None or added is None else base - added
                entry[check] = {"base": base, "added": added, "projected": projected, "estimated": after}
            estimate.append(entry)
        self.timing_estimate = estimate
        margin = self.arguments.estimate_margin

        # Judge each endpoint by the lower of the projection from its routed
        # slack and its slack on estimated wires alone
        def figure(entry, check):
            found = [value for value in (entry[check]["projected"], entry[check]["estimated"]) if value is not None]
            return min(found) if found else None
        used_up = [(entry["endpoint"], check, figure(entry, check)) for entry in estimate for check in ("setup", "hold")
                   if figure(entry, check) is not None and figure(entry, check) < margin
                   and (entry[check]["added"] or 0) > 0]
        note(f"timing estimate: {len(estimate)} endpoints touched")
        for check in ("setup", "hold"):
            changed = [entry for entry in estimate if entry[check]["added"] and abs(entry[check]["added"]) >= 0.05
                       and figure(entry, check) is not None]
            if not changed:
                note(f"timing estimate: no {check} slack changed")
                continue
            worst = min(changed, key=lambda entry: figure(entry, check))
            figures = worst[check]
            projected = "" if figures["projected"] is None else f"routed {figures['base']:+.1f} ps less the added delay gives {figures['projected']:+.1f} ps, "
            note(f"timing estimate: worst {check} at {worst['endpoint']}: the patch adds {figures['added']:+.1f} ps; "
                 f"{projected}estimated wires alone give {figures['estimated']:+.1f} ps")
        if used_up:
            names = sorted({name for name, check, value in used_up})
            note(f"timing estimate: WARNING {len(names)} endpoints would fall under {margin:+.1f} ps of slack, "
                 f"for example {names[0]}")
        else:
            note(f"timing estimate: no endpoint that the patch slows falls under {margin:+.1f} ps of slack")
        self.estimate_used_up = used_up

    # Output

    def run(self):
        self.match()
        self.build_models()
        self.compare()
        if not self.changed_keys and not self.new_registers:
            note("the changed netlist equals the routed one: the change script makes no edit")
        self.build_index()
        self.realize_all()
        self.find_dead()
        self.map_cells()
        cells, ports = self.patched()
        self.check(cells, ports)
        if self.changed_keys or self.new_registers:
            self.check_revision()
        self.place_new_cells(cells)
        self.supply_script, self.supply_report = supply_change(self.arguments.def_file, self.arguments.strap_rule)
        for line in self.supply_report:
            note(line.strip())
        write_script(self, cells, ports)


def main():
    parser = argparse.ArgumentParser(description="Patch the routed netlist to a changed netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--mode", choices=("metal", "all"), required=True)
    parser.add_argument("--tcl", required=True, help="change script to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--reach", type=float, default=40.0, help="farthest spare or reused cell, in um")
    parser.add_argument("--tie-reach", type=float, default=10.0, help="farthest tie cell of an all-layer change, in um")
    parser.add_argument("--hold-port", action="append", default=None, help="input held at 0 (scan_en)")
    parser.add_argument("--ignore-port", action="append", default=None, help="ports of the layout only")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--spare-flop", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--tie-high", default="TIEHIx1_ASAP7_75t_L")
    parser.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_L")
    parser.add_argument("--fill", action="append", default=None, help="fill masters that new cells may replace")
    parser.add_argument("--timer", default="", help="command that runs the timing estimate script")
    parser.add_argument("--timer-script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco_estimate.tcl"))
    parser.add_argument("--estimate-margin", type=float, default=10.0, help="slack in ps under which an endpoint is listed")
    parser.add_argument("--scan-in", default="scan_in*", help="scan input ports, where the chains start")
    parser.add_argument("--scan-out", default="scan_out*", help="scan output ports, where the chains end")
    parser.add_argument("--chain-limit", type=int, default=800, help="most flops on one scan chain")
    parser.add_argument("--keep-spare-names", action="store_true", help="leave used spare flops under their names")
    parser.add_argument("--named-ties", action="append", default=[], help="tie cells taken only by name, as the revision pairs")
    parser.add_argument("--rounds", type=int, default=64, help="most single-pin fixes before cones are copied")
    parser.add_argument("--depth", type=int, default=6, help="levels of logic searched for a pin to fix")
    parser.add_argument("--cone-limit", type=int, default=4000, help="most cells that one forced pin may reach")
    parser.add_argument("--strap-rule", action="append", default=[], type=StrapRule,
                        help="LAYER:WIDTH:SPACING, a supply strap layer whose narrower pieces the patch widens")
    arguments = parser.parse_args()
    arguments.hold_port = arguments.hold_port or ["scan_en"]
    arguments.ignore_port = arguments.ignore_port or ["scan_in*", "scan_out*"]
    arguments.fill = arguments.fill or ["FILLER*", "DECAP*"]
    sys.setrecursionlimit(100000)
    try:
        ChangeOrder(arguments).run()
    except EcoError as error:
        print(f"FAIL eco_patch: {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
