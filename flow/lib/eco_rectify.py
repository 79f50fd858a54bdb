#!/usr/bin/env python3
"""Usage: eco_rectify.py --old ROUTED.v --new SYNTH.v --old-keep BEFORE.v --new-keep AFTER.v
                      --prefix NAME --out PATCH.tcl --liberty LIB ... [--instances INSTANCE ...]

Writes a patch that re-drives routed nets and reconnects endpoints, each with a
function of routed nets found by SAT, and writes it only when a SAT proof shows
that the patched routed netlist and the new netlist agree at every register
input, clock gate enable, block input and output port. Needs python-sat (module
pysat) and yosys.
"""
import argparse
import collections
import heapq
import os
import random
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import BUFFER, MASK, Netlist, Simulation, endpoints, random_word, read_liberty, registers_of, write_patch  # noqa: E402

try:
    from pysat.solvers import Solver
except ImportError:
    raise SystemExit("eco_rectify: python-sat is not installed, so no patch can be proven")

SCAN_ENABLE = "scan_en"
CONFLICTS = 200000           # per query; an undecided query counts against the point
SUPPORT_LIMIT = 24           # nets in the support of one point function
CANDIDATES = 400             # support candidates per point
PAIRS = 60                   # input pairs that one support search may collect
CUBES = 64                   # cubes of one side of a point function
SIMULATED = 60               # routed nets tried per round before an endpoint is patched directly
# The top synthesis list of cells not to use, for the mapping of point functions.
DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "*_ASAP7_75t_R", "SDF*", "ICG*", "DFFHQx4*", "DFFL*", "DHL*", "DLL*", "ASYNC*", "DFFASRHQN*"]


# PATCHED NETLIST
class Graph:
    """The routed netlist with a patch applied: each net's driver, its readers and its endpoints."""

    def __init__(self, netlist, source_key, cells, gates=(), drives=None, reconnect=None):
        self.netlist = netlist
        self.driver = {}
        scan_enable = netlist.resolve(SCAN_ENABLE)
        for net, (inst, pin) in netlist.driver.items():
            if net == scan_enable:
                self.driver[net] = ("const", False)
            elif inst == "":
                self.driver[net] = ("source", f"port:{pin}")
            else:
                cell, pins = netlist.insts[inst]
                if cell.outputs[pin] is None:
                    self.driver[net] = ("source", source_key(netlist, inst, pin))
                else:
                    self.driver[net] = ("gate", cell, pin, {input_pin: pins[input_pin] for input_pin in cell.inputs if input_pin in pins})
        for master, connections in gates:
            cell = cells[master]
            inputs = {pin: net for pin, net in connections.items() if pin in cell.inputs}
            for pin in cell.outputs:
                if pin in connections:
                    self.driver[connections[pin]] = ("gate", cell, pin, inputs)
        for net, (source, old_output) in (drives or {}).items():
            if old_output:
                self.driver[old_output] = self.driver[net]
            self.driver[net] = ("alias", source)
        self.points = {}
        self.readers = collections.defaultdict(set)
        for net, driver in self.driver.items():
            if driver[0] == "gate":
                for input_net in driver[3].values():
                    self.readers[input_net].add(net)
            elif driver[0] == "alias":
                self.readers[driver[1]].add(net)
        self.point_of = collections.defaultdict(set)

    def set_points(self, points, reconnect):
        self.points = dict(points)
        self.points.update(reconnect)
        self.point_of = collections.defaultdict(set)
        for key, net in self.points.items():
            self.point_of[net].add(key)

    def kind(self, net):
        if net in ("1'b0", "1'b1"):
            return ("const", net == "1'b1")
        return self.driver.get(net, ("const", False))

    def fanout(self, net):
        seen = {net}
        stack = [net]
        while stack:
            for reader in self.readers.get(stack.pop(), ()):
                if reader not in seen:
                    seen.add(reader)
                    stack.append(reader)
        return seen

    def fanout_points(self, cone):
        return {key for net in cone for key in self.point_of.get(net, ())}

    def fanin(self, nets, limit, blocked):
        """Nets that the given nets read, nearest first, up to limit."""
        order = []
        seen = set(nets)
        queue = collections.deque(nets)
        while queue and len(order) < limit:
            net = queue.popleft()
            kind = self.kind(net)
            inputs = kind[3].values() if kind[0] == "gate" else [kind[1]] if kind[0] == "alias" else []
            for input_net in inputs:
                if input_net in seen or input_net.startswith("1'b"):
                    continue
                seen.add(input_net)
                queue.append(input_net)
                if input_net not in blocked and self.kind(input_net)[0] in ("gate", "source"):
                    order.append(input_net)
        return order


# SIMULATION
class Values:
    """Simulated values of every net of a graph on the same random words as the other netlists."""

    def __init__(self, graph, word):
        self.graph = graph
        self.order = []
        self.base = {}
        state = {}
        for net in list(graph.driver) + [net for net in graph.points.values()]:
            if net in state:
                continue
            stack = [(net, False)]
            while stack:
                current, ready = stack.pop()
                if ready:
                    self.evaluate(current, self.base)
                    self.order.append(current)
                    state[current] = 2
                    continue
                if state.get(current):
                    continue
                state[current] = 1
                kind = graph.kind(current)
                if kind[0] == "const":
                    self.base[current] = MASK if kind[1] else 0
                    state[current] = 2
                elif kind[0] == "source":
                    self.base[current] = word(kind[1])
                    state[current] = 2
                else:
                    stack.append((current, True))
                    inputs = kind[3].values() if kind[0] == "gate" else [kind[1]]
                    for input_net in inputs:
                        if not state.get(input_net):
                            stack.append((input_net, False))
        self.position = {net: index for index, net in enumerate(self.order)}

    def evaluate(self, net, values):
        kind = self.graph.kind(net)
        if kind[0] == "alias":
            values[net] = values[kind[1]] if not kind[1].startswith("1'b") else (MASK if kind[1] == "1'b1" else 0)
        else:
            _, cell, pin, pins = kind
            inputs = {input_pin: values[input_net] if not input_net.startswith("1'b") else (MASK if input_net == "1'b1" else 0)
                      for input_pin, input_net in pins.items()}
            values[net] = cell.outputs[pin](inputs, MASK) & MASK
        return values[net]

    def force(self, forced):
        """Values that differ from the base ones once the given nets are forced."""
        delta = dict(forced)
        heap = []
        queued = set()
        for net in forced:
            for reader in self.graph.readers.get(net, ()):
                if reader in self.position and reader not in queued:
                    queued.add(reader)
                    heapq.heappush(heap, self.position[reader])
        lookup = _Overlay(self.base, delta)
        while heap:
            net = self.order[heapq.heappop(heap)]
            if net in forced:
                continue
            before = lookup[net]
            after = self.evaluate(net, lookup)
            if after == before:
                continue
            for reader in self.graph.readers.get(net, ()):
                if reader in self.position and reader not in queued:
                    queued.add(reader)
                    heapq.heappush(heap, self.position[reader])
        return delta


