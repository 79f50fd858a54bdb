#!/usr/bin/env python3
"""Usage: eco_rectify.py --old ROUTED.v --new SYNTH.v --old-keep BEFORE.v --new-keep AFTER.v
                      --prefix NAME --out PATCH.tcl --liberty LIB ... [--instances INSTANCE ...]

Writes a patch that re-drives the fewest routed nets it can find, and writes it
only when a SAT proof shows that the patched routed netlist and the new netlist
agree at every register input, clock gate enable, block input and output port.
Needs python-sat (module pysat).
"""
import argparse
import collections
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import BUFFER, MASK, Netlist, Simulation, endpoints, random_word, read_liberty, registers_of, write_patch  # noqa: E402

try:
    from pysat.solvers import Solver
except ImportError:
    raise SystemExit("eco_rectify: python-sat is not installed, so no patch can be proven")

SCAN_ENABLE = "scan_en"
CONFLICTS = 200000           # per query; an undecided query counts as unequal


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


# TRUTH TABLES AND CLAUSES
class Encoder:
    """One incremental solver over every netlist, with one variable for each source and each driven net."""

    def __init__(self, source_key):
        self.solver = Solver(name="cadical153")
        self.count = 0
        self.variables = {}
        self.source_key = source_key
        self.tables = {}
        self.true = self.fresh()
        self.solver.add_clause([self.true])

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

    def literal(self, view, net):
        """The literal of a net of a view, encoding its cone on first use."""
        stack = [net]
        while stack:
            current = stack[-1]
            key = (view.tag, current)
            if key in self.variables:
                stack.pop()
                continue
            kind, data = view.source(current)
            if kind == "const":
                self.variables[key] = self.true if data else -self.true
                stack.pop()
                continue
            if kind == "source":
                shared = ("source", data)
                if shared not in self.variables:
                    self.variables[shared] = self.fresh()
                self.variables[key] = self.variables[shared]
                stack.pop()
                continue
            if kind == "alias":
                other = (view.tag, data)
                if other in self.variables:
                    self.variables[key] = self.variables[other]
                    stack.pop()
                else:
                    stack.append(data)
                continue
            cell, pin, pins = data
            inputs = [input_pin for input_pin in cell.inputs if input_pin in pins]
            missing = [pins[input_pin] for input_pin in inputs if (view.tag, pins[input_pin]) not in self.variables]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            output = self.fresh()
            self.variables[key] = output
            literals = [self.variables[(view.tag, pins[input_pin])] for input_pin in inputs]
            truth = self.table(cell, pin, inputs)
            for row in range(1 << len(inputs)):
                clause = [-literal if row >> index & 1 else literal for index, literal in enumerate(literals)]
                clause.append(output if truth >> row & 1 else -output)
                self.solver.add_clause(clause)
        return self.variables[(view.tag, net)]

    def equal(self, left, right):
        """True when proven equal, False when a counterexample or the budget ends the query."""
        if left == right:
            return True
        if left == -right:
            return False
        differ = self.fresh()
        self.solver.add_clause([-differ, left, right])
        self.solver.add_clause([-differ, -left, -right])
        self.solver.conf_budget(CONFLICTS)
        result = self.solver.solve_limited(assumptions=[differ])
        if result is False:
            self.solver.add_clause([-differ])
            self.solver.add_clause([-left, right])
            self.solver.add_clause([left, -right])
            return True
        if result is None:
            self.undecided += 1
        return False

    undecided = 0


