#!/usr/bin/env python3
"""Usage: eco_cones.py --old ROUTED.v --new SYNTH.v --old-keep BEFORE.v --new-keep AFTER.v
                    --instances INSTANCE ... --prefix NAME --out PATCH.tcl --liberty LIB ...

No tool computes a functional patch, so this one finds it by simulation. The
routed netlist and the resynthesised one are simulated on the same random
values, and the patch makes every register input, block input and output port
of the routed netlist take its new function, reusing each routed net whose
function is still wanted.
"""
import argparse
import collections
import gzip
import heapq
import random
import re
import sys

WORDS = 3                    # random batches: even, sparse and dense values
BITS = 4096                  # values per batch
MASK = (1 << (WORDS * BITS)) - 1
SCAN_PINS = {"SI", "SE"}
SCAN_PORTS = ("scan_in", "scan_out", "scan_en")
COST_OF_ENDPOINT = 10      # gates that an endpoint rebuilt from the new netlist costs, roughly
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_[LRS]")


# LIBERTY
def block_of(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[text.index("{", start) + 1:index]
    raise ValueError("unbalanced liberty group")


def python_function(expression):
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", " ALL ", text)
    text = re.sub(r"\b0\b", " 0 ", text)
    return text


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}      # output pin -> compiled function or None for a state output
        self.buses = {}        # bus -> list of bit pins, MSB first
        self.sequential = False

    @property
    def boundary(self):
        return self.sequential or any(function is None for function in self.outputs.values())


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        types = {}
        for match in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)", text):
            body = block_of(text, match.end())
            high = int(re.search(r"bit_from\s*:\s*(\d+)", body).group(1))
            low = int(re.search(r"bit_to\s*:\s*(\d+)", body).group(1))
            types[match.group(1)] = (high, low)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text):
            body = block_of(text, match.end())
            cell = Cell(match.group(1))
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or "clock_gating_integrated_cell" in body
            groups = []
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", body):
                groups.append((pin.group(1), pin.group(2), pin.end()))
            for kind, name, end in groups:
                pin_body = block_of(body, end)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if kind == "bus":
                    high, low = types[re.search(r"bus_type\s*:\s*\"?(\w+)", pin_body).group(1)]
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
                    cell.buses[name] = bits
                    names = bits
                elif "[" in name:
                    continue
                else:
                    names = [name]
                if not direction:
                    continue
                for bit in names:
                    if direction.group(1) == "input":
                        cell.inputs.append(bit)
                    elif direction.group(1) == "output":
                        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                        if function and not cell.sequential and kind == "pin":
                            source = python_function(function.group(1))
                            for other in sorted(set(re.findall(r"[A-Za-z_]\w*", source)) - {"ALL"}, key=len, reverse=True):
                                source = re.sub(rf"\b{other}\b", f"values[{other!r}]", source)
                            cell.outputs[bit] = eval(f"lambda values, ALL: ({source})")
                        else:
                            cell.outputs[bit] = None
            cells.setdefault(cell.name, cell)
    return cells


# VERILOG
TOKEN = re.compile(r"\\\S+|\d+'[bhd][0-9a-fA-FxXzZ_]+|[A-Za-z_$][\w$]*|\d+|[()\[\]{}.,;:=]")


