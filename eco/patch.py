#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty import LibertyError, compile_function, read_cells
from prove import ProofError, Prover

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1
NEAREST = 6
EVALUATIONS = 1500
PROOF_ROUNDS = 6


class PatchError(Exception):
    pass


FORCED = {}


def random_word(key):
    # random patterns, with the bits of the justified patterns forced
    word = int.from_bytes(hashlib.shake_256(key.encode()).digest(PATTERNS // 8), "little")
    if key in FORCED:
        ones, zeros = FORCED[key]
        word = (word | ones) & ~zeros & MASK
    return word


class Netlist:
    def __init__(self, path=None):
        self.ports = {}
        self.insts = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        if path is None:
            return
        path = Path(path)
        if not path.is_file():
            raise PatchError(f"{path} is missing")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] == "port" and len(fields) == 4:
                _, name, direction, net = fields
                self.ports[name] = (direction, net)
                if net == "-":
                    continue
                if direction == "input":
                    self.driver[net] = ("", name)
                else:
                    self.loads[net].append(("", name))
            elif fields[0] == "inst" and len(fields) == 6:
                _, name, master, x, y, placed = fields
                self.insts[name] = [master, float(x), float(y), placed == "1"]
            elif fields[0] == "pin" and len(fields) == 5:
                _, inst, pin, direction, net = fields
                self.pins[inst][pin] = (direction, net)
                if net == "-":
                    continue
                if direction == "output":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
            else:
                raise PatchError(f"{path}:{number}: unreadable line")

    def net(self, inst, pin):
        return self.pins[inst].get(pin, (None, "-"))[1]

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (direction, net) in self.ports.items():
            if net == "-":
                continue
            if direction == "input":
                self.driver[net] = ("", name)
            else:
                self.loads[net].append(("", name))
        for inst, pins in self.pins.items():
            for pin, (direction, net) in pins.items():
                if net == "-":
                    continue
                if direction == "output":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))


class Models:
    # each master as logic, flop, clock gate or black box, from the kit's Liberty
    def __init__(self, cells):
        self.cells = cells
        self.cache = {}

    def get(self, master):
        if master in self.cache:
            return self.cache[master]
        cell = self.cells.get(master)
        model = {"kind": "box", "outputs": {}}
        if cell is not None and cell.kind == "logic":
            model["kind"] = "logic"
            for pin, attributes in cell.pins.items():
                if attributes.get("direction") == "output":
                    model["outputs"][pin] = compile_function(attributes["function"])
        elif cell is not None and cell.kind == "flop" and len(cell.flops) == 1:
            flop = cell.flops[0]
            state, inverse = [name.strip() for name in flop["name"].split(",")]
            model.update(kind="flop", state=state, inverse=inverse, next=compile_function(flop["next_state"]))
            for name in ("clear", "preset"):
                if name in flop:
                    model[name] = compile_function(flop[name])
            for pin, attributes in cell.pins.items():
                if attributes.get("direction") == "output":
                    model["outputs"][pin] = compile_function(attributes["function"])
        elif cell is not None and cell.kind == "clock_gate":
            model["kind"] = "clock_gate"
            model["enables"] = [pin for pin, attributes in cell.pins.items()
                                if attributes.get("clock_gate_enable_pin") == "true"
                                or attributes.get("clock_gate_test_pin") == "true"]
        elif cell is not None and cell.kind in ("latch", "other") and cell.pins and all(
                attributes.get("direction") != "output" for attributes in cell.pins.values()):
            model["kind"] = "physical"
        self.cache[master] = model
        return model


class Simulation:
    # every net's value over random patterns, from ports, register states and black-box outputs
    def __init__(self, netlist, models, constants):
        self.netlist = netlist
        self.models = models
        self.values = {}
        self.order = []
        self.rank = {}
        values = self.values
        for name, (direction, net) in netlist.ports.items():
            if direction == "input" and net != "-":
                values[net] = MASK if constants.get(name) == 1 else 0 if name in constants else random_word(
                    "port " + name)
        logic = []
        for inst, (master, *_) in netlist.insts.items():
            model = models.get(master)
            kind = model["kind"]
            pins = netlist.pins[inst]
            if kind == "flop":
                state = random_word("state " + inst)
                variables = {model["state"]: state, model["inverse"]: MASK ^ state}
                for pin, (function, _) in model["outputs"].items():
                    net = pins.get(pin, (None, "-"))[1]
                    if net != "-":
                        values[net] = function(variables, MASK)
            elif kind == "logic":
                logic.append(inst)
            else:
                for pin, (direction, net) in pins.items():
                    if direction == "output" and net != "-":
                        values[net] = random_word(f"pin {inst}/{pin}")
        # levelized logic
        pending = {}
        fanout = defaultdict(list)
        ready = []
        for inst in logic:
            count = 0
            for pin, (direction, net) in netlist.pins[inst].items():
                if direction != "output" and net != "-" and net not in values:
                    source = netlist.driver.get(net)
                    if source and source[0] and models.get(netlist.insts[source[0]][0])["kind"] == "logic":
                        count += 1
                        fanout[source[0]].append(inst)
            pending[inst] = count
            if count == 0:
                ready.append(inst)
        while ready:
            inst = ready.pop()
            self.rank[inst] = len(self.order)
            self.order.append(inst)
            for load in fanout[inst]:
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
        if len(self.order) != len(logic):
            looped = [inst for inst in logic if inst not in self.rank][:5]
            raise PatchError(f"{len(logic) - len(self.order)} logic cells lie on loops, such as {looped}")
        for inst in self.order:
            self.evaluate(inst, values, values)

    def evaluate(self, inst, reads, writes):
        netlist = self.netlist
        model = self.models.get(netlist.insts[inst][0])
        pins = netlist.pins[inst]
        for pin, (function, names) in model["outputs"].items():
            net = pins.get(pin, (None, "-"))[1]
            if net == "-":
                continue
            arguments = {}
            for name in names:
                source = pins.get(name, (None, "-"))[1]
                arguments[name] = reads.get(source, 0) if source != "-" else 0
            writes[net] = function(arguments, MASK)

    def value(self, net, overrides=None):
        if overrides and net in overrides:
            return overrides[net]
        return self.values.get(net, 0)