class _Overlay(dict):
    def __init__(self, base, delta):
        super().__init__()
        self.base_values = base
        self.delta = delta

    def __getitem__(self, net):
        if net in self.delta:
            return self.delta[net]
        return self.base_values[net]

    def __setitem__(self, net, value):
        self.delta[net] = value


# CLAUSES
class Sat:
    """Clauses of graphs in any number of copies, each copy with its own sources, and of cones with one net forced."""

    def __init__(self, solver_class):
        self.solver = solver_class(name="cadical153")
        self.count = 0
        self.variables = {}
        self.tables = {}
        self.true = self.fresh()
        self.solver.add_clause([self.true])
        self.undecided = 0

    def fresh(self):
        self.count += 1
        return self.count

    def table(self, cell, pin, inputs):
        key = (cell.name, pin, tuple(inputs))
        if key not in self.tables:
            rows = 1 << len(inputs)
            every = (1 << rows) - 1
            values = {}
            for index, name in enumerate(inputs):
                pattern = 0
                for row in range(rows):
                    if row >> index & 1:
                        pattern |= 1 << row
                values[name] = pattern
            self.tables[key] = cell.outputs[pin](values, every) & every
        return self.tables[key]

    def literal(self, graph, net, copy=0, force=None):
        """force is (net, value, cone, name): the nets of cone get variables of their own under name."""
        def key(current):
            return (id(graph), copy, force[3] if force and current in force[2] else None, current)

        stack = [net]
        while stack:
            current = stack[-1]
            current_key = key(current)
            if current_key in self.variables:
                stack.pop()
                continue
            if force and current == force[0]:
                self.variables[current_key] = self.true if force[1] else -self.true
                stack.pop()
                continue
            kind = graph.kind(current)
            if kind[0] == "const":
                self.variables[current_key] = self.true if kind[1] else -self.true
                stack.pop()
                continue
            if kind[0] == "source":
                shared = ("source", kind[1], copy)
                if shared not in self.variables:
                    self.variables[shared] = self.fresh()
                self.variables[current_key] = self.variables[shared]
                stack.pop()
                continue
            if kind[0] == "alias":
                other = key(kind[1])
                if other in self.variables:
                    self.variables[current_key] = self.variables[other]
                    stack.pop()
                else:
                    stack.append(kind[1])
                continue
            _, cell, pin, pins = kind
            inputs = list(pins)
            missing = [pins[input_pin] for input_pin in inputs if key(pins[input_pin]) not in self.variables]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            output = self.fresh()
            self.variables[current_key] = output
            literals = [self.variables[key(pins[input_pin])] for input_pin in inputs]
            truth = self.table(cell, pin, inputs)
            for row in range(1 << len(inputs)):
                clause = [-literal if row >> index & 1 else literal for index, literal in enumerate(literals)]
                clause.append(output if truth >> row & 1 else -output)
                self.solver.add_clause(clause)
        return self.variables[key(net)]

    def same(self, left, right):
        output = self.fresh()
        for clause in ([-output, -left, right], [-output, left, -right], [output, left, right], [output, -left, -right]):
            self.solver.add_clause(clause)
        return output

    def all_of(self, literals):
        output = self.fresh()
        for literal in literals:
            self.solver.add_clause([-output, literal])
        self.solver.add_clause([output] + [-literal for literal in literals])
        return output

    def solve(self, assumptions):
        """True, False, or None when the conflict budget ends the query."""
        self.solver.conf_budget(CONFLICTS)
        result = self.solver.solve_limited(assumptions=assumptions)
        if result is None:
            self.undecided += 1
        return result

    def value(self, literal):
        model = self.model_set
        return literal in model

    def keep_model(self):
        self.model_set = set(literal for literal in self.solver.get_model() if literal > 0)
        self.model_set.add(self.true)


