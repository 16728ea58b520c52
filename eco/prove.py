import functools
import itertools
import subprocess
import tempfile
from pathlib import Path

EXHAUSTIVE_LEAVES = 14
CONE_CELLS = 12000
CANDIDATES = 3
SOLVER_SECONDS = 20


class ProofError(Exception):
    pass


@functools.lru_cache(maxsize=None)
def variable_patterns(count):
    # the usual truth-table columns of count variables, each 2**count bits wide
    width = 1 << count
    mask = (1 << width) - 1
    patterns = []
    for position in range(count):
        block = 1 << position
        unit = ((1 << block) - 1) << block
        word = 0
        for start in range(0, width, 2 * block):
            word |= unit << start
        patterns.append(word)
    return patterns, mask


class Space:
    # literals shared by both netlists: 2 * node + inversion; node 0 is the constant 0, sources and the patched
    # netlist's logic get nodes of their own
    def __init__(self):
        self.nodes = 1
        self.sources = {}
        self.functions = {}
        self.values = [0]
        self.value_index = {0: [0]}

    def node(self, value):
        node = self.nodes
        self.nodes += 1
        self.values.append(value)
        return node

    def source(self, key, value):
        if key not in self.sources:
            self.sources[key] = self.node(value)
        return self.sources[key]


def normalize(function, names, literals):
    # a cell's function over the literals at its pins: returns a literal where it reduces to one, else the
    # key (nodes, table) of the function and the output inversion
    nodes = sorted({literal >> 1 for literal in literals.values() if literal >> 1})
    for _ in range(2):
        patterns, mask = variable_patterns(len(nodes))
        column = {node: patterns[position] for position, node in enumerate(nodes)}
        arguments = {}
        for name in names:
            literal = literals.get(name, 0)
            value = column.get(literal >> 1, 0)
            arguments[name] = value ^ mask if literal & 1 else value
        table = function(arguments, mask)
        used = []
        for position, node in enumerate(nodes):
            block = 1 << position
            ones = table & patterns[position]
            zeros = table & ~patterns[position] & mask
            if (ones >> block) != zeros:
                used.append(node)
        if len(used) == len(nodes):
            break
        nodes = used
    inverted = table & 1
    if inverted:
        table ^= mask
    if not nodes:
        return inverted, None
    if len(nodes) == 1 and table == patterns[0]:
        return 2 * nodes[0] + inverted, None
    return inverted, (tuple(nodes), table)


class Side:
    # one netlist's nets as literals of the shared space
    def __init__(self, netlist, models, constants, simulation, space, word):
        self.netlist = netlist
        self.word = word
        self.models = models
        self.constants = constants
        self.simulation = simulation
        self.space = space
        self.literal = {}
        self.driver_cell = {}
        for inst in simulation.order:
            for pin, (direction, net) in netlist.pins[inst].items():
                if direction == "output" and net != "-":
                    self.driver_cell[net] = (inst, pin)
        self.sources()

    def sources(self):
        netlist = self.netlist
        space = self.space
        for name, (direction, net) in netlist.ports.items():
            if direction != "input" or net == "-":
                continue
            if name in self.constants:
                self.literal[net] = self.constants[name]
            else:
                self.literal[net] = 2 * space.source("port " + name, self.word("port " + name))
        for inst, (master, *_) in netlist.insts.items():
            model = self.models.get(master)
            pins = netlist.pins[inst]
            if model["kind"] == "flop":
                state = space.source("state " + inst, self.word("state " + inst))
                for pin, (function, names) in model["outputs"].items():
                    net = pins.get(pin, (None, "-"))[1]
                    if net == "-":
                        continue
                    ones = function({model["state"]: 1, model["inverse"]: 0}, 1)
                    zeros = function({model["state"]: 0, model["inverse"]: 1}, 1)
                    self.literal[net] = ones if ones == zeros else 2 * state + zeros
            elif model["kind"] != "logic":
                for pin, (direction, net) in pins.items():
                    if direction == "output" and net != "-":
                        self.literal[net] = 2 * space.source(f"pin {inst}/{pin}", self.word(f"pin {inst}/{pin}"))

    def pin_literals(self, inst, names):
        pins = self.netlist.pins[inst]
        literals = {}
        for name in names:
            net = pins.get(name, (None, "-"))[1]
            literals[name] = self.literal.get(net, 0) if net != "-" else 0
        return literals

    def missing(self, inst, names):
        pins = self.netlist.pins[inst]
        return [pins[name][1] for name in names
                if name in pins and pins[name][1] != "-" and pins[name][1] not in self.literal]