def odb_name(token):
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path, cells):
        self.ports = {}          # port bit -> direction
        self.widths = {}         # bus -> list of bits, MSB first
        self.insts = {}          # name -> (cell, {pin: net})
        self.alias = {}
        with open(path) as file:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", "", file.read(), flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.cells = cells
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        found = self.next()
        if found != token:
            raise ValueError(f"expected {token}, found {found} at token {self.position}")

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.next() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0]]))[2:].zfill(int(width))
            return [f"1'b{digit}" for digit in digits[-int(width):]]
        name = odb_name(token)
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            if self.peek() == ":":
                self.next()
                low = int(self.next())
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.expect("]")
            return [f"{name}[{high}]"]
        return self.widths.get(name, [name])

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            self.expect(":")
            low = int(self.next())
            self.expect("]")
            step = -1 if high >= low else 1
            bits = list(range(high, low + step, step))
        while True:
            name = odb_name(self.next())
            names = [f"{name}[{index}]" for index in bits] if bits is not None else [name]
            if bits is not None:
                self.widths[name] = names
            if kind in ("input", "output"):
                for bit in names:
                    self.ports[bit] = kind
            if self.next() == ";":
                return

    def parse(self):
        self.expect("module")
        self.next()
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "wire", "inout"):
                if self.peek() == "wire":
                    self.next()
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                for bit_left, bit_right in zip(left, right):
                    self.alias[bit_left] = bit_right
            else:
                cell = self.cells.get(token)
                name = odb_name(self.next())
                self.expect("(")
                pins = {}
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.next()
                    self.expect("(")
                    bits = self.expression() if self.peek() != ")" else []
                    self.expect(")")
                    if cell is not None and pin in cell.buses:
                        for bit_pin, net in zip(cell.buses[pin], bits):
                            pins[bit_pin] = net
                    elif bits:
                        pins[pin] = bits[0]
                    if self.peek() == ",":
                        self.next()
                self.expect(")")
                self.expect(";")
                if pins:
                    if cell is None:
                        raise ValueError(f"no liberty cell {token} for {name}")
                    self.insts[name] = (cell, pins)

    def aliases(self):
        """Every name of each net that assigns join."""
        groups = {}
        for left, right in self.alias.items():
            if right.startswith("1'b"):
                continue
            group = groups.get(left, {left}) | groups.get(right, {right})
            for name in group:
                groups[name] = group
        return groups

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def graph(self):
        """Drivers and loads by net, after assigns."""
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.insts.items():
            for pin, net in list(pins.items()):
                net = self.resolve(net)
                pins[pin] = net
                if pin in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            net = self.resolve(port)
            if direction == "input":
                self.driver[net] = ("", port)
            else:
                self.loads[net].append(("", port))


# SIMULATION
def random_word(generator):
    even = generator.getrandbits(BITS)
    sparse = generator.getrandbits(BITS) & generator.getrandbits(BITS) & generator.getrandbits(BITS)
    dense = generator.getrandbits(BITS) | generator.getrandbits(BITS) | generator.getrandbits(BITS)
    return even | (sparse << BITS) | (dense << 2 * BITS)


class Simulation:
    """Values of every net from named sources, in topological order, with nets that can be forced to other values."""

    def __init__(self, netlist, source_value):
        self.netlist = netlist
        self.order = []
        self.depth = {}
        self.base = {}
        visited = set()
        for net in list(netlist.driver) + list(netlist.loads):
            self.visit(net, visited, source_value)
        self.values = dict(self.base)

    def visit(self, net, visited, source_value):
        stack = [(net, False)]
        while stack:
            current, ready = stack.pop()
            if current in visited and not ready:
                continue
            if current.startswith("1'b"):
                visited.add(current)
                self.base[current] = MASK if current == "1'b1" else 0
                self.depth[current] = 0
                continue
            driver = self.netlist.driver.get(current)
            cell, pins = self.netlist.insts[driver[0]] if driver and driver[0] else (None, None)
            if driver is None or cell is None or cell.outputs[driver[1]] is None:
                visited.add(current)
                self.base[current] = source_value(self.netlist, driver) if driver else 0
                self.depth[current] = 0
                continue
            inputs = [pins[pin] for pin in cell.inputs if pin in pins]
            if ready:
                values = {pin: self.base[pins[pin]] for pin in cell.inputs if pin in pins}
                self.base[current] = cell.outputs[driver[1]](values, MASK) & MASK
                weight = 4 if cell.name.startswith("HB") else 1
                self.depth[current] = weight + max([self.depth[net] for net in inputs] + [0])
                self.order.append((current, cell, driver[1], pins))
                continue
            visited.add(current)
            stack.append((current, True))
            for net in inputs:
                if net not in visited:
                    stack.append((net, False))

    def force(self, forced):
        """Values with the given nets forced, everything downstream evaluated again."""
        values = dict(self.base)
        values.update(forced)
        dirty = set(forced)
        for net, cell, pin, pins in self.order:
            if net in forced:
                continue
            if any(pins[input_pin] in dirty for input_pin in cell.inputs if input_pin in pins):
                inputs = {input_pin: values[pins[input_pin]] for input_pin in cell.inputs if input_pin in pins}
                value = cell.outputs[pin](inputs, MASK) & MASK
                if value != values[net]:
                    values[net] = value
                    dirty.add(net)
        return values, dirty