# MAPPING
def map_functions(functions, cells, liberty, prefix, counter):
    """Kit gates for several functions at once, so that abc shares their common terms.

    functions: list of (inputs, expression, output name) with inputs as routed net names. Returns the gates and each function's output net."""
    libraries = [path for path in liberty if re.search(r"_(AO|OA|INVBUF|SIMPLE)_LVT_SS_", os.path.basename(path))]
    inputs = sorted({net for names, _, _ in functions for net in names})
    port = {net: f"in{index}" for index, net in enumerate(inputs)}
    lines = [f"module patch({', '.join([port[net] for net in inputs] + [f'out{index}' for index in range(len(functions))])});"]
    lines += [f"  input {port[net]};" for net in inputs]
    lines += [f"  output out{index};" for index in range(len(functions))]
    for index, (names, text, _) in enumerate(functions):
        text = re.sub(r"\bs(\d+)\b", lambda match: port[names[int(match.group(1))]], text)
        lines.append(f"  assign out{index} = {text};")
    lines.append("endmodule")
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, "patch.v")
        mapped = os.path.join(folder, "mapped.v")
        with open(source, "w") as file:
            file.write("\n".join(lines) + "\n")
        liberty_args = " ".join(f"-liberty {path}" for path in libraries)
        dont_use_args = " ".join(f"-dont_use {pattern}" for pattern in DONT_USE)
        script = (f"read_verilog {source}; synth -top patch -flatten; abc {liberty_args} {dont_use_args}; "
                  f"opt_clean -purge; write_verilog -noattr -noexpr {mapped}")
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if run.returncode:
            raise SystemExit(f"eco_rectify: yosys could not map the point functions: {run.stderr[-400:]}")
        netlist = Netlist(mapped, cells)
    netlist.graph()
    rename = {port[net]: net for net in inputs}

    def name_of(net):
        net = netlist.resolve(net)
        if net in rename:
            return rename[net]
        if net.startswith("1'b"):
            return net
        if net not in rename:
            counter[0] += 1
            rename[net] = f"{prefix}_n{counter[0]}"
        return rename[net]

    # A function driven by a gate keeps one output name, so that later functions can read it by name.
    for index in range(len(functions)):
        output = netlist.resolve(f"out{index}")
        if output not in rename and not output.startswith("1'b") and netlist.driver.get(output, ("",))[0]:
            rename[output] = functions[index][2]
    gates = []
    for inst, (cell, pins) in sorted(netlist.insts.items()):
        gates.append([cell.name, {pin: name_of(net) for pin, net in pins.items()}])
    outputs = [name_of(f"out{index}") for index in range(len(functions))]
    return gates, outputs


# POINT SEARCH
def conflicts(classes, on, off):
    return sum((on & part).bit_count() * (off & part).bit_count() for part in classes)


def split(classes, word):
    parts = []
    for part in classes:
        for half in (part & word, part & ~word & MASK):
            if half:
                parts.append(half)
    return parts