class Justifier:
    # an assignment of ports, register states and black-box outputs that sets a net, by backtrace and
    # implication on one pattern, as in PODEM
    def __init__(self, netlist, models, constants):
        self.netlist = netlist
        self.models = models
        self.constants = constants

    def source(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("constant", 0)
        inst, pin = driver
        if not inst:
            if pin in self.constants:
                return ("constant", self.constants[pin])
            return ("port " + pin, (0, 1))
        model = self.models.get(self.netlist.insts[inst][0])
        if model["kind"] == "logic":
            return None
        if model["kind"] == "flop":
            function, _ = model["outputs"][pin]
            return ("state " + inst, tuple(function({model["state"]: bit, model["inverse"]: 1 - bit}, 1)
                                           for bit in (0, 1)))
        return (f"pin {inst}/{pin}", (0, 1))

    def inputs(self, net):
        inst, pin = self.netlist.driver[net]
        function, names = self.models.get(self.netlist.insts[inst][0])["outputs"][pin]
        pins = self.netlist.pins[inst]
        return function, [(name, pins.get(name, (None, "-"))[1]) for name in names]

    def value(self, net, assignment, memo):
        if net in memo:
            return memo[net]
        source = self.source(net)
        if source is not None:
            key, mapping = source
            result = mapping if key == "constant" else (
                mapping[assignment[key]] if key in assignment else None)
        else:
            function, inputs = self.inputs(net)
            known = {}
            unknown = []
            for name, input_net in inputs:
                value = self.value(input_net, assignment, memo) if input_net != "-" else 0
                if value is None:
                    unknown.append(name)
                else:
                    known[name] = value
            results = set()
            for combination in range(1 << len(unknown)):
                values = dict(known)
                for position, name in enumerate(unknown):
                    values[name] = (combination >> position) & 1
                results.add(function(values, 1))
                if len(results) > 1:
                    break
            result = results.pop() if len(results) == 1 else None
        memo[net] = result
        return result

    def backtrace(self, net, want, assignment, memo):
        for _ in range(200):
            source = self.source(net)
            if source is not None:
                key, mapping = source
                if key == "constant" or want not in mapping:
                    return None
                return key, mapping.index(want)
            function, inputs = self.inputs(net)
            known = {}
            unknown = []
            for name, input_net in inputs:
                value = self.value(input_net, assignment, memo) if input_net != "-" else 0
                if value is None:
                    unknown.append((name, input_net))
                else:
                    known[name] = value
            if not unknown:
                return None
            choice = None
            for combination in range(1 << len(unknown)):
                values = dict(known)
                for position, (name, _) in enumerate(unknown):
                    values[name] = (combination >> position) & 1
                if function(values, 1) == want:
                    choice = combination
                    break
            if choice is None:
                return None
            net, want = unknown[0][1], choice & 1
        return None

    def justify(self, net, want, budget=400):
        assignment = {}
        decisions = []
        for _ in range(budget):
            memo = {}
            value = self.value(net, assignment, memo)
            if value == want:
                return assignment
            step = self.backtrace(net, want, assignment, memo) if value is None else None
            if step is not None:
                assignment[step[0]] = step[1]
                decisions.append([step[0], step[1], False])
                continue
            while decisions and decisions[-1][2]:
                key, _, _ = decisions.pop()
                del assignment[key]
            if not decisions:
                return None
            decisions[-1][1] ^= 1
            decisions[-1][2] = True
            assignment[decisions[-1][0]] = decisions[-1][1]
        return None


def rare_nets(netlist, models, simulation):
    # nets that the random patterns leave constant, though a cell with inputs drives them
    found = []
    for net, value in simulation.values.items():
        if value not in (0, MASK):
            continue
        driver = netlist.driver.get(net)
        if not driver or not driver[0]:
            continue
        model = models.get(netlist.insts[driver[0]][0])
        if model["kind"] == "logic" and model["outputs"][driver[1]][1]:
            found.append((net, 0 if value == MASK else 1))
    return found


def force_patterns(assignments, slots):
    # each justified assignment in several of the last pattern bits, with the other sources random there, so
    # that what the net enables is seen under more than one state of the rest
    FORCED.clear()
    if not assignments:
        return 0
    copies = max(1, slots // len(assignments))
    position = 0
    for assignment in assignments:
        for _ in range(copies):
            if position >= slots:
                return position
            bit = 1 << (PATTERNS - 1 - position)
            for key, value in assignment.items():
                ones, zeros = FORCED.get(key, (0, 0))
                FORCED[key] = (ones | bit, zeros) if value else (ones, zeros | bit)
            position += 1
    return position


def sink_values(netlist, models, simulation, ignored, overrides=None, only=None):
    # next states, clears and presets of registers, clock-gate enables, black-box inputs and output ports;
    # each with the pin that carries it
    sinks = {}
    insts = netlist.insts if only is None else [key[1] for key in only if key[0] == "inst"]
    ports = netlist.ports if only is None else [key[1] for key in only if key[0] == "port"]
    for inst in insts:
        master = netlist.insts[inst][0]
        model = models.get(master)
        pins = netlist.pins[inst]

        def read(pin):
            net = pins.get(pin, (None, "-"))[1]
            return simulation.value(net, overrides) if net != "-" else 0

        if model["kind"] == "flop":
            for name in ("next", "clear", "preset"):
                if name in model:
                    function, names = model[name]
                    pin = "D" if name == "next" else names[0]
                    sinks[(name, inst)] = (function({n: read(n) for n in names}, MASK), pin)
        elif model["kind"] == "clock_gate":
            value = 0
            for pin in model["enables"]:
                value |= read(pin)
            sinks[("enable", inst)] = (value, model["enables"][0])
        elif model["kind"] == "box":
            for pin, (direction, net) in pins.items():
                if direction != "output" and not ignored(f"{inst}/{pin}"):
                    sinks[("pin", inst, pin)] = (read(pin), pin)
    for name in ports:
        direction, net = netlist.ports[name]
        if direction == "output" and not ignored(name):
            sinks[("port", name)] = (simulation.value(net, overrides) if net != "-" else 0, None)
    return sinks


def sink_pin(netlist, key):
    # the instance and pin, or port, whose net a repair replaces
    if key[0] == "port":
        return ("", key[1])
    if key[0] == "pin":
        return (key[1], key[2])
    return None


class Plan:
    def __init__(self, base, revision, base_simulation, revision_simulation, models, prefix):
        self.base = base
        self.revision = revision
        self.base_simulation = base_simulation
        self.revision_simulation = revision_simulation
        self.models = models
        self.prefix = prefix
        self.cells = {}
        self.nets = []
        self.connections = []
        self.mapped = {}
        self.reused = set()
        self.forbidden = set()
        self.new_flops = {}
        self.finished = set()
        self.proven = None
        self.index = defaultdict(list)
        for net, value in base_simulation.values.items():
            if net in base.driver and value not in (0, MASK):
                self.index[value].append(net)
        self.counter = 0

    def fresh(self, kind):
        self.counter += 1
        return f"{self.prefix}{kind}_{self.counter}"

    def reusable(self, net, forbidden):
        if self.proven is not None:
            return self.proven(net)
        value = self.revision_simulation.values.get(net)
        if value is None:
            return None
        if value in (0, MASK):
            return None
        for candidate in self.index.get(value, []):
            if candidate not in forbidden and candidate not in self.forbidden:
                return candidate
        return None

    def cone_size(self, net, forbidden, seen=None):
        # new cells that copying the revision's net would take
        seen = set() if seen is None else seen
        stack = [net]
        count = 0
        while stack:
            net = stack.pop()
            if net in self.mapped or net in seen or self.reusable(net, forbidden):
                continue
            seen.add(net)
            source = self.revision.driver.get(net)
            if not source or not source[0]:
                continue
            inst = source[0]
            if inst in seen:
                continue
            seen.add(inst)
            model = self.models.get(self.revision.insts[inst][0])
            if model["kind"] != "logic":
                continue
            count += 1
            for pin, (direction, input_net) in self.revision.pins[inst].items():
                if direction != "output" and input_net != "-":
                    stack.append(input_net)
        return count

    def copy(self, net, forbidden=frozenset()):
        # the base's net that carries the revision's net, made by new cells where none does
        if net in self.mapped:
            return self.mapped[net]
        reused = self.reusable(net, forbidden)
        if reused:
            self.mapped[net] = reused
            self.reused.add(reused)
            return reused
        source = self.revision.driver.get(net)
        if source is None:
            raise PatchError(f"revision net {net} has no driver")
        inst, pin = source
        if not inst:
            base_net = self.base.ports.get(pin, (None, "-"))[1]
            if base_net == "-":
                raise PatchError(f"port {pin} has no net in the base")
            self.mapped[net] = base_net
            return base_net
        master = self.revision.insts[inst][0]
        model = self.models.get(master)
        if model["kind"] != "logic":
            if inst in self.base.insts:
                base_net = self.base.net(inst, pin)
                if base_net == "-":
                    raise PatchError(f"{inst}/{pin} drives no net in the base")
                self.mapped[net] = base_net
                return base_net
            if model["kind"] == "flop":
                if inst in self.new_flops:
                    return self.cells[inst]["pins"][pin]
                return self.add_flop(inst, net, pin)
            raise PatchError(f"revision cell {inst} ({master}) is new and not logic")
        name = self.fresh("cell")
        self.cells[name] = {"master": master, "from": inst, "pins": {}}
        outputs = {}
        for output_pin, (direction, output_net) in self.revision.pins[inst].items():
            if direction == "output" and output_net != "-":
                new_net = self.fresh("net")
                self.nets.append(new_net)
                self.mapped[output_net] = new_net
                outputs[output_pin] = new_net
                self.cells[name]["pins"][output_pin] = new_net
        for input_pin, (direction, input_net) in self.revision.pins[inst].items():
            if direction != "output":
                if input_net == "-":
                    continue
                self.cells[name]["pins"][input_pin] = self.copy(input_net, forbidden)
        return self.mapped[net]

    def add_flop(self, inst, net, pin):
        master = self.revision.insts[inst][0]
        self.cells[inst] = {"master": master, "from": inst, "pins": {}, "flop": True}
        self.new_flops[inst] = None
        for output_pin, (direction, output_net) in self.revision.pins[inst].items():
            if direction == "output" and output_net != "-":
                new_net = self.fresh("net")
                self.nets.append(new_net)
                self.mapped[output_net] = new_net
                self.cells[inst]["pins"][output_pin] = new_net
        # data inputs later, once the register exists, since its own output may feed them
        return self.mapped[net]

    def finish_flops(self):
        done = self.finished
        while set(self.new_flops) - done:
            for inst in list(set(self.new_flops) - done):
                done.add(inst)
                for input_pin, (direction, input_net) in self.revision.pins[inst].items():
                    if direction == "output" or input_net == "-" or input_pin == "CLK":
                        continue
                    self.cells[inst]["pins"][input_pin] = self.copy(input_net)
                clock = self.revision.net(inst, "CLK")
                source = self.revision.driver.get(clock)
                if source is None:
                    raise PatchError(f"new register {inst} has an undriven clock")
                if not source[0]:
                    root = self.base.ports.get(source[1], (None, "-"))[1]
                elif source[0] in self.base.insts:
                    root = self.base.net(*source)
                else:
                    raise PatchError(f"new register {inst} is clocked by new cell {source[0]}")
                self.new_flops[inst] = root


def transitive_fanout(netlist, models, simulation, net):
    # logic cells behind a net, in evaluation order, and the nets and sink instances they reach
    cells = set()
    nets = {net}
    stack = [net]
    sinks = set()
    while stack:
        current = stack.pop()
        for inst, pin in netlist.loads.get(current, []):
            if not inst:
                sinks.add(("port", pin))
                continue
            if models.get(netlist.insts[inst][0])["kind"] == "logic":
                if inst not in cells:
                    cells.add(inst)
                    for output_pin, (direction, output_net) in netlist.pins[inst].items():
                        if direction == "output" and output_net != "-" and output_net not in nets:
                            nets.add(output_net)
                            stack.append(output_net)
            else:
                sinks.add(("inst", inst))
    return sorted(cells, key=simulation.rank.get), nets, sinks


def copies(netlist, by_value, value, net):
    # the base nets that carry a net's function or its inverse, by their values: the repair's buffer trees and
    # the copies that synthesis made of one term; only the first of each chain is taken, since its buffers and
    # inverters follow it
    if value in (0, MASK):
        return [(net, False)]
    group = {other: False for other in by_value.get(value, [])}
    group.update({other: True for other in by_value.get(value ^ MASK, [])})
    group.setdefault(net, False)
    roots = []
    for other, inverted in group.items():
        inst = netlist.driver[other][0]
        inputs = [input_net for direction, input_net in netlist.pins[inst].values() if direction != "output"]
        if not any(input_net in group for input_net in inputs):
            roots.append((other, inverted))
    return sorted(roots)


def transitive_fanout_of(netlist, models, simulation, nets):
    # the fanout of several nets, without the cells that drive any of them, so that the values set on them stay
    cells, reached_nets, sinks = set(), set(), set()
    for net in nets:
        found, found_nets, found_sinks = transitive_fanout(netlist, models, simulation, net)
        cells.update(found)
        reached_nets |= found_nets
        sinks |= found_sinks
    starts = set(nets)
    cells = {inst for inst in cells
             if not any(direction == "output" and output in starts for direction, output in netlist.pins[inst].values())}
    return sorted(cells, key=simulation.rank.get), reached_nets, sinks


def changed_sinks(base, patched, models, simulation, ignored, revision_sinks):
    # sinks whose cone in the patched netlist holds a new cell or a changed connection, and every sink whose value
    # differs from the revision's; the cones of the others are the base's cell by cell
    starts = []
    reached = set()
    for inst, pins in patched.pins.items():
        if inst in base.insts and pins == base.pins[inst]:
            continue
        if models.get(patched.insts[inst][0])["kind"] == "logic":
            starts.extend(net for direction, net in pins.values() if direction == "output" and net != "-")
        else:
            reached.add(("inst", inst))
    for name, (direction, net) in patched.ports.items():
        if direction == "output" and base.ports.get(name) != (direction, net):
            reached.add(("port", name))
    for net in starts:
        reached |= transitive_fanout(patched, models, simulation, net)[2]
    changed = set()
    for key in revision_sinks:
        if (key[0] == "port" and ("port", key[1]) in reached) or (key[0] != "port" and ("inst", key[1]) in reached):
            changed.add(key)
    patched_sinks = sink_values(patched, models, simulation, ignored)
    for key, (value, _) in revision_sinks.items():
        if key not in patched_sinks or patched_sinks[key][0] != value:
            changed.add(key)
    return changed


def transitive_fanin(netlist, models, nets):
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen or net == "-":
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if source and source[0] and models.get(netlist.insts[source[0]][0])["kind"] == "logic":
            for pin, (direction, input_net) in netlist.pins[source[0]].items():
                if direction != "output":
                    stack.append(input_net)
    return seen


def sink_nets(netlist, models, key):
    if key[0] == "port":
        return [netlist.ports[key[1]][1]]
    inst = key[1]
    if key[0] == "pin":
        return [netlist.net(inst, key[2])]
    model = models.get(netlist.insts[inst][0])
    if key[0] == "enable":
        return [netlist.net(inst, pin) for pin in model["enables"]]
    function, names = model[key[0]]
    return [netlist.net(inst, pin) for pin in names]


def describe(key):
    if key[0] == "port":
        return key[1]
    if key[0] == "pin":
        return f"{key[1]}/{key[2]}"
    return f"{key[1]} ({key[0]})"


def patched_netlist(base, revision, plan, removed):
    # the base with the patch laid on it, in the order in which the layout applies it
    patched = Netlist()
    patched.ports = dict(base.ports)
    patched.insts = {inst: list(fields) for inst, fields in base.insts.items()}
    patched.pins = defaultdict(dict, {inst: dict(pins) for inst, pins in base.pins.items()})
    for name, cell in plan.cells.items():
        patched.insts[name] = [cell["master"], 0.0, 0.0, True]
        directions = revision.pins[cell["from"]]
        patched.pins[name] = {pin: (directions[pin][0], net) for pin, net in cell["pins"].items()}
    members = defaultdict(list)
    for inst, pins in patched.pins.items():
        for pin, (direction, net) in pins.items():
            if direction != "output" and net != "-":
                members[net].append((inst, pin))
    for kind, target, replacement in plan.connections:
        if kind == "drive":
            for inst, pin in members.pop(target, []):
                if patched.pins[inst].get(pin, (None, None))[1] == target:
                    patched.pins[inst][pin] = (patched.pins[inst][pin][0], replacement)
                    members[replacement].append((inst, pin))
            for name, (direction, net) in list(patched.ports.items()):
                if net == target and direction == "output":
                    patched.ports[name] = (direction, replacement)
        elif target[0]:
            inst, pin = target
            patched.pins[inst][pin] = (patched.pins[inst][pin][0], replacement)
            members[replacement].append((inst, pin))
        else:
            patched.ports[target[1]] = (patched.ports[target[1]][0], replacement)
    for inst in removed:
        del patched.insts[inst]
        del patched.pins[inst]
    patched.connect()
    return patched


def sweep(base, revision, plan, models):
    # logic left without loads: base cells whose nets lost loads to the patch, and new cells that a later proof
    # round replaced; new cells are dropped from the plan, base cells are returned for removal
    patched = patched_netlist(base, revision, plan, ())
    loads = {net: len(items) for net, items in patched.loads.items()}
    for kind, target, replacement in plan.connections:
        if kind == "drive":
            loads[replacement] = loads.get(replacement, 0) + 1
    queue = list(plan.cells)
    for net, items in base.loads.items():
        if loads.get(net, 0) < len(items) and net in patched.driver and patched.driver[net][0]:
            queue.append(patched.driver[net][0])
    dead = set()
    while queue:
        inst = queue.pop()
        if inst in dead or models.get(patched.insts[inst][0])["kind"] != "logic":
            continue
        outputs = [net for direction, net in patched.pins[inst].values() if direction == "output" and net != "-"]
        if any(loads.get(net, 0) > 0 for net in outputs):
            continue
        dead.add(inst)
        for direction, net in patched.pins[inst].values():
            if direction != "output" and net != "-":
                loads[net] -= 1
                if loads[net] == 0 and net in patched.driver and patched.driver[net][0]:
                    queue.append(patched.driver[net][0])
    dropped = {inst for inst in dead if inst in plan.cells}
    for inst in dropped:
        outputs = {net for pin, net in plan.cells[inst]["pins"].items()
                   if revision.pins[plan.cells[inst]["from"]][pin][0] == "output"}
        plan.nets = [net for net in plan.nets if net not in outputs]
        del plan.cells[inst]
    return sorted(dead - dropped)


def mend(failing, prover, plan, base, revision, models):
    # the revision's cone of each sink that was not proved, on nets proved equal to the revision's
    plan.mapped = {}
    plan.proven = prover.patched_net

    def load(target, net):
        plan.connections = [item for item in plan.connections if item[0] != "load" or item[1] != target]
        plan.connections.append(("load", target, net))

    for key in failing:
        if key[0] in ("next", "clear", "preset") and key[1] in plan.new_flops:
            for pin, (direction, net) in revision.pins[key[1]].items():
                if direction != "output" and net != "-" and pin != "CLK":
                    plan.cells[key[1]]["pins"][pin] = plan.copy(net)
            continue
        if key[0] == "port":
            net = revision.ports[key[1]][1]
            if net != "-":
                load(("", key[1]), plan.copy(net))
            continue
        if key[0] == "next":
            pins = ["D"]
        elif key[0] in ("clear", "preset"):
            pins = [models.get(base.insts[key[1]][0])[key[0]][1][0]]
        elif key[0] == "enable":
            pins = models.get(base.insts[key[1]][0])["enables"]
        else:
            pins = [key[2]]
        for pin in pins:
            net = revision.net(key[1], pin)
            if net != "-":
                load((key[1], pin), plan.copy(net))
    plan.finish_flops()
    plan.proven = None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--constant", action="append", default=["scan_en=0"])
    parser.add_argument("--ignore", action="append", default=["*/scan_in*", "scan_out*"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    start = time.time()
    lines = []

    def say(text):
        print(text)
        lines.append(text)

    base = Netlist(args.base)
    revision = Netlist(args.revision)
    masters = {master for master, *_ in base.insts.values()} | {master for master, *_ in revision.insts.values()}
    models = Models(read_cells(args.liberty.split(), masters))
    constants = {}
    for item in args.constant:
        name, value = item.split("=")
        constants[name] = int(value)

    def ignored(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in args.ignore)

    # random patterns first, then patterns that set the nets which those left constant
    base_simulation = Simulation(base, models, constants)
    revision_simulation = Simulation(revision, models, constants)
    assignments = []
    failed = 0
    rare = 0
    for netlist, simulation in ((revision, revision_simulation), (base, base_simulation)):
        justifier = Justifier(netlist, models, constants)
        for net, want in rare_nets(netlist, models, simulation):
            if justifier.value(net, {}, {}) is not None:
                continue
            rare += 1
            assignment = justifier.justify(net, want)
            if assignment is None:
                failed += 1
            elif assignment:
                assignments.append(assignment)
    slots = force_patterns(assignments, PATTERNS // 4)
    base_simulation = Simulation(base, models, constants)
    revision_simulation = Simulation(revision, models, constants)
    say(f"base {args.base}: {len(base.insts)} cells, revision {args.revision}: {len(revision.insts)} cells")
    say(f"{PATTERNS} patterns: {PATTERNS - slots} random, {slots} that set {len(assignments)} of {rare} nets the "
        f"random ones left constant, {failed} of them not set within the search's budget")

    revision_sinks = sink_values(revision, models, revision_simulation, ignored)
    base_sinks = sink_values(base, models, base_simulation, ignored)
    removed = sorted(key for key in base_sinks if key not in revision_sinks and key[0] != "pin")
    if removed:
        raise PatchError(f"{len(removed)} base registers or sinks are not in the revision, such as {removed[:3]}")

    def differing(current):
        return sorted(key for key, (value, _) in revision_sinks.items()
                      if key not in current or current[key][0] != value)

    bad = differing(base_sinks)
    new_registers = sorted({key[1] for key in bad if key[0] == "next" and key[1] not in base.insts})
    say(f"{len(bad)} next states and outputs differ, {len(new_registers)} of them of new registers: "
        + ", ".join(new_registers))

    plan = Plan(base, revision, base_simulation, revision_simulation, models, args.prefix)
    revision_index = {}
    for net, value in revision_simulation.values.items():
        source = revision.driver.get(net)
        if source and source[0] and models.get(revision.insts[source[0]][0])["kind"] == "logic":
            revision_index.setdefault(value, net)
    overrides = {}
    points = []
    evaluations = 0
    total_evaluations = 0

    # points of the base whose function, taken from a net of the revision, mends whole groups of sinks
    while True:
        current = sink_values(base, models, base_simulation, ignored, overrides)
        bad = [key for key in differing(current) if key[1] in base.insts or key[0] == "port"]
        if not bad:
            break
        bad_set = set(bad)
        revision_cone = transitive_fanin(revision, models, [net for key in bad for net in sink_nets(revision, models, key)])
        base_cone = transitive_fanin(base, models, [net for key in bad for net in sink_nets(base, models, key)])
        fresh = [net for net in revision_cone
                 if revision.driver.get(net, ("", ""))[0]
                 and models.get(revision.insts[revision.driver[net][0]][0])["kind"] == "logic"
                 and revision_simulation.values.get(net, 0) not in (0, MASK)
                 and not plan.reusable(net, frozenset())]
        candidates = [net for net in base_cone
                      if net not in plan.forbidden and net not in plan.reused
                      and base.driver.get(net, ("", ""))[0]
                      and models.get(base.insts[base.driver[net][0]][0])["kind"] == "logic"]
        candidate_values = [(net, base_simulation.value(net, overrides)) for net in candidates]
        by_value = defaultdict(list)
        for candidate, value in candidate_values:
            if value not in (0, MASK):
                by_value[value].append(candidate)
        pairs = []
        for net in fresh:
            value = revision_simulation.values[net]
            distances = sorted(((value ^ other).bit_count(), candidate) for candidate, other in candidate_values)
            pairs.extend((distance, net, candidate) for distance, candidate in distances[:NEAREST])
        pairs.sort()
        best = None
        tried = set()
        total_evaluations += evaluations
        evaluations = 0
        for distance, net, candidate in pairs:
            if evaluations >= EVALUATIONS or (best and best[0] >= len(bad) and distance > best[3]):
                break
            roots = copies(base, by_value, base_simulation.value(candidate, overrides), candidate)
            inverse = None
            if any(inverted for _, inverted in roots):
                inverse = revision_index.get(revision_simulation.values[net] ^ MASK)
                if inverse is None:
                    roots = [(root, inverted) for root, inverted in roots if not inverted]
            group = tuple(sorted(roots))
            if (net, group) in tried:
                continue
            tried.add((net, group))
            evaluations += 1
            cells, nets, reached = transitive_fanout_of(base, models, base_simulation, [root for root, _ in roots])
            if nets & plan.reused:
                continue
            trial = dict(overrides)
            for root, inverted in roots:
                trial[root] = revision_simulation.values[net] ^ (MASK if inverted else 0)
            for inst in cells:
                base_simulation.evaluate(inst, _Reader(base_simulation, trial), trial)
            after = sink_values(base, models, base_simulation, ignored, trial, reached)
            fixed = 0
            broken = 0
            for key, (value, _) in after.items():
                if key not in revision_sinks or after[key][0] == current[key][0]:
                    continue
                if value == revision_sinks[key][0]:
                    fixed += key in bad_set
                else:
                    broken += 1
            if fixed == 0 or broken:
                continue
            cost = plan.cone_size(net, frozenset(nets))
            if any(inverted for _, inverted in roots):
                cost += plan.cone_size(inverse, frozenset(nets))
            score = (fixed, -cost)
            if best is None or score > best[0:2]:
                best = (fixed, -cost, (net, roots, inverse, trial, nets), distance)
        if best is None:
            break
        net, roots, inverse, trial, nets = best[2]
        before = len(plan.cells)
        plan.forbidden |= nets
        replacement = plan.copy(net, frozenset(nets))
        if any(inverted for _, inverted in roots):
            inverse_replacement = plan.copy(inverse, frozenset(nets))
        for root, inverted in roots:
            plan.connections.append(("drive", root, inverse_replacement if inverted else replacement))
        names = " ".join(("~" if inverted else "") + root for root, inverted in roots)
        points.append((names, net, best[0], len(plan.cells) - before))
        overrides = trial
        say(f"point {names}: takes revision net {net}, mends {best[0]} of {len(bad)}, "
            f"{len(plan.cells) - before} new cells")

    # what no point mended: the revision's cone copied up to each remaining sink, new registers included
    current = sink_values(base, models, base_simulation, ignored, overrides)
    remaining = differing(current)
    direct = 0
    for key in remaining:
        if key[0] in ("next", "clear", "preset") and key[1] in plan.new_flops:
            continue
        if key[0] in ("next", "clear", "preset") and key[1] not in base.insts:
            plan.copy(revision.net(key[1], "QN") if "QN" in revision.pins[key[1]] else
                      next(net for pin, (direction, net) in revision.pins[key[1]].items() if direction == "output"))
            continue
        if key[0] == "next":
            pins = ["D"]
        elif key[0] in ("clear", "preset"):
            pins = [models.get(base.insts[key[1]][0])[key[0]][1][0]]
        elif key[0] == "enable":
            pins = models.get(base.insts[key[1]][0])["enables"]
        elif key[0] == "pin":
            pins = [key[2]]
        else:
            pins = [None]
        for pin in pins:
            if key[0] == "port":
                revision_net = revision.ports[key[1]][1]
                target = ("", key[1])
            else:
                revision_net = revision.net(key[1], pin)
                target = (key[1], pin)
            if revision_net == "-":
                continue
            replacement = plan.copy(revision_net)
            plan.connections.append(("load", target, replacement))
            direct += 1
    plan.finish_flops()
    say(f"{len(points)} points, {direct} sinks connected to copied cones, {len(plan.cells)} new cells, "
        f"{total_evaluations + evaluations} trials")

    # the proof: every sink of the patched netlist against the revision; a sink that is not proved takes the
    # revision's cone, built on nets of the patched netlist proved equal to the revision's, and the proof runs again
    for round_number in range(1, PROOF_ROUNDS + 1):
        removed_cells = sweep(base, revision, plan, models)
        patched = patched_netlist(base, revision, plan, removed_cells)
        patched_simulation = Simulation(patched, models, constants)
        changed = changed_sinks(base, patched, models, patched_simulation, ignored, revision_sinks)
        focus = transitive_fanin(revision, models, [net for key in changed for net in sink_nets(revision, models, key)])
        prover = Prover(patched, revision, models, constants, patched_simulation, revision_simulation, ignored, MASK,
                        random_word, focus=focus)
        failing, extra, total = prover.compare(changed)
        unchanged = prover.unchanged
        say(f"proof {round_number}: {total - len(failing) - len(unchanged)} of {total} sinks proved "
            f"({len(changed)} behind the patch), {len(unchanged)} taken as the base's, {prover.exhaustive_calls} cones "
            f"evaluated in full, {prover.solver_calls} SAT miters, {prover.undecided} undecided; "
            f"{len(plan.cells)} new cells, {len(removed_cells)} removed")
        if extra:
            raise PatchError(f"{len(extra)} sinks of the patched netlist are not in the revision, such as {extra[:3]}")
        if not failing:
            break
        say("  not proved: " + ", ".join(describe(key) for key in failing[:12])
            + (f" and {len(failing) - 12} more" if len(failing) > 12 else ""))
        mend(failing, prover, plan, base, revision, models)
    else:
        raise PatchError(f"{len(failing)} sinks not proved after {PROOF_ROUNDS} rounds, such as {failing[:5]}")
    dead = set(removed_cells)

    # places: new cells near the base's pins that they connect to, then near each other; a new register goes
    # by its outputs alone, since its data input comes from registers with the whole cycle to spare
    def placing_pins(cell):
        if cell.get("flop"):
            outputs = [pin for pin, (direction, _) in revision.pins[cell["from"]].items() if direction == "output"]
            return {pin: net for pin, net in cell["pins"].items() if pin in outputs}
        return cell["pins"]

    places = {}
    members = defaultdict(list)
    for name, cell in plan.cells.items():
        for pin, net in cell["pins"].items():
            members[net].append(name)
    anchors = {}
    for kind, target, replacement in plan.connections:
        if kind == "drive":
            for inst, pin in base.loads.get(target, []):
                if inst and inst not in dead:
                    anchors.setdefault(replacement, []).append(tuple(base.insts[inst][1:3]))
        else:
            if target[0]:
                anchors.setdefault(replacement, []).append(tuple(base.insts[target[0]][1:3]))
    for name, cell in plan.cells.items():
        points_here = []
        for pin, net in placing_pins(cell).items():
            source = base.driver.get(net)
            if source and source[0] and source[0] not in dead:
                points_here.append(tuple(base.insts[source[0]][1:3]))
            for inst, load_pin in base.loads.get(net, []):
                if inst and inst not in dead and len(base.loads[net]) < 20:
                    points_here.append(tuple(base.insts[inst][1:3]))
            points_here.extend(anchors.get(net, []))
        places[name] = points_here
    fixed_places = {}
    for name, found in places.items():
        if found:
            fixed_places[name] = (sum(x for x, _ in found) / len(found), sum(y for _, y in found) / len(found))
    positions = dict(fixed_places)
    for _ in range(20):
        for name, cell in plan.cells.items():
            neighbours = [positions[other] for net in placing_pins(cell).values() for other in members[net]
                          if other != name and other in positions]
            own = [fixed_places[name]] if name in fixed_places else []
            found = own * 2 + neighbours
            if found:
                positions[name] = (sum(x for x, _ in found) / len(found), sum(y for _, y in found) / len(found))
    unplaced = [name for name in plan.cells if name not in positions]
    if unplaced:
        raise PatchError(f"no place found for {unplaced[:5]}")

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w") as handle:
        for net in plan.nets:
            handle.write(f"net\t{net}\n")
        for name, cell in plan.cells.items():
            x, y = positions[name]
            role = "flop" if cell.get("flop") else "cell"
            handle.write(f"{role}\t{name}\t{cell['master']}\t{x:.3f}\t{y:.3f}\t{cell['from']}\n")
        for name, cell in plan.cells.items():
            for pin, net in cell["pins"].items():
                handle.write(f"connect\t{name}\t{pin}\t{net}\n")
        for kind, target, replacement in plan.connections:
            if kind == "drive":
                handle.write(f"move\t{target}\t{replacement}\n")
            elif kind == "load":
                inst, pin = target
                if inst:
                    handle.write(f"reconnect\t{inst}\t{pin}\t{replacement}\n")
                else:
                    handle.write(f"port\t{pin}\t{replacement}\n")
        for name, root in plan.new_flops.items():
            handle.write(f"clock\t{name}\t{root}\n")
        for inst in removed_cells:
            handle.write(f"remove\t{inst}\n")
    say(f"patch {out}: {len(plan.cells)} cells added ({len(plan.new_flops)} registers), {len(removed_cells)} removed, "
        f"{len(plan.reused)} base nets reused, {time.time() - start:.0f} s")
    for candidate, net, fixed, cells in points:
        say(f"  point {candidate} <- {net}: {fixed} sinks, {cells} cells")
    Path(args.report).write_text("\n".join(lines) + "\n")
    Path(args.report).with_name("unchanged.txt").write_text("".join(describe(key) + "\n" for key in unchanged))
    return 0


class _Reader:
    # values of a trial: its own first, then the simulation's
    def __init__(self, simulation, trial):
        self.simulation = simulation
        self.trial = trial

    def get(self, net, default=0):
        if net in self.trial:
            return self.trial[net]
        return self.simulation.values.get(net, default)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PatchError, LibertyError, ProofError) as error:
        print(f"FAIL patch: {error}")
        sys.exit(1)