class Prover:
    # the patched netlist against the revision, register by register: every next state, clear, preset, clock-gate
    # enable, black-box input and output port is proved by structural hashing where the two netlists agree, and by
    # exhaustive evaluation or a SAT miter on cut cones elsewhere
    def __init__(self, patched, revision, models, constants, patched_simulation, revision_simulation, ignored,
                 mask, word, solver="z3", focus=None):
        self.models = models
        self.focus = focus
        self.ignored = ignored
        self.mask = mask
        self.solver = solver
        self.space = Space()
        self.space.value_index = {0: [0], mask: [1]}
        self.hash = {}
        self.matched = {0}
        self.representative = {}
        self.nets_of = {}
        self.revision_only = set()
        self.revision_nets = {}
        self.solver_calls = 0
        self.exhaustive_calls = 0
        self.undecided = 0
        self.patched = Side(patched, models, constants, patched_simulation, self.space, word)
        self.revision = Side(revision, models, constants, revision_simulation, self.space, word)
        self.source_nodes = set(self.space.sources.values())
        for node in self.source_nodes:
            self.index(node, self.space.values[node])
        self.sweep_patched()
        self.sweep_revision()

    def index(self, node, value):
        self.space.value_index.setdefault(value, []).append(2 * node)
        self.space.value_index.setdefault(value ^ self.mask, []).append(2 * node + 1)

    def sweep_patched(self):
        side = self.patched
        netlist = side.netlist
        for net, literal in side.literal.items():
            self.nets_of.setdefault(literal, []).append(net)
            self.representative.setdefault(literal >> 1, net)
        for inst in side.simulation.order:
            model = self.models.get(netlist.insts[inst][0])
            for pin, (function, names) in model["outputs"].items():
                net = netlist.pins[inst].get(pin, (None, "-"))[1]
                if net == "-":
                    continue
                literal = self.evaluate(side, inst, function, names, net, create=True)
                self.nets_of.setdefault(literal, []).append(net)
                self.representative.setdefault(literal >> 1, net)

    def evaluate(self, side, inst, function, names, net, create):
        inverted, key = normalize(function, names, side.pin_literals(inst, names))
        if key is None:
            side.literal[net] = inverted
            return inverted
        if key in self.hash:
            literal = self.hash[key] ^ inverted
        elif create:
            value = side.simulation.value(net)
            node = self.space.node(value ^ self.mask if inverted else value)
            self.hash[key] = 2 * node
            self.index(node, self.space.values[node])
            literal = 2 * node + inverted
        else:
            return None
        side.literal[net] = literal
        return literal

    def sweep_revision(self):
        side = self.revision
        netlist = side.netlist
        for net, literal in side.literal.items():
            self.matched.add(literal >> 1)
            self.revision_nets.setdefault(literal, net)
        for inst in side.simulation.order:
            model = self.models.get(netlist.insts[inst][0])
            for pin, (function, names) in model["outputs"].items():
                net = netlist.pins[inst].get(pin, (None, "-"))[1]
                if net == "-":
                    continue
                literal = self.evaluate(side, inst, function, names, net, create=False)
                if literal is None and (self.focus is None or net in self.focus):
                    literal = self.search(net)
                if literal is None:
                    # logic of the revision alone: a node of its own, hashed so that copies of it agree
                    inverted, key = normalize(function, names, side.pin_literals(inst, names))
                    node = self.space.node(None)
                    self.hash[key] = 2 * node
                    literal = 2 * node + inverted
                    self.revision_only.add(node)
                side.literal[net] = literal
                self.matched.add(literal >> 1)
                self.revision_nets.setdefault(literal, net)

    def search(self, net):
        value = self.revision.simulation.value(net)
        tried = 0
        for literal in self.space.value_index.get(value, []):
            if tried >= CANDIDATES:
                break
            tried += 1
            if self.equal(net, literal):
                return literal
        return None

    def cone(self, side, net, stop, cells, leaves, limit):
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            literal = side.literal.get(current)
            if literal is not None and current != net and stop(literal):
                leaves[current] = literal
                continue
            driver = side.driver_cell.get(current)
            if driver is None:
                leaves[current] = literal if literal is not None else 0
                continue
            inst = driver[0]
            if inst in cells:
                continue
            cells[inst] = None
            if len(cells) > limit:
                return False
            for pin, (direction, input_net) in side.netlist.pins[inst].items():
                if direction != "output" and input_net != "-":
                    stack.append(input_net)
        return True

    def equal(self, revision_net, literal):
        # the revision's net against a literal of the patched netlist: first on cones cut at the matched points
        # that both cones pass through, then, where that finds a difference, on whole cones down to the sources,
        # since a cut can lose a relation between its points
        if literal >> 1 == 0:
            patched_net = None
        else:
            patched_net = self.representative.get(literal >> 1)
            if patched_net is None:
                return False
            polarity = (literal ^ self.patched.literal[patched_net]) & 1
        sources = self.source_nodes

        def source_stop(found):
            return (found >> 1) in sources or found >> 1 == 0

        cones = []
        for side, net in ((self.revision, revision_net), (self.patched, patched_net)):
            cells, leaves = {}, {}
            if net is not None and not self.cone(side, net, source_stop, cells, leaves, CONE_CELLS):
                self.undecided += 1
                return False
            cones.append((cells, leaves))
        if patched_net is None:
            polarity = literal & 1
        common = self.passed(self.revision, cones[0][0], revision_net) & self.passed(self.patched, cones[1][0],
                                                                                       patched_net)
        attempts = [cones]
        if common:
            cut = []
            for side, net in ((self.revision, revision_net), (self.patched, patched_net)):
                cells, leaves = {}, {}
                if net is not None:
                    self.cone(side, net, lambda found: source_stop(found) or (found >> 1) in common, cells, leaves,
                              CONE_CELLS)
                cut.append((cells, leaves))
            attempts.insert(0, cut)
        for (revision_cells, revision_leaves), (patched_cells, patched_leaves) in attempts:
            leaf_nodes = sorted({found >> 1 for found in list(revision_leaves.values())
                                 + list(patched_leaves.values()) if found >> 1})
            if len(leaf_nodes) <= EXHAUSTIVE_LEAVES:
                self.exhaustive_calls += 1
                if self.exhaustive(revision_net, revision_cells, revision_leaves, patched_net, patched_cells,
                                   patched_leaves, polarity, leaf_nodes):
                    return True
            elif self.satisfiable(revision_net, revision_cells, revision_leaves, patched_net, patched_cells,
                                  patched_leaves, polarity, leaf_nodes) is False:
                return True
        return False

    def passed(self, side, cells, start):
        # nodes of the nets that a cone's cells drive, the start left out
        found = set()
        for inst in cells:
            for direction, net in side.netlist.pins[inst].values():
                if direction == "output" and net != "-" and net != start and net in side.literal:
                    found.add(side.literal[net] >> 1)
        return found

    def ordered(self, side, cells):
        return sorted(cells, key=side.simulation.rank.get)

    def exhaustive(self, revision_net, revision_cells, revision_leaves, patched_net, patched_cells, patched_leaves,
                   polarity, leaf_nodes):
        patterns, mask = variable_patterns(len(leaf_nodes))
        column = {node: patterns[position] for position, node in enumerate(leaf_nodes)}

        def run(side, cells, leaves, net):
            values = {}
            for leaf, found in leaves.items():
                value = column.get(found >> 1, 0)
                values[leaf] = value ^ mask if found & 1 else value
            for inst in self.ordered(side, cells):
                model = self.models.get(side.netlist.insts[inst][0])
                pins = side.netlist.pins[inst]
                for pin, (function, names) in model["outputs"].items():
                    output = pins.get(pin, (None, "-"))[1]
                    if output == "-":
                        continue
                    arguments = {name: values.get(pins.get(name, (None, "-"))[1], 0) for name in names}
                    values[output] = function(arguments, mask)
            return values.get(net, 0)

        left = run(self.revision, revision_cells, revision_leaves, revision_net)
        right = run(self.patched, patched_cells, patched_leaves, patched_net) if patched_net is not None else 0
        return left == (right ^ mask if polarity else right)

    def satisfiable(self, revision_net, revision_cells, revision_leaves, patched_net, patched_cells, patched_leaves,
                    polarity, leaf_nodes):
        # a miter in DIMACS: True when the two differ, False when proved equal, None when undecided
        variables = {}
        clauses = []

        def variable(key):
            if key not in variables:
                variables[key] = len(variables) + 1
            return variables[key]

        false = variable(("constant",))
        clauses.append([-false])

        def leaf_variable(found):
            if found >> 1 == 0:
                base = false
            else:
                base = variable(("node", found >> 1))
            return -base if found & 1 else base

        def encode(side, cells, leaves, tag):
            def net_literal(net):
                if net in leaves:
                    return leaf_variable(leaves[net])
                if net == "-":
                    return false
                return variable((tag, net))

            for inst in cells:
                model = self.models.get(side.netlist.insts[inst][0])
                pins = side.netlist.pins[inst]
                for pin, (function, names) in model["outputs"].items():
                    output = pins.get(pin, (None, "-"))[1]
                    if output == "-":
                        continue
                    inputs = [net_literal(pins.get(name, (None, "-"))[1]) for name in names]
                    out = net_literal(output)
                    for bits in itertools.product((0, 1), repeat=len(names)):
                        value = function(dict(zip(names, bits)), 1)
                        clause = [(-literal if bit else literal) for literal, bit in zip(inputs, bits)]
                        clause.append(out if value else -out)
                        clauses.append(clause)
            return net_literal

        left = encode(self.revision, revision_cells, revision_leaves, "revision")(revision_net)
        if patched_net is not None:
            right = encode(self.patched, patched_cells, patched_leaves, "patched")(patched_net)
        else:
            right = false
        if polarity:
            right = -right
        # left differs from right
        clauses.append([left, right])
        clauses.append([-left, -right])
        self.solver_calls += 1
        with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as handle:
            handle.write(f"p cnf {len(variables)} {len(clauses)}\n")
            for clause in clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")
            path = handle.name
        try:
            result = subprocess.run([self.solver, "-dimacs", f"-T:{SOLVER_SECONDS}", path], capture_output=True,
                                    text=True, timeout=SOLVER_SECONDS + 30)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise ProofError(f"the SAT solver did not run: {error}")
        finally:
            Path(path).unlink()
        status = result.stdout.split("\n", 1)[0].strip()
        if status == "s UNSATISFIABLE":
            return False
        if status == "s SATISFIABLE":
            return True
        self.undecided += 1
        return None

    def sinks(self, side):
        # the literal of each sink, or the key of its function where it reduces to none
        netlist = side.netlist
        found = {}
        for inst, (master, *_) in netlist.insts.items():
            model = self.models.get(master)
            if model["kind"] == "flop":
                for name in ("next", "clear", "preset"):
                    if name in model:
                        function, names = model[name]
                        found[(name, inst)] = self.sink_literal(side, inst, function, names)
            elif model["kind"] == "clock_gate":
                names = model["enables"]
                function = (lambda v, mask, names=names: _any(v, names))
                found[("enable", inst)] = self.sink_literal(side, inst, function, names)
            elif model["kind"] == "box":
                for pin, (direction, net) in netlist.pins[inst].items():
                    if direction != "output" and not self.ignored(f"{inst}/{pin}"):
                        found[("pin", inst, pin)] = side.literal.get(net, 0) if net != "-" else 0
        for name, (direction, net) in netlist.ports.items():
            if direction == "output" and not self.ignored(name):
                found[("port", name)] = side.literal.get(net, 0) if net != "-" else 0
        return found

    def sink_literal(self, side, inst, function, names):
        inverted, key = normalize(function, names, side.pin_literals(inst, names))
        if key is None:
            return inverted
        if key in self.hash:
            return self.hash[key] ^ inverted
        return ("function", key, inverted)

    def compare(self, changed=None):
        # sinks of the revision that the patched netlist does not match, the sinks taken as the base's, and the
        # patched netlist's sinks that the revision lacks; with changed given, a sink outside it that the hash does
        # not prove is taken as the base's instead of searched
        revision = self.sinks(self.revision)
        patched = self.sinks(self.patched)
        failing = []
        self.unchanged = []
        for key, literal in sorted(revision.items()):
            other = patched.get(key)
            if other == literal:
                continue
            if changed is not None and key not in changed:
                self.unchanged.append(key)
                continue
            # the same function on another node: proved on the cones where it can be
            if isinstance(literal, int) and isinstance(other, int) and literal in self.revision_nets:
                if self.equal(self.revision_nets[literal], other):
                    continue
            failing.append(key)
        extra = sorted(key for key in patched if key not in revision and key[0] != "pin")
        return failing, extra, len(revision)

    def patched_nets(self, revision_net):
        # every net of the patched netlist proved equal to the revision's net, with the same polarity
        literal = self.revision.literal.get(revision_net)
        if literal is None or literal >> 1 in self.revision_only:
            return []
        return self.nets_of.get(literal, [])

    def patched_net(self, revision_net):
        # a net of the patched netlist proved equal to the revision's net, with the same polarity
        literal = self.revision.literal.get(revision_net)
        if literal is None or literal >> 1 in self.revision_only:
            return None
        nets = self.nets_of.get(literal)
        return nets[0] if nets else None


def _any(values, names):
    result = 0
    for name in names:
        result |= values[name]
    return result