def endpoints(netlist):
    """Register, clock gate and block inputs and output ports, by name."""
    points = {}
    for name, (cell, pins) in netlist.insts.items():
        if not cell.boundary:
            continue
        for pin in cell.inputs:
            if pin in pins and pin not in SCAN_PINS and pin not in ("CLK", "clk") and not pin.startswith(SCAN_PORTS):
                points[f"{name}/{pin}"] = pins[pin]
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith(SCAN_PORTS):
            points[f"port:{port}"] = netlist.resolve(port)
    return points


def registers_of(netlist):
    return {name for name, (cell, _) in netlist.insts.items() if cell.sequential and "QN" in cell.outputs}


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
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    old, new, old_keep, new_keep = (Netlist(path, cells) for path in (arguments.old, arguments.new, arguments.old_keep, arguments.new_keep))
    for netlist in (old, new, old_keep, new_keep):
        netlist.graph()

    # SOURCES
    # Every register is named by the routed register that holds its state. The new netlist's registers keep their own names, since equivalence pairs them by name, and those that the routed netlist lacks become spare flops, even where synthesis of the frozen RTL merged them into another bit. An analysis netlist's registers are matched to those of its own RTL by name, or else by the function of their inputs.
    generator = random.Random(arguments.seed)
    words = {}
    identity = {id(old): {name: name for name in registers_of(old)}}

    def source_value(netlist, driver):
        inst, pin = driver
        if inst == "":
            key = f"port:{pin}"
        elif netlist.insts[inst][0].sequential and pin == "QN":
            key = f"reg:{identity[id(netlist)].get(inst, 'new:' + inst)}"
        else:
            key = f"{inst}/{pin}"
        if key not in words:
            words[key] = random_word(generator)
        return words[key]

    def match_registers(netlist, reference, same_rtl):
        # A register is named after one of the names of its output net, which differ where an analysis netlist keeps a module's wires. A bus bit and an escaped name of the same text are the same name here.
        def split(name):
            cut = name.rfind("$_") if "$_" in name else len(name)
            return name[:cut], name[cut:]

        def plain(name):
            name = name.replace("\\[", "[").replace("\\]", "]")
            for instance in arguments.instances:
                if name.startswith(instance + "."):
                    return name[len(instance) + 1:]
            return name

        known = {}
        groups = reference.aliases()
        for name, routed in identity[id(reference)].items():
            base, kind = split(name)
            for alias in [base] + sorted(groups.get(base, ())):
                known.setdefault(plain(alias + kind), routed)
        groups = netlist.aliases()
        mapping = dict(identity.get(id(netlist), {}))
        for name in registers_of(netlist) - set(mapping):
            base, kind = split(name)
            for alias in [base] + sorted(groups.get(base, ())):
                if plain(alias + kind) in known:
                    mapping[name] = known[plain(alias + kind)]
                    break
        identity[id(netlist)] = mapping
        known = identity[id(reference)]
        if not same_rtl:
            return
        for _ in range(8):
            mine = Simulation(netlist, source_value)
            theirs = Simulation(reference, source_value)
            by_function = {}
            for name in sorted(registers_of(reference)):
                if name in known:
                    by_function.setdefault(theirs.base[reference.insts[name][1]["D"]], known[name])
            for name in sorted(mapping):
                by_function.setdefault(mine.base[netlist.insts[name][1]["D"]], mapping[name])
            grown = False
            for name in sorted(registers_of(netlist) - set(mapping)):
                match = by_function.get(mine.base[netlist.insts[name][1]["D"]])
                if match:
                    mapping[name] = match
                    grown = True
            if not grown:
                break

    match_registers(old_keep, old, True)
    match_registers(new, old, False)
    identity[id(new)].update({name: "new:" + name for name in registers_of(new) - set(identity[id(new)])})
    match_registers(new_keep, new, True)
    old_sim, new_sim, old_keep_sim, new_keep_sim = (Simulation(netlist, source_value) for netlist in (old, new, old_keep, new_keep))
    new_flops = {name for name in registers_of(new) if identity[id(new)].get(name, "").startswith("new:") or name not in identity[id(new)]}

    # CHANGED ENDPOINTS
    old_points = endpoints(old)
    targets = {}
    target_nets = {}
    for key, net in sorted(endpoints(new).items()):
        inst = key.split("/")[0]
        if inst in new_flops:
            continue
        if inst in identity[id(new)]:
            key = key.replace(inst, identity[id(new)][inst], 1)
        if key not in old_points:
            raise SystemExit(f"eco_cones: endpoint {key} has no counterpart in {arguments.old}")
        targets[key] = new_sim.base[net]
        target_nets[key] = net
    changed = sorted(key for key, value in targets.items() if old_sim.base[old_points[key]] != value)

    def misses(values):
        return [key for key, target in targets.items() if values[old_points[key]] != target]

    # CUTS
    # An RTL signal whose function changed is re-driven where the routed netlist carries its old function, so that the routed logic behind it computes the rest of the change. Every such net is forced to the new function, and the cuts that the endpoints do not need are dropped again, the furthest downstream first.
    carriers = collections.defaultdict(list)
    for net, value in old_sim.base.items():
        if net in old.driver and old.driver[net][0] and value not in (0, MASK):
            carriers[value].append(net)
    wanted_by_group = collections.defaultdict(set)
    signal_of = {}
    for net, value in old_keep_sim.base.items():
        if net.startswith(("_", "1'b")) or net not in new_keep_sim.base or net not in old_keep.driver:
            continue
        if new_keep_sim.base[net] == value:
            continue
        if value not in carriers:
            continue
        wanted_by_group[value].add(new_keep_sim.base[net])
        signal_of.setdefault(value, net)
    cuts = {}
    for value, news in wanted_by_group.items():
        if len(news) != 1:
            continue
        group = set(carriers[value])
        for net in group:
            inst, pin = old.driver[net]
            cell, pins = old.insts[inst]
            if BUFFER.match(cell.name) and pins["A"] in group:
                continue
            cuts[net] = (next(iter(news)), "keep", signal_of[value], False, None)
    all_values, _ = old_sim.force({net: cut[0] for net, cut in cuts.items()})
    left = misses(all_values)
    kept = dict(cuts)
    for net in sorted(cuts, key=lambda net: -old_sim.depth[net]):
        trial = {other: cut[0] for other, cut in kept.items() if other != net}
        values, _ = old_sim.force(trial)
        if set(misses(values)) <= set(left):
            del kept[net]
    forced, downstream = old_sim.force({net: cut[0] for net, cut in kept.items()})
    left = misses(forced)

    # RECTIFICATION POINTS
    # Where no routed net carries a changed RTL signal, a routed net is re-driven if, for every value pattern, some value of it makes every endpoint behind it right, and a net of either new netlist has such values. The net that rights most wrong endpoints goes first.
    position = {net: index for index, (net, _, _, _) in enumerate(old_sim.order)}
    readers = collections.defaultdict(list)
    for index, (net, cell, pin, pins) in enumerate(old_sim.order):
        for input_pin in cell.inputs:
            if input_pin in pins:
                readers[pins[input_pin]].append(index)
    point_nets = collections.defaultdict(list)
    for key, net in old_points.items():
        point_nets[net].append(key)

    def fan_out(net):
        seen = {net}
        stack = [net]
        while stack:
            for index in readers.get(stack.pop(), ()):
                output = old_sim.order[index][0]
                if output not in seen:
                    seen.add(output)
                    stack.append(output)
        return seen

    def propagate(values, forced_now):
        delta = dict(forced_now)
        heap = sorted({index for net in forced_now for index in readers.get(net, ())})
        queued = set(heap)
        heapq.heapify(heap)
        while heap:
            index = heapq.heappop(heap)
            net, cell, pin, pins = old_sim.order[index]
            if net in forced_now:
                continue
            inputs = {input_pin: delta.get(pins[input_pin], values[pins[input_pin]]) for input_pin in cell.inputs if input_pin in pins}
            value = cell.outputs[pin](inputs, MASK) & MASK
            if value != delta.get(net, values[net]):
                delta[net] = value
                for reader in readers.get(net, ()):
                    if reader not in queued:
                        queued.add(reader)
                        heapq.heappush(heap, reader)
        return delta

    pool = []
    for tag, simulation in (("keep", new_keep_sim), ("new", new_sim)):
        for net, value in simulation.base.items():
            if not net.startswith("1'b") and value not in (0, MASK):
                pool.append((simulation.depth[net], tag, net, value))
    pool.sort()
    signals = [(tag, net, value) for _, tag, net, value in pool if tag == "keep" and not net.startswith("_")]
    fixed_points = {}
    sources = {"keep": (new_keep, new_keep_sim), "new": (new, new_sim)}

    def build_cost(tag, net, reuse, seen):
        netlist, simulation = sources[tag]
        count = 0
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current.startswith("1'b"):
                continue
            seen.add(current)
            value = simulation.base[current]
            if value in reuse or (~value & MASK) in reuse:
                continue
            driver = netlist.driver.get(current)
            if not driver or not driver[0]:
                continue
            cell, pins = netlist.insts[driver[0]]
            count += 1
            if cell.outputs.get(driver[1]) is not None:
                stack.extend(pins[pin] for pin in cell.inputs if pin in pins)
        return count

    for _ in range(150):
        if not left:
            break
        reuse = {value for net, value in old_sim.base.items() if net not in downstream and net in old.driver and old.driver[net][0]}
        wrong_nets = {old_points[key] for key in left}
        cone = set()
        stack = list(wrong_nets)
        while stack:
            net = stack.pop()
            if net in cone:
                continue
            cone.add(net)
            driver = old.driver.get(net)
            if driver and driver[0] and old.insts[driver[0]][0].outputs.get(driver[1]) is not None:
                stack.extend(old.insts[driver[0]][1][pin] for pin in old.insts[driver[0]][0].inputs if pin in old.insts[driver[0]][1])
        candidates = []
        for net in cone:
            if net not in position or net in kept:
                continue
            reach = [key for other in fan_out(net) for key in point_nets.get(other, ())]
            gain = sum(1 for key in reach if key in left)
            if gain:
                candidates.append((-gain, old_sim.depth[net], net, reach))
        candidates.sort()
        chosen = None
        best_total = 0
        for gain, depth, net, reach in candidates[:300]:
            if -gain * COST_OF_ENDPOINT <= best_total:
                break
            low = propagate(forced, {net: 0})
            high = propagate(forced, {net: MASK})
            must_one = 0
            must_zero = 0
            soft = []
            for key in reach:
                point = old_points[key]
                target = targets.get(key, old_sim.base[point])
                ok_low = ~(low.get(point, forced[point]) ^ target) & MASK
                ok_high = ~(high.get(point, forced[point]) ^ target) & MASK
                if key in left:
                    if (ok_low | ok_high) == MASK:
                        soft.append((ok_high & ~ok_low & MASK, ok_low & ~ok_high & MASK))
                else:
                    must_one |= ok_high & ~ok_low & MASK
                    must_zero |= ok_low & ~ok_high & MASK
            if must_one & must_zero or len(soft) * COST_OF_ENDPOINT <= best_total:
                continue
            options = []
            considered = 0
            for _, tag, source, value in pool:
                for inverted, candidate in ((False, value), (True, ~value & MASK)):
                    if candidate & must_one != must_one or candidate & must_zero:
                        continue
                    score = sum(1 for one, zero in soft if candidate & one == one and not candidate & zero)
                    if score:
                        options.append((score, (candidate, tag, source, inverted, None)))
                    considered += 1
                if considered >= 300:
                    break
            # The net's own value joined with one RTL signal by an AND or an OR gate.
            natural = forced[net]
            for tag, source, value in signals:
                for inverted, term in ((False, value), (True, ~value & MASK)):
                    for gate, candidate in (("AND2x2_ASAP7_75t_L", natural & term), ("OR2x2_ASAP7_75t_L", natural | term)):
                        if candidate & must_one != must_one or candidate & must_zero:
                            continue
                        score = sum(1 for one, zero in soft if candidate & one == one and not candidate & zero)
                        if score:
                            options.append((score, (candidate, tag, source, inverted, gate)))
            options.sort(key=lambda option: -option[0])
            for score, fix in options[:8]:
                if score * COST_OF_ENDPOINT <= best_total:
                    break
                cost = build_cost(fix[1], fix[2], reuse, set()) + bool(fix[3]) + bool(fix[4])
                total = score * COST_OF_ENDPOINT - cost
                if total > best_total:
                    best_total = total
                    chosen = (net, fix)
        if not chosen:
            break
        net, fix = chosen
        fixed_points[net] = fix
        kept[net] = fix
        forced, downstream = old_sim.force({other: cut[0] for other, cut in kept.items()})
        left = misses(forced)
        print(f"eco_cones: re-drive {net} from {fix[4] or ''} {fix[1]} {fix[2]}{' inverted' if fix[3] else ''}, {len(left)} endpoints left", file=sys.stderr)

    # The cuts that the rectification points made unnecessary are dropped, the dearest first.
    reuse = {value for net, value in old_sim.base.items() if net not in downstream and net in old.driver and old.driver[net][0]}
    dearest = sorted(kept, key=lambda net: -build_cost(kept[net][1], kept[net][2], reuse, set()))
    for net in dearest:
        trial = {other: cut[0] for other, cut in kept.items() if other != net}
        values, _ = old_sim.force(trial)
        if set(misses(values)) <= set(left):
            del kept[net]
    forced, downstream = old_sim.force({net: cut[0] for net, cut in kept.items()})
    left = misses(forced)

    # PATCH CONES
    # Each kept cut is rebuilt from the changed RTL's analysis netlist, and each endpoint that the cuts leave wrong from the new netlist. A net of the routed netlist is reused wherever one has the function wanted and lies outside the cuts' fan-out.
    gates = []
    flops = {}
    patch_inputs = set()
    reusable = {}
    # A port is read through its buffer where it has one.
    def preference(net):
        return (old.driver[net][0] == "", old_sim.depth[net], net)

    for net, value in old_sim.base.items():
        if net in downstream or net.startswith("1'b") or net not in old.driver:
            continue
        if old.driver[net][0] and old.insts[old.driver[net][0]][0].name.startswith(("TIE", "ICG")):
            continue
        best = reusable.get(value)
        if best is None or preference(net) < preference(best):
            reusable[value] = net
    counter = [0]

    patch_nets = set()

    def fresh():
        counter[0] += 1
        patch_nets.add(f"{arguments.prefix}_n{counter[0]}")
        return f"{arguments.prefix}_n{counter[0]}"

    def builder(netlist, simulation, built):
        def build(net):
            if net in built:
                return built[net]
            if net.startswith("1'b"):
                return net
            value = simulation.base[net]
            if value in reusable and value not in (0, MASK):
                if reusable[value] not in patch_nets:
                    patch_inputs.add(reusable[value])
                built[net] = reusable[value]
                return built[net]
            name = fresh()
            built[net] = name
            inverse = ~value & MASK
            if inverse in reusable and value not in (0, MASK):
                if reusable[inverse] not in patch_nets:
                    patch_inputs.add(reusable[inverse])
                gates.append(["INVx1_ASAP7_75t_L", {"A": reusable[inverse], "Y": name}])
                return name
            inst, pin = netlist.driver[net]
            if inst == "":
                raise SystemExit(f"eco_cones: input port {pin} has no net in {arguments.old}")
            cell, pins = netlist.insts[inst]
            if cell.sequential:
                register = identity[id(netlist)].get(inst, "new:" + inst)
                if not register.startswith("new:"):
                    raise SystemExit(f"eco_cones: register {inst} reads as new")
                if register in flops:
                    built[net] = flops[register]["output"]
                    return built[net]
                clock = pins["CLK"]
                if netlist.driver.get(clock, ("x",))[0] != "":
                    raise SystemExit(f"eco_cones: new register {inst} is on a gated clock, which no spare flop serves")
                flops[register] = {"clock": clock, "output": name, "source": (netlist, simulation, pins["D"])}
                return name
            if cell.name.startswith("TIE"):
                built[net] = "1'b1" if cell.name.startswith("TIEHI") else "1'b0"
                return built[net]
            if BUFFER.match(cell.name):
                patch_nets.discard(name)
                built[net] = build(pins["A"])
                return built[net]
            connections = {input_pin: build(pins[input_pin]) for input_pin in cell.inputs if input_pin in pins}
            connections[pin] = name
            gates.append([cell.name, connections])
            return name
        return build

    build_keep = builder(new_keep, new_keep_sim, {})
    build_new = builder(new, new_sim, {})
    drives = {}
    old_outputs = {}
    for net in sorted(kept, key=lambda net: old_sim.depth[net]):
        value, tag, source, inverted, gate = kept[net]
        drives[net] = (build_keep if tag == "keep" else build_new)(source)
        if inverted:
            name = fresh()
            gates.append(["INVx1_ASAP7_75t_L", {"A": drives[net], "Y": name}])
            drives[net] = name
        if gate:
            old_outputs[net] = f"{arguments.prefix}_old{len(old_outputs)}"
            name = fresh()
            gates.append([gate, {"A": old_outputs[net], "B": drives[net], "Y": name}])
            drives[net] = name
        reusable.setdefault(value, drives[net])
    reconnect = {}
    for key in left:
        reconnect[key] = build_new(new_points_net(new, key, identity[id(new)]))
    for name in sorted(new_flops):
        build_new(new.insts[name][1]["QN"])
    for register, flop in list(flops.items()):
        netlist, simulation, data = flop["source"]
        flop["data"] = (build_keep if netlist is new_keep else build_new)(data)
    for register, flop in list(flops.items()):
        if "data" not in flop:
            netlist, simulation, data = flop["source"]
            flop["data"] = (build_keep if netlist is new_keep else build_new)(data)

    outputs = dict(drives)
    outputs.update({"point:" + key: net for key, net in reconnect.items()})
    outputs.update({"flop:" + register: flop["data"] for register, flop in flops.items()})

    # CHECK
    # The routed netlist with the patch applied is simulated again, with the spare flops' outputs as sources, and must give the new function at every endpoint: on the values that chose the patch, and on fresh ones, since a match found by simulation may hold on the first values only.
    def verify(old_sim, sims):
        targets = {key: sims[id(new)].base[net] for key, net in target_nets.items()}
        flop_words = {flop["output"]: words["reg:" + register] for register, flop in flops.items()}
        values = dict(old_sim.base)
        for _ in range(len(gates) + 2):
            patch = dict(flop_words)
            for net in patch_inputs:
                patch[net] = values[net]
            for net, name in old_outputs.items():
                inst, pin = old.driver[net]
                cell, pins = old.insts[inst]
                patch[name] = cell.outputs[pin]({input_pin: values[pins[input_pin]] for input_pin in cell.inputs if input_pin in pins}, MASK) & MASK
            pending = list(gates)
            while pending:
                remaining = []
                for master, connections in pending:
                    cell = cells[master]
                    inputs = {}
                    for pin in cell.inputs:
                        net = connections.get(pin)
                        if net is None:
                            continue
                        if net.startswith("1'b"):
                            inputs[pin] = MASK if net == "1'b1" else 0
                        elif net in patch:
                            inputs[pin] = patch[net]
                        else:
                            break
                    else:
                        for pin in cell.outputs:
                            if pin in connections:
                                patch[connections[pin]] = cell.outputs[pin](inputs, MASK) & MASK
                        continue
                    remaining.append([master, connections])
                if len(remaining) == len(pending):
                    raise SystemExit("eco_cones: the patch has a loop")
                pending = remaining
            forced_now = {net: patch[source] if not source.startswith("1'b") else (MASK if source == "1'b1" else 0)
                          for net, source in outputs.items() if not net.startswith(("point:", "flop:"))}
            updated, _ = old_sim.force(forced_now)
            if updated == values:
                break
            values = updated
        wrong = []
        for key, target in targets.items():
            point = "point:" + key
            value = patch[outputs[point]] if point in outputs else values[old_points[key]]
            if outputs.get(point, "").startswith("1'b"):
                value = MASK if outputs[point] == "1'b1" else 0
            if value != target:
                wrong.append(key)
        for register, flop in flops.items():
            netlist, _, data = flop["source"]
            source = outputs["flop:" + register]
            if (patch[source] if not source.startswith("1'b") else (MASK if source == "1'b1" else 0)) != sims[id(netlist)].base[data]:
                wrong.append(register)
        return sorted(wrong)

    wrong = verify(old_sim, {id(new): new_sim, id(new_keep): new_keep_sim})
    if wrong:
        raise SystemExit(f"eco_cones: the patched netlist is wrong at {len(wrong)} endpoints: " + ", ".join(wrong[:20]))
    words.clear()
    generator.seed(arguments.seed + 1)
    fresh_sims = {id(netlist): Simulation(netlist, source_value) for netlist in (old, new, new_keep)}
    wrong = verify(fresh_sims[id(old)], fresh_sims)
    if wrong:
        raise SystemExit(f"eco_cones: on fresh values the patched netlist is wrong at {len(wrong)} endpoints: " + ", ".join(wrong[:20]))

    # PATCH FILE
    write_patch(arguments.out, arguments.prefix, gates,
                [(register[4:], flop["clock"], outputs["flop:" + register], flop["output"]) for register, flop in sorted(flops.items())],
                [(net, outputs[net], old_outputs.get(net, "")) for net in sorted(drives)],
                [(key, outputs["point:" + key]) for key in sorted(reconnect)])
    kinds = collections.Counter(master for master, _ in gates)
    print(f"eco_cones: {len(changed)} changed endpoints, {len(cuts)} candidate cuts, {len(kept)} kept, "
          f"{len(left)} endpoints patched directly, {len(gates)} gates "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
          f"{len(flops)} new flops, {len(patch_inputs)} routed nets reused")
    for net in sorted(kept):
        print(f"  cut {net} as {kept[net][4] or ''} {kept[net][1]} {kept[net][2]}{' inverted' if kept[net][3] else ''}")
    for key in left:
        print(f"  endpoint {key}")
    for register in sorted(flops):
        print(f"  flop {register[4:]} on {flops[register]['clock']}")