class View:
    """A netlist as the encoder reads it, with re-driven nets, reconnected endpoints and patch gates."""

    def __init__(self, tag, netlist, source_of, patch=None):
        self.tag = tag
        self.netlist = netlist
        self.source_of = source_of
        self.patch = patch or {"gates": {}, "drives": {}}

    def source(self, net):
        if net in ("1'b0", "1'b1"):
            return "const", net == "1'b1"
        if net in self.patch["drives"]:
            return "alias", self.patch["drives"][net]
        if net in self.patch["gates"]:
            return "gate", self.patch["gates"][net]
        if net == self.netlist.resolve(SCAN_ENABLE):
            return "const", False
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "const", False
        inst, pin = driver
        if inst == "":
            return "source", f"port:{pin}"
        cell, pins = self.netlist.insts[inst]
        if cell.outputs[pin] is None:
            return "source", self.source_of(self.netlist, inst, pin)
        return "gate", (cell, pin, pins)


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
    lonely = sorted(registers_of(new) - set(identity[id(new)]))
    if lonely:
        raise SystemExit(f"eco_rectify: {len(lonely)} new registers have no routed partner: {', '.join(lonely[:8])}")
    words.clear()
    generator.seed(arguments.seed)
    old_sim, new_sim, old_keep_sim, new_keep_sim = (Simulation(netlist, source_value) for netlist in (old, new, old_keep, new_keep))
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

    def misses(values):
        return [key for key, net in points.items() if values[old_points[key]] != new_sim.base[net]]

    # CUT CANDIDATES
    # A routed net that carries an RTL signal of the changed instances, or its complement, may be re-driven with the new function so that the routed logic behind it computes the rest of the change. Synthesis leaves many of these signals only as the output of an inverting gate.
    carriers = collections.defaultdict(list)
    for net, value in old_sim.base.items():
        if net in old.driver and old.driver[net][0] and value not in (0, MASK):
            carriers[value].append(net)
    wanted = collections.defaultdict(set)
    signal_of = {}
    for net, value in old_keep_sim.base.items():
        if net.startswith(("_", "1'b")) or net not in new_keep_sim.base or net not in old_keep.driver:
            continue
        if new_keep_sim.base[net] == value:
            continue
        wanted[value].add(new_keep_sim.base[net])
        signal_of.setdefault(value, net)
    cuts = {}
    for value, news in wanted.items():
        if len(news) != 1:
            continue
        for inverted, carried in ((False, value), (True, ~value & MASK)):
            group = set(carriers.get(carried, ()))
            for net in group:
                inst, pin = old.driver[net]
                cell, pins = old.insts[inst]
                if BUFFER.match(cell.name) and pins.get("A") in group:
                    continue
                target = next(iter(news))
                cuts.setdefault(net, (~target & MASK if inverted else target, signal_of[value], inverted))
    values, _ = old_sim.force({net: cut[0] for net, cut in cuts.items()})
    left = set(misses(values))
    log(f"{len(cuts)} candidate cuts leave {len(left)} endpoints wrong on random values")

    # FEWEST CUTS
    # Cuts are dropped while the endpoints stay as right as with all of them, the deepest first, since a cut near the registers usually serves fewer endpoints than one near the change.
    kept = dict(cuts)
    for net in sorted(cuts, key=lambda net: -old_sim.depth[net]):
        trial = {other: cut[0] for other, cut in kept.items() if other != net}
        values, _ = old_sim.force(trial)
        if set(misses(values)) <= left:
            del kept[net]
    forced, downstream = old_sim.force({net: cut[0] for net, cut in kept.items()})
    left = set(misses(forced))
    log(f"{len(kept)} cuts kept, {len(left)} endpoints to rebuild from the new netlist")
    for net in sorted(kept, key=lambda net: kept[net][1]):
        log(f"  cut {net} carries {'~' if kept[net][2] else ''}{kept[net][1]}")
    if arguments.no_patch:
        kept, left, downstream, forced = {}, set(), set(), old_sim.base

    # PROVEN REUSE
    # A routed net stands in for a net of a new netlist only after the solver proves them equal, and only outside the fan-out of the cuts, whose function changes.
    encoder = Encoder(source_key)
    views = {id(netlist): View(tag, netlist, source_key) for tag, netlist in (("old", old), ("new", new), ("new_keep", new_keep))}
    candidates = collections.defaultdict(list)
    for net, value in old_sim.base.items():
        if net in downstream or net.startswith("1'b") or net not in old.driver or not old.driver[net][0]:
            continue
        if old.insts[old.driver[net][0]][0].name.startswith(("TIE", "ICG")):
            continue
        candidates[value].append(net)
    for value in candidates:
        candidates[value].sort(key=lambda net: (old_sim.depth[net], net))
    def finder(view, table, encoder):
        proven = {}

        def reuse(netlist, simulation, net):
            key = (id(netlist), net)
            if key in proven:
                return proven[key]
            value = simulation.base[net]
            found = None
            if value not in (0, MASK):
                for inverted, wanted_value in ((False, value), (True, ~value & MASK)):
                    for other in table.get(wanted_value, [])[:3]:
                        left_literal = encoder.literal(view, other)
                        right_literal = encoder.literal(views[id(netlist)], net)
                        if encoder.equal(left_literal, -right_literal if inverted else right_literal):
                            found = (other, inverted)
                            break
                    if found:
                        break
            proven[key] = found
            return found
        return reuse

    reuse = finder(views[id(old)], candidates, encoder)

    old_index = {}
    for net, value in forced.items():
        if net in old.driver and old.driver[net][0] and not old.insts[old.driver[net][0]][0].boundary:
            old_index.setdefault(value, net)

    patched_candidates = collections.defaultdict(list)
    for net, value in forced.items():
        if net.startswith("1'b") or net not in old.driver or not old.driver[net][0]:
            continue
        if old.insts[old.driver[net][0]][0].boundary or old.insts[old.driver[net][0]][0].name.startswith("TIE"):
            continue
        patched_candidates[value].append(net)
    for value in patched_candidates:
        patched_candidates[value].sort(key=lambda net: (net not in downstream, old_sim.depth[net], net))

    for attempt in range(4):
        # PATCH CONES
        gates = []
        counter = [0]
        built = {}
        patch_inputs = set()

        def fresh():
            counter[0] += 1
            return f"{arguments.prefix}_n{counter[0]}"

        def build(netlist, simulation, net, reuse):
            key = (id(netlist), net)
            if key in built:
                return built[key]
            if net.startswith("1'b"):
                return net
            match = reuse(netlist, simulation, net)
            if match and not match[1]:
                patch_inputs.add(match[0])
                built[key] = match[0]
                return match[0]
            if match:
                name = fresh()
                built[key] = name
                patch_inputs.add(match[0])
                gates.append(["INVx1_ASAP7_75t_L", {"A": match[0], "Y": name}])
                return name
            inst, pin = netlist.driver[net]
            if inst == "":
                raise SystemExit(f"eco_rectify: input port {pin} has no routed net")
            cell, pins = netlist.insts[inst]
            if cell.outputs[pin] is None:
                raise SystemExit(f"eco_rectify: {inst}/{pin} of the new netlist has no routed equal")
            if BUFFER.match(cell.name):
                built[key] = build(netlist, simulation, pins["A"], reuse)
                return built[key]
            name = fresh()
            built[key] = name
            connections = {input_pin: build(netlist, simulation, pins[input_pin], reuse) for input_pin in cell.inputs if input_pin in pins}
            connections[pin] = name
            gates.append([cell.name, connections])
            return name

        def patch_of(gates, drives):
            view = {"gates": {}, "drives": dict(drives)}
            for master, connections in gates:
                cell = cells[master]
                for pin in cell.outputs:
                    if pin in connections:
                        view["gates"][connections[pin]] = (cell, pin, {other: net for other, net in connections.items() if other != pin})
            return view

        drives = {}
        for net in sorted(kept, key=lambda net: old_sim.depth[net]):
            drives[net] = build(new_keep, new_keep_sim, kept[net][1], reuse)
            if kept[net][2]:
                name = fresh()
                gates.append(["INVx1_ASAP7_75t_L", {"A": drives[net], "Y": name}])
                drives[net] = name
        # An endpoint that is rebuilt may read any routed net that the solver proves right in the patched netlist, in the cuts' fan-out too, since a register input or port closes no loop.
        after_cuts = finder(View("after_cuts", old, source_key, patch_of(gates, drives)), patched_candidates, Encoder(source_key))
        reconnect = {key: build(new, new_sim, points[key], after_cuts) for key in sorted(left)}
        log(f"patch: {len(kept)} re-driven nets, {len(reconnect)} reconnected endpoints, {len(gates)} gates, {len(patch_inputs)} routed nets read")

        # PROOF
        # The patched routed netlist is encoded with its re-driven nets and reconnected endpoints, and every endpoint is proven equal to the new netlist's. Internal nets of equal simulated value are proven first, in order of depth, so that each endpoint query stays small.
        patched = View("patched", old, source_key, patch_of(gates, drives))
        reference = View("new", new, source_key)
        proof = Encoder(source_key)
        swept = 0
        for net, _, _, _ in sorted(new_sim.order, key=lambda item: new_sim.depth[item[0]]):
            other = old_index.get(new_sim.base[net])
            if other and proof.equal(proof.literal(patched, other), proof.literal(reference, net)):
                swept += 1
        wrong = []
        for key, net in sorted(points.items()) + twins:
            source = reconnect.get(key, old_points[key])
            if source.startswith("1'b"):
                left_literal = proof.true if source == "1'b1" else -proof.true
            else:
                left_literal = proof.literal(patched, source)
            if not proof.equal(left_literal, proof.literal(reference, net)):
                wrong.append(key)
        log(f"proof: {swept} internal nets proven equal, {len(points) + len(twins) - len(wrong)} of {len(points) + len(twins)} endpoints proven equal, "
            f"{len(wrong)} not proven ({proof.undecided} queries undecided)")
        if not wrong or arguments.no_patch:
            break
        # Endpoints that the cuts leave wrong, seen only by the solver, are rebuilt from the new netlist, and the whole patch is proven again.
        for key in wrong[:20]:
            log(f"  not proven {key}")
        left |= set(wrong)
    if wrong:
        raise SystemExit(f"eco_rectify: the patched netlist is not proven equal at {len(wrong)} endpoints")
    if arguments.no_patch:
        return 0

    # PATCH FILE
    write_patch(arguments.out, arguments.prefix, gates, [],
                [(net, drives[net], "") for net in sorted(drives)],
                [(key, reconnect[key]) for key in sorted(reconnect)])
    kinds = collections.Counter(master for master, _ in gates)
    print(f"eco_rectify: {len(changed)} changed endpoints, {len(cuts)} candidate cuts, {len(kept)} kept, "
          f"{len(reconnect)} endpoints patched directly, {len(gates)} gates "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), {len(patch_inputs)} routed nets reused, proven")
    for net in sorted(kept):
        print(f"  cut {net} as {'~' if kept[net][2] else ''}{kept[net][1]}")
    for key in sorted(reconnect):
        print(f"  endpoint {key}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