class Rectifier:
    """Chooses routed nets to re-drive, and endpoints to reconnect, each with a function of routed nets that the solver proves sufficient."""

    def __init__(self, old, new_graph, new_values, cells, source_key, word, old_points, liberty, prefix, solver_class, log, signal_words):
        self.signal_words = signal_words
        self.signals = None
        self.helper_nets = []
        self.blocked = set()
        self.created = 0
        self.raw_gates = []
        self.rebuild_state = None
        self.rebuilt = 0
        self.rebuilt_points = {}
        self.near = []
        self.old = old
        self.new_graph = new_graph
        self.new_values = new_values
        self.cells = cells
        self.source_key = source_key
        self.word = word
        self.old_points = old_points
        self.liberty = liberty
        self.prefix = prefix
        self.solver_class = solver_class
        self.log = log
        self.functions = []      # (input nets, expression over s0, s1, ...)
        self.targets = []        # (kind, net or endpoint, old output net, function index)
        self.shared = 0
        self.proven = set()
        self.mapping = ([], [])

    # The patch as it stands, with every function mapped at once.
    def remap(self):
        if self.functions:
            gates, outputs = map_functions(self.functions, self.cells, self.liberty, self.prefix, [0])
            self.mapping = (gates, {function[2]: output for function, output in zip(self.functions, outputs)})
        else:
            self.mapping = ([], {})
        return self.mapping

    def patch(self):
        gates, outputs = self.mapping
        gates = gates + self.raw_gates
        drives = {}
        reconnect = dict(self.rebuilt_points)
        for kind, name, old_output, function in self.targets:
            if kind == "net":
                drives[name] = (outputs[function], old_output)
            elif kind == "point":
                reconnect[name] = outputs[function]
        return gates, drives, reconnect

    def rebuild(self, graph, values, reference, reference_values, target):
        """The reference netlist's cone of a net, reading every routed net that the solver proves equal to one of its nets.

        Cones rebuilt on the same graph share their gates."""
        if self.rebuild_state is None or self.rebuild_state[0] is not graph or self.rebuild_state[1] is not reference:
            index = {}
            for net in values.order + [net for net in graph.driver if graph.kind(net)[0] == "source"]:
                if graph.kind(net)[0] in ("gate", "source"):
                    index.setdefault(values.base[net], net)
            self.rebuild_state = (graph, reference, Sat(self.solver_class), index, {})
        _, _, sat, index, built = self.rebuild_state

        def build(net):
            if net in built:
                return built[net]
            kind = reference.kind(net)
            if kind[0] == "const":
                built[net] = "1'b1" if kind[1] else "1'b0"
                return built[net]
            if kind[0] == "alias":
                built[net] = build(kind[1])
                return built[net]
            value = reference_values.base[net]
            for inverted, wanted in ((False, value), (True, ~value & MASK)):
                other = index.get(wanted)
                if other is None:
                    continue
                left = sat.literal(graph, other)
                right = sat.literal(reference, net)
                differ = sat.fresh()
                sat.solver.add_clause([-differ, left, right] if not inverted else [-differ, left, -right])
                sat.solver.add_clause([-differ, -left, -right] if not inverted else [-differ, -left, right])
                if sat.solve([differ]) is False:
                    if not inverted:
                        built[net] = other
                    else:
                        self.rebuilt += 1
                        built[net] = f"{self.prefix}_r{self.rebuilt}"
                        self.raw_gates.append(["INVx1_ASAP7_75t_L", {"A": other, "Y": built[net]}])
                    return built[net]
            if kind[0] == "source":
                raise SystemExit(f"eco_rectify: source {kind[1]} of the new netlist has no routed equal")
            _, cell, pin, pins = kind
            if re.match(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_[LRS]", cell.name):
                built[net] = build(pins["A"])
                return built[net]
            connections = {input_pin: build(input_net) for input_pin, input_net in pins.items()}
            self.rebuilt += 1
            built[net] = f"{self.prefix}_r{self.rebuilt}"
            connections[pin] = built[net]
            self.raw_gates.append([cell.name, connections])
            return built[net]

        return build(target)

    def prune(self):
        """Helpers that nothing reads are dropped."""
        while True:
            read = {net for inputs, _, _ in self.functions for net in inputs} | set(self.rebuilt_points.values())
            read |= {net for _, connections in self.raw_gates for pin, net in connections.items() if pin not in ("Y", "QN", "CON", "SN")}
            outputs = lambda connections: [net for pin, net in connections.items() if pin in ("Y", "QN", "CON", "SN")]
            dead = [gate for gate in self.raw_gates if not any(net in read for net in outputs(gate[1]))]
            if not dead:
                break
            self.raw_gates = [gate for gate in self.raw_gates if gate not in dead]
        self.helper_nets = [net for net in self.helper_nets if not net.startswith(self.prefix + "_r") or any(net in outputs(gate[1]) for gate in self.raw_gates)]
        while True:
            read = {net for inputs, _, _ in self.functions for net in inputs}
            used = {function for kind, _, _, function in self.targets if kind != "helper"}
            unused = [target for target in self.targets if target[0] == "helper" and target[3] not in read and target[3] not in used]
            if not unused:
                return
            names = {target[3] for target in unused}
            self.targets = [target for target in self.targets if target not in unused]
            self.functions = [function for function in self.functions if function[2] not in names]
            self.helper_nets = [net for net in self.helper_nets if net not in names]

    def graph(self):
        gates, drives, reconnect = self.patch()
        graph = Graph(self.old, self.source_key, self.cells, gates, drives)
        graph.set_points(self.old_points, reconnect)
        return graph

    def wrong(self, graph, values, known):
        reference = self.new_values.base
        found = {key for key, net in self.new_graph.points.items() if values.base[graph.points[key]] != reference[net]}
        return found | (set(known) - self.proven)

    def cut(self, candidates, keep_graph, keep_values):
        """Routed nets that carry a changed signal are re-driven with its new function, as far as the endpoints need them."""
        self.remap()
        graph = self.graph()
        values = Values(graph, self.word)
        reference = self.new_values.base
        if self.signals is None:
            self.current = graph
            self.signals = self.carriers(values)

        def misses(forced):
            delta = values.force(forced)
            return {key for key, net in self.new_graph.points.items() if delta.get(graph.points[key], values.base[graph.points[key]]) != reference[net]}

        wanted = {net: keep_values.base[keep_net] ^ (MASK if inverted else 0) for net, (keep_net, inverted) in candidates.items()}
        left = misses(wanted)
        kept = dict(wanted)
        # Cuts are dropped while the endpoints stay as right as with all of them, the deepest first.
        for net in sorted(wanted, key=lambda net: -values.position.get(net, 0)):
            trial = {other: word for other, word in kept.items() if other != net}
            if misses(trial) <= left:
                del kept[net]
        self.log(f"{len(candidates)} nets carry a changed signal, {len(kept)} cuts kept, {len(left)} endpoints wrong after them on random values")
        # A cut reads no net behind another cut, so that each cut keeps its target function once all are in.
        for net in sorted(kept, key=lambda net: values.position.get(net, 0)):
            self.remap()
            graph = self.graph()
            values = Values(graph, self.word)
            self.blocked = set()
            for other in kept:
                if other != net:
                    self.blocked |= graph.fanout(other)
            done = self.point(graph, values, "cut", net, set(), (keep_graph, keep_values) + candidates[net])
            self.blocked = set()
            if not done:
                self.log(f"  no function of routed nets found for cut {net}")

    def helpers(self, wires, keep_graph, keep_values):
        """Changed signals that no routed net carries and that other changed signals read are built once from the analysis netlist, so that later functions can read them."""
        for keep_net in wires:
            self.remap()
            graph = self.graph()
            values = Values(graph, self.word)
            if self.signals is None:
                self.current = graph
                self.signals = self.carriers(values)
            before = len(self.raw_gates)
            net = self.rebuild(graph, values, keep_graph, keep_values, keep_net)
            if net.startswith(self.prefix + "_r"):
                self.helper_nets.append(net)
            self.log(f"  built {keep_net} as {net} with {len(self.raw_gates) - before} gates")

    def run(self, known):
        tried = set()
        keys = sorted(self.new_graph.points)
        position = {key: index for index, key in enumerate(keys)}
        while True:
            self.remap()
            graph = self.graph()
            values = Values(graph, self.word)
            wrong = self.wrong(graph, values, known)
            if not wrong:
                return wrong
            if self.signals is None:
                self.current = graph
                self.signals = self.carriers(values)

            # Endpoints behind each net, as bit masks, and the wrong ones among them.
            wrong_mask = sum(1 << position[key] for key in wrong)
            behind = {}
            for net in reversed(values.order):
                mask = 0
                for key in graph.point_of.get(net, ()):
                    if key in position:
                        mask |= 1 << position[key]
                for reader in graph.readers.get(net, ()):
                    mask |= behind.get(reader, 0)
                behind[net] = mask
            targets = {name for kind, name, _, _ in self.targets if kind == "net"}
            gain = {}
            for net, mask in behind.items():
                if net.startswith(self.prefix) or net in targets or graph.kind(net)[0] != "gate":
                    continue
                count = (mask & wrong_mask).bit_count()
                if count:
                    gain[net] = (count, mask.bit_count() - count)
            ranked = sorted(gain, key=lambda net: (-gain[net][0], gain[net][1], values.position[net]))
            self.near = ranked[:CANDIDATES // 4]
            accepted = False
            checked = 0
            for net in ranked:
                if net in tried:
                    continue
                if checked >= SIMULATED:
                    break
                checked += 1
                tried.add(net)
                if self.point(graph, values, "net", net, wrong):
                    accepted = True
                    break
            if accepted:
                continue
            # No routed net rights the endpoints left, so each is reconnected to a function of its own, which leaves every other endpoint as it is.
            # An endpoint that no function of few routed nets rights is rebuilt from the new netlist.
            for key in sorted(wrong):
                if not self.point(graph, values, "point", key, wrong):
                    self.rebuilt_points[key] = self.rebuild(graph, values, self.new_graph, self.new_values, self.new_graph.points[key])
                    self.log(f"  rebuilt {key} from the new netlist")
            self.remap()
            graph = self.graph()
            values = Values(graph, self.word)
            return self.wrong(graph, values, known)

    def graph_kind(self, net):
        return self.current.kind(net)[0]

    def carriers(self, values):
        """Routed nets that carry a signal of the changed instances, or its complement, on the simulated values."""
        by_value = collections.defaultdict(list)
        for net in sorted(values.base, key=lambda net: values.position.get(net, -1)):
            if self.graph_kind(net) in ("gate", "source"):
                by_value[values.base[net]].append(net)
        found = []
        for word in self.signal_words:
            for value in (word, ~word & MASK):
                for net in by_value.get(value, [])[:1]:
                    if net not in found:
                        found.append(net)
        return found

    def point(self, graph, values, kind, name, wrong, target=None):
        reference = self.new_values.base
        if kind == "helper":
            keep_graph, keep_values, keep_net, inverted = target
            cone = set()
            keys = []
            ok_high = keep_values.base[keep_net]
            ok_low = ~ok_high & MASK
            own = None
        elif kind == "cut":
            keep_graph, keep_values, keep_net, inverted = target
            cone = graph.fanout(name)
            keys = []
            ok_high = keep_values.base[keep_net] ^ (MASK if inverted else 0)
            ok_low = ~ok_high & MASK
            own = name
        elif kind == "net":
            cone = graph.fanout(name)
            keys = sorted(graph.fanout_points(cone))
            if not set(keys) & wrong:
                return False
            low = values.force({name: 0})
            high = values.force({name: MASK})
            ok_low = ok_high = MASK
            for key in keys:
                net = graph.points[key]
                want = reference[self.new_graph.points[key]]
                ok_low &= ~(low.get(net, values.base[net]) ^ want) & MASK
                ok_high &= ~(high.get(net, values.base[net]) ^ want) & MASK
            if ok_low | ok_high != MASK:
                return False
            own = name
        else:
            cone = set()
            keys = [name]
            ok_high = reference[self.new_graph.points[name]]
            ok_low = ~ok_high & MASK
            own = graph.points[name]
        on = ok_high & ~ok_low & MASK
        off = ok_low & ~ok_high & MASK

        # Support candidates: the net's own old value, then the nets nearest to it and to its wrong endpoints.
        ends = [graph.points[key] for key in keys if key in wrong]
        pool = [own] if own else []
        near_own = graph.fanin([own], CANDIDATES // 4, cone) if own else []
        for net in self.helper_nets + self.signals + near_own + graph.fanin(ends, CANDIDATES // 4, cone) + self.near:
            if net not in cone and net not in self.blocked and not net.startswith(self.prefix + "_n") and net not in pool:
                pool.append(net)
        base = values.base

        # Greedy support on the simulated values.
        support = []
        classes = [MASK]
        while conflicts(classes, on, off) and len(support) < SUPPORT_LIMIT:
            best = min(pool, key=lambda net: (conflicts(split(classes, base[net]), on, off), net != own))
            if best in support:
                break
            support.append(best)
            classes = split(classes, base[best])

        # Proof of the support with two copies of the sources, and patterns of the function.
        sat = Sat(self.solver_class)
        ok = {}
        for copy in (1, 2):
            if kind == "net":
                for value in (0, 1):
                    same = [sat.same(sat.literal(graph, graph.points[key], copy, (name, bool(value), cone, value)),
                                     sat.literal(self.new_graph, self.new_graph.points[key], copy)) for key in keys]
                    ok[copy, value] = sat.all_of(same)
            elif kind in ("cut", "helper"):
                literal = sat.literal(keep_graph, keep_net, copy)
                ok[copy, 1] = -literal if inverted else literal
                ok[copy, 0] = -ok[copy, 1]
            else:
                literal = sat.literal(self.new_graph, self.new_graph.points[name], copy)
                ok[copy, 1] = literal
                ok[copy, 0] = -literal
        if kind == "net":
            result = sat.solve([-ok[1, 0], -ok[1, 1]])
            if result is not False:
                return False
        literals = {net: (sat.literal(graph, net, 1), sat.literal(graph, net, 2)) for net in pool}
        equal = {}
        for net in pool:
            first, second = literals[net]
            equal[net] = sat.fresh()
            sat.solver.add_clause([-equal[net], -first, second])
            sat.solver.add_clause([-equal[net], first, -second])
        apart = [ok[1, 1], -ok[1, 0], ok[2, 0], -ok[2, 1]]
        # Each pair of inputs that the solver finds on the two sides, agreeing on the support so far, must be told apart by some net of the support. The support is the greedy cover of all pairs found, until no pair is left.
        pairs = []
        for _ in range(PAIRS):
            result = sat.solve(apart + [equal[net] for net in support])
            if result is None:
                return False
            if result is False:
                break
            sat.keep_model()
            telling = {net for net in pool if sat.value(literals[net][0]) != sat.value(literals[net][1])}
            if not telling:
                return False
            pairs.append(telling)
            support = []
            open_pairs = list(pairs)
            while open_pairs:
                counts = collections.Counter(net for pair in open_pairs for net in pair)
                best = min(counts, key=lambda net: (-counts[net], pool.index(net)))
                support.append(best)
                open_pairs = [pair for pair in open_pairs if best not in pair]
            if len(support) > SUPPORT_LIMIT:
                return False
        else:
            return False
        for net in reversed(list(support)):
            if net not in support:
                continue
            trial = [other for other in support if other != net]
            if sat.solve(apart + [equal[other] for other in trial]) is False:
                core = set(sat.solver.get_core() or [])
                support = [other for other in trial if equal[other] in core]
        if len(support) > SUPPORT_LIMIT:
            return False

        # Cubes over the support, each grown from one input of its side until it would meet the other side, cover each side. Support patterns that no input gives are don't-cares.
        names = [f"s{index}" for index in range(len(support))]
        covers = {}
        for side, condition, other in (("on", [ok[1, 1], -ok[1, 0]], [ok[1, 0], -ok[1, 1]]), ("off", [ok[1, 0], -ok[1, 1]], [ok[1, 1], -ok[1, 0]])):
            cubes = []
            active = sat.fresh()
            while len(cubes) <= CUBES:
                result = sat.solve([active] + condition)
                if result is None:
                    return False
                if result is False:
                    break
                sat.keep_model()
                cube = {index: sat.value(literals[net][0]) for index, net in enumerate(support)}
                for index in list(cube):
                    trial = {other_index: bit for other_index, bit in cube.items() if other_index != index}
                    assumption = [literals[support[other_index]][0] if bit else -literals[support[other_index]][0] for other_index, bit in trial.items()]
                    if sat.solve(other + assumption) is False:
                        cube = trial
                cubes.append(cube)
                sat.solver.add_clause([-active] + [-literals[support[index]][0] if bit else literals[support[index]][0] for index, bit in cube.items()])
            else:
                return False
            sat.solver.add_clause([-active])
            covers[side] = cubes

        def text_of(cubes):
            if not cubes:
                return "1'b0"
            terms = []
            for cube in cubes:
                literals_text = [("" if bit else "~") + names[index] for index, bit in sorted(cube.items())]
                terms.append("(" + " & ".join(literals_text) + ")" if literals_text else "1'b1")
            return " | ".join(terms)

        size = lambda cubes: sum(len(cube) + 1 for cube in cubes)
        if size(covers["off"]) + 1 < size(covers["on"]):
            text = f"~({text_of(covers['off'])})"
        else:
            text = text_of(covers["on"])

        old_output = ""
        inputs = list(support)
        if kind in ("net", "cut") and own in support:
            old_output = f"{self.prefix}_old{self.created + 1}"
            inputs[support.index(own)] = old_output
        if kind == "helper" and len(support) < 2:
            return False
        same = [function[2] for function in self.functions if function[:2] == (tuple(inputs), text)]
        if same and not old_output:
            output = same[0]
            self.shared += 1
        else:
            self.created += 1
            output = f"{self.prefix}_f{self.created}"
            self.functions.append((tuple(inputs), text, output))
        self.targets.append(("point" if kind == "point" else "helper" if kind == "helper" else "net", name, old_output, output))
        if kind == "helper":
            self.helper_nets.append(output)
        self.proven |= set(keys)
        fixed = len(set(keys) & wrong)
        shown = ", ".join(net.replace(own, "old") if net == own else net for net in support)
        self.log(f"  {'reconnect' if kind == 'point' else 'build' if kind == 'helper' else 're-drive'} {name} ({fixed} wrong of {len(keys)} endpoints) from {shown}: {text}")
        return True


# PROOF
def prove(patched, reference, patched_values, reference_values, pairs, solver_class):
    """Endpoints of pairs (key, patched net, reference net) that the solver does not prove equal, with the count of internal nets proven first."""
    sat = Sat(solver_class)

    def equal(left, right):
        if left == right:
            return True
        if left == -right:
            return False
        differ = sat.fresh()
        sat.solver.add_clause([-differ, left, right])
        sat.solver.add_clause([-differ, -left, -right])
        if sat.solve([differ]) is False:
            sat.solver.add_clause([-differ])
            sat.solver.add_clause([-left, right])
            sat.solver.add_clause([left, -right])
            return True
        return False

    # Internal nets of equal simulated value are proven first, in topological order, so that each endpoint query stays small.
    index = {}
    for net in patched_values.order:
        value = patched_values.base[net]
        if value not in (0, MASK):
            index.setdefault(value, net)
    swept = 0
    for net in reference_values.order:
        other = index.get(reference_values.base[net])
        if other and equal(sat.literal(patched, other), sat.literal(reference, net)):
            swept += 1
    wrong = []
    for key, left, right in pairs:
        if not equal(sat.literal(patched, left), sat.literal(reference, right)):
            wrong.append(key)
    return wrong, swept, sat.undecided




# REGISTER NAMES
def plain(name, instances):
    name = name.replace("\\[", "[").replace("\\]", "]")
    for instance in instances:
        if name.startswith(instance + "."):
            return name[len(instance) + 1:]
    return name


def by_name(netlist, reference, instances):
    """Registers of netlist named as in reference, through the names of their output nets."""
    known = {}
    for name in registers_of(reference):
        known.setdefault(plain(name, instances), name)
    groups = netlist.aliases()
    mapping = {}
    for name in registers_of(netlist):
        cut = name.rfind("$_") if "$_" in name else len(name)
        base, kind = name[:cut], name[cut:]
        for alias in [base] + sorted(groups.get(base, ())):
            if plain(alias + kind, instances) in known:
                mapping[name] = known[plain(alias + kind, instances)]
                break
    return mapping


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--old-keep", required=True)
    parser.add_argument("--new-keep", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--instances", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-patch", action="store_true", help="prove the routed netlist as it is")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    old, new, old_keep, new_keep = (Netlist(path, cells) for path in (arguments.old, arguments.new, arguments.old_keep, arguments.new_keep))
    for netlist in (old, new, old_keep, new_keep):
        netlist.graph()
    log = lambda text: print(f"eco_rectify: {text}", file=sys.stderr, flush=True)

    # SOURCES
    # Every register is named by the routed register that holds its state. A register that the routed netlist lacks by name, because synthesis merged a different bit of equal next state, takes the partner of a register whose next state simulates equal, in the routed netlist or its own. The proof below then covers that pairing too.
    identity = {id(old): {name: name for name in registers_of(old)}}
    for netlist in (new, old_keep, new_keep):
        identity[id(netlist)] = by_name(netlist, old, arguments.instances)
    generator = random.Random(arguments.seed)
    words = {}

    def source_key(netlist, inst, pin):
        cell = netlist.insts[inst][0]
        if cell.sequential and pin == "QN":
            return f"reg:{identity[id(netlist)].get(inst, 'new:' + inst)}"
        return f"{inst}/{pin}"

    def source_value(netlist, driver):
        inst, pin = driver
        if inst == "":
            key = f"port:{pin}"
            if pin == SCAN_ENABLE:
                return 0
        else:
            key = source_key(netlist, inst, pin)
        if key not in words:
            words[key] = random_word(generator)
        return words[key]

    old_sim = Simulation(old, source_value)
    by_function = {}
    for name in sorted(registers_of(old)):
        by_function.setdefault(old_sim.base[old.insts[name][1]["D"]], name)
    paired = {}
    for netlist in (new, old_keep, new_keep):
        for _ in range(4):
            simulation = Simulation(netlist, source_value)
            grown = False
            own = {}
            for name in sorted(identity[id(netlist)]):
                own.setdefault(simulation.base[netlist.insts[name][1]["D"]], identity[id(netlist)][name])
            for name in sorted(registers_of(netlist) - set(identity[id(netlist)])):
                data = simulation.base[netlist.insts[name][1]["D"]]
                match = by_function.get(data) or own.get(data)
                if match:
                    identity[id(netlist)][name] = match
                    grown = True
                    if netlist is new:
                        paired[name] = match
            if not grown:
                break
    # NEW REGISTERS
    # A register that no routed register can hold takes a free spare flop on its clock, beside its own instance where the instance has spares. The spare's data input, tied low, becomes an endpoint that the patch reconnects, and its output is the register's state in the proof.
    lonely = sorted(registers_of(new) - set(identity[id(new)]))
    taken = set(identity[id(new)].values())
    spares = collections.defaultdict(list)
    for name in sorted(registers_of(old) - taken, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]):
        match = re.fullmatch(r"spare_(arbiter|regs)_\d+_flop(_core|_axi)?", name)
        if match:
            spares["axi_clk" if match.group(2) == "_axi" else "clk", match.group(1)].append(name)
    spare_of = {}
    for name in lonely:
        clock = new.resolve(new.insts[name][1].get("CLK", ""))
        if new.driver.get(clock, ("?",))[0] != "":
            raise SystemExit(f"eco_rectify: new register {name} is not clocked from a port, so no spare flop can hold it")
        port = new.driver[clock][1]
        group = "arbiter" if name.startswith("u_arbiter.") and port == "clk" else "regs"
        free = spares[port, group] or spares[port, "regs" if group == "arbiter" else "arbiter"]
        if not free:
            raise SystemExit(f"eco_rectify: no spare flop on {port} is left for {name}")
        spare_of[name] = free.pop(0)
    for netlist in (new, new_keep):
        for name, spare in spare_of.items():
            if name in netlist.insts:
                identity[id(netlist)][name] = spare
    if spare_of:
        log(f"{len(spare_of)} new registers in spare flops: {', '.join(f'{name} in {spare}' for name, spare in spare_of.items())}")
    words.clear()
    generator.seed(arguments.seed)
    old_sim, new_sim = (Simulation(netlist, source_value) for netlist in (old, new))
    log(f"{len(paired)} new registers paired by function: {', '.join(f'{name} as {match}' for name, match in sorted(paired.items()))}")

    # ENDPOINTS
    old_points = endpoints(old)
    points = {}
    twins = []                 # endpoints of registers paired by function with a routed register that has its own partner
    for key, net in sorted(endpoints(new).items()):
        inst = key.split("/")[0]
        routed = key.replace(inst, identity[id(new)][inst], 1) if inst in identity[id(new)] else key
        if routed not in old_points:
            raise SystemExit(f"eco_rectify: endpoint {key} has no routed counterpart")
        if routed in points:
            twins.append((routed, net))
        else:
            points[routed] = net
    changed = sorted(key for key, net in points.items() if old_sim.base[old_points[key]] != new_sim.base[net])
    log(f"{len(points)} endpoints, {len(changed)} changed on random values")

    # RECTIFICATION POINTS
    # Each wrong endpoint is righted by re-driving a routed net in its cone, or else by reconnecting the endpoint, with a function of routed nets (the net's own old value among them) that the solver proves sufficient.
    def word(key):
        if key not in words:
            words[key] = random_word(generator)
        return words[key]

    # The support of a function is sought first among routed nets that carry a signal that the changed assignments read, which are the named wires of the changed instances nearest to each changed one.
    old_keep_sim, new_keep_sim = (Simulation(netlist, source_value) for netlist in (old_keep, new_keep))
    # Wires are compared by name, since the two analysis netlists name their internal nets differently.
    prefixes = tuple(instance + "." for instance in arguments.instances)
    wires = {}
    for keep, simulation in ((old_keep, old_keep_sim), (new_keep, new_keep_sim)):
        names = {name for name in list(keep.alias) + list(simulation.base) if name.startswith(prefixes)}
        wires[id(keep)] = {name: keep.resolve(name) for name in names if keep.resolve(name) in simulation.base}
    named = set(wires[id(new_keep)].values())
    changed_wires = sorted(wires[id(new_keep)][name] for name in wires[id(new_keep)].keys() & wires[id(old_keep)].keys()
                           if old_keep_sim.base[wires[id(old_keep)][name]] != new_keep_sim.base[wires[id(new_keep)][name]])
    old_value = {wires[id(new_keep)][name]: old_keep_sim.base[wires[id(old_keep)][name]]
                 for name in wires[id(new_keep)].keys() & wires[id(old_keep)].keys()}
    read = set(changed_wires)
    reads_of = collections.defaultdict(set)
    for wire in changed_wires:
        stack = [wire]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = new_keep.driver.get(net)
            if not driver or not driver[0]:
                continue
            cell, pins = new_keep.insts[driver[0]]
            if cell.outputs.get(driver[1]) is None:
                continue
            for pin in cell.inputs:
                if pin in pins:
                    if pins[pin] in named:
                        read.add(pins[pin])
                        reads_of[wire].add(pins[pin])
                    else:
                        stack.append(pins[pin])
    signal_words = []
    for net in sorted(named, key=lambda net: (net not in changed_wires, net not in read, net)):
        if new_keep_sim.base[net] not in (0, MASK) and new_keep_sim.base[net] not in signal_words:
            signal_words.append(new_keep_sim.base[net])
    log(f"{len(changed_wires)} changed wires of {', '.join(arguments.instances)}, {len(read)} wires that they read or are, {len(named)} wires in all")

    new_graph = Graph(new, source_key, cells)
    new_graph.set_points(points, {})
    new_values = Values(new_graph, word)
    rectifier = Rectifier(old, new_graph, new_values, cells, source_key, word, {key: old_points[key] for key in points},
                          arguments.liberty, arguments.prefix, Solver, log, signal_words)
    # CUTS
    # A routed net that carries a changed signal of the instances, or its complement, is a cut candidate, with that signal's new function as its target.
    carriers = collections.defaultdict(list)
    for net, value in old_sim.base.items():
        if net in old.driver and old.driver[net][0] and value not in (0, MASK):
            carriers[value].append(net)
    wanted = collections.defaultdict(set)
    signal_of = {}
    for net in changed_wires:
        value = old_value[net]
        wanted[value].add(new_keep_sim.base[net])
        signal_of.setdefault(value, net)
    cuts = {}
    for value, news in wanted.items():
        if len(news) != 1:
            continue
        for inverted, carried in ((False, value), (True, ~value & MASK)):
            group = set(carriers.get(carried, ()))
            for net in group:
                cell, pins = old.insts[old.driver[net][0]]
                if BUFFER.match(cell.name) and pins.get("A") in group:
                    continue
                cuts.setdefault(net, (signal_of[value], inverted))
    keep_graph = Graph(new_keep, source_key, cells)
    keep_values = Values(keep_graph, word)
    # Changed signals that other changed signals read, and that no routed net carries, are built after the cuts, so that the nets they read keep their function.
    carried = set(carriers) | {~value & MASK for value in carriers}
    readers = collections.Counter(net for wire, reads in reads_of.items() for net in reads if net != wire)
    inner = [net for net in changed_wires if readers[net] >= 2]
    inner = sorted((net for net in inner if new_keep_sim.base[net] not in carried and new_keep_sim.base[net] not in (0, MASK)),
                   key=lambda net: keep_values.position.get(net, 0))
    log(f"{len(inner)} changed signals read by two or more others have no routed carrier")
    if not arguments.no_patch:
        rectifier.cut(cuts, keep_graph, keep_values)
        rectifier.helpers(inner, keep_graph, keep_values)

    known = set()
    for attempt in range(4):
        if not arguments.no_patch:
            left = rectifier.run(known)
            rectifier.prune()
            rectifier.remap()
            log(f"patch: {sum(kind == 'net' for kind, _, _, _ in rectifier.targets)} re-driven nets, "
                f"{sum(kind == 'point' for kind, _, _, _ in rectifier.targets)} reconnected endpoints, "
                f"{len(rectifier.functions)} functions, {len(rectifier.mapping[0])} gates, {len(left)} endpoints left")

        # PROOF
        # The patched netlist is encoded with its re-driven nets and reconnected endpoints, and every endpoint is proven equal to the new netlist's.
        graph = rectifier.graph()
        values = Values(graph, word)
        pairs = [(key, graph.points[key], net) for key, net in sorted(points.items())] + [(key, graph.points[key], net) for key, net in twins]
        wrong, swept, undecided = prove(graph, new_graph, values, new_values, pairs, Solver)
        log(f"proof: {swept} internal nets proven equal, {len(pairs) - len(wrong)} of {len(pairs)} endpoints proven equal, "
            f"{len(wrong)} not proven ({undecided} queries undecided)")
        if not wrong or arguments.no_patch:
            break
        for key in wrong[:20]:
            log(f"  not proven {key}")
        if set(wrong) <= known:
            break
        known |= set(wrong)
    if wrong:
        raise SystemExit(f"eco_rectify: the patched netlist is not proven equal at {len(wrong)} endpoints")
    if arguments.no_patch:
        return 0

    # PATCH FILE
    gates, drives, reconnect = rectifier.patch()
    read = {net for inputs, _, _ in rectifier.functions for net in inputs if not net.startswith(arguments.prefix)}
    write_patch(arguments.out, arguments.prefix, gates, [],
                [(net, driver, old_output) for net, (driver, old_output) in sorted(drives.items())],
                sorted(reconnect.items()))
    kinds = collections.Counter(master for master, _ in gates)
    print(f"eco_rectify: {len(changed)} changed endpoints, {len(drives)} re-driven nets, {len(reconnect)} reconnected endpoints, "
          f"{len(rectifier.functions)} functions ({rectifier.shared} shared), {len(gates)} gates "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), {len(read)} routed nets read, proven")
    for kind, name, old_output, output in rectifier.targets:
        inputs, text, _ = next(function for function in rectifier.functions if function[2] == output)
        print(f"  {kind} {name} = {text} over {', '.join(inputs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