def write_patch(path, prefix, gates, flops, drives, points):
    """Patch file for eco_patch.tcl: gates, new flops (name, clock, D net, Q net), re-driven nets (net, new driver, old driver) and reconnected endpoints (key, net)."""
    def item(text):
        return "{" + text + "}"

    with open(path, "w") as file:
        file.write(f"set patch_prefix {prefix}\n")
        file.write("set patch_gates {\n")
        for master, connections in gates:
            pins = " ".join(f"{pin} {item(net)}" for pin, net in sorted(connections.items()))
            file.write(f"  {{{master} {{{pins}}}}}\n")
        file.write("}\nset patch_flops {\n")
        for name, clock, data, output in flops:
            file.write(f"  {{{item(name)} {clock} {item(data)} {item(output)}}}\n")
        file.write("}\nset patch_drives {\n")
        for net, driver, old_driver in drives:
            file.write(f"  {{{item(net)} {item(driver)} {item(old_driver)}}}\n")
        file.write("}\nset patch_points {\n")
        for key, net in points:
            inst, pin = ("", key[5:]) if key.startswith("port:") else key.rsplit("/", 1)
            file.write(f"  {{{item(inst)} {item(pin)} {item(net)}}}\n")
        file.write("}\n")


def new_points_net(netlist, key, mapping):
    if key.startswith("port:"):
        return netlist.resolve(key[5:])
    inst, pin = key.rsplit("/", 1)
    reverse = {routed: name for name, routed in mapping.items()}
    return netlist.insts[reverse.get(inst, inst)][1][pin]


if __name__ == "__main__":
    sys.exit(main())
