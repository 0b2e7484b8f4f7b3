#!/usr/bin/env python3
"""Find the logic that a functional change needs on a routed layout.

The routed layout (its DEF) and the resynthesized netlist are simulated on the
same random values at every register output, macro output and input port,
paired by name. A register or output port whose input differs is changed. Its
cone is copied from the new netlist up to the nets that the layout already
has, found by their simulated values, and written as a script of edits for
the layout tool. The patched layout is then simulated again and must match
the new netlist at every register input and output port."""
import argparse
import fnmatch
import hashlib
import json
import math
import pathlib
import re
import shlex
import subprocess
import sys
import zlib

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "scripts"))
import check_floorplan  # noqa: E402

WORDS = 1024
# Each block of words draws its bits at another density, so that wide
# comparisons against constants come true in some patterns.
DENSITIES = [0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97, 0.5]
# Nets that are one or zero in nearly every pattern are not trusted as a match.
INFORMATIVE = 256
CLOCK_PINS = {"CLK", "GATE", "A_CLK", "B_CLK"}
SCAN_FLOP = "sg13g2_sdfrbpq_1"


# LIBRARIES
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        depth = 0
        for line in open(path):
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match and depth == 1:
                cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "state": False})
            match = re.match(r'(pin|bus)\s*\(\s*"?([\w\[\]$]+)"?\s*\)', text)
            if match and cell is not None and depth == 2:
                pin = match.group(2)
            if cell is not None and depth >= 2 and re.match(r"(ff|latch|statetable)\s*\(", text):
                cell["state"] = True
            if cell is not None and "clock_gating_integrated_cell" in text:
                cell["state"] = True
                cell["gate"] = True
            match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
            if match and pin is not None and depth == 3:
                if match.group(1) == "output":
                    cell["outputs"].setdefault(pin, None)
                elif match.group(1) == "input":
                    cell["inputs"].append(pin)
            match = re.match(r'function\s*:\s*"([^"]*)"', text)
            if match and pin is not None and depth == 3:
                cell["outputs"][pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if depth <= 2:
                pin = None
            if depth <= 1:
                cell = None
    return cells


def read_lef_pins(paths, cells):
    """Macros and partitions: every output is a free value, every input a load."""
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = cells.setdefault(words[1], {"inputs": [], "outputs": {}, "state": True})
                macro["state"] = True
            elif words[:1] == ["PIN"] and macro is not None:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and pin is not None:
                if words[1] == "OUTPUT":
                    macro["outputs"].setdefault(pin, None)
                elif words[1] == "INPUT" and pin not in macro["inputs"]:
                    macro["inputs"].append(pin)
            elif words[:1] == ["USE"] and pin is not None and words[1] in ("POWER", "GROUND"):
                macro["outputs"].pop(pin, None)
                if pin in macro["inputs"]:
                    macro["inputs"].remove(pin)
    return cells


def compile_function(text):
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() in ("0", "1"):
        constant = expression.strip() == "1"
        return lambda v, ones: ones if constant else ones ^ ones
    return eval("lambda v, ones: " + expression)  # noqa: S307


# NETLISTS
class Netlist:
    def __init__(self):
        self.cells = {}        # instance -> master
        self.pins = {}         # instance -> {pin: net}
        self.ports = {}        # port bit -> direction
        self.place = {}        # instance -> (x, y)
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def plain(name):
    return name.replace("\\", "").strip()


def expand(declaration, names):
    match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", declaration.strip())
    bits = []
    for name in names:
        name = plain(name)
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            bits += [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
        else:
            bits.append(name)
    return bits


def read_verilog(path):
    netlist = Netlist()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    body = text[text.index(";", text.index("module")) + 1:]
    widths = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        match = re.match(r"(input|output|inout|wire)\s*(\[[^\]]*\])?\s*(.*)$", statement, re.S)
        if match:
            names = re.split(r"\s*,\s*", match.group(3))
            if match.group(2):
                for name in names:
                    widths[plain(name)] = list(reversed(expand(match.group(2), [name])))
            if match.group(1) in ("input", "output"):
                for bit in expand(match.group(2) or "", names):
                    netlist.ports[bit] = match.group(1)
            continue
        match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if match:
            left, right = plain(match.group(1)), plain(match.group(2))
            if right in ("1'b0", "1'b1", "1'h0", "1'h1"):
                netlist.alias[left] = "$const" + right[-1]
            else:
                netlist.alias[left] = right
            continue
        match = re.match(r"([\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"FAIL: unparsed netlist statement in {path}: {statement[:80]}")
        instance = plain(match.group(2))
        netlist.cells[instance] = match.group(1)
        connections = {}
        for pin, text in re.findall(r"\.([\w\[\]$]+)\s*\(([^()]*)\)", match.group(3)):
            text = text.strip()
            items = [plain(item) for item in text.strip("{}").split(",")] if text.startswith("{") else [plain(text)]
            if len(items) == 1 and items[0] in widths:
                items = widths[items[0]]
            items = ["$const" + item[-1] if item in ("1'b0", "1'b1", "1'h0", "1'h1") else item for item in items]
            if len(items) == 1:
                if items[0]:
                    connections[pin] = items[0]
            else:
                for position, item in enumerate(items):
                    connections[f"{pin}[{len(items) - 1 - position}]"] = item
        netlist.pins[instance] = connections
    # A port named in an assign keeps its own name.
    for port in netlist.ports:
        if port in netlist.alias:
            target = netlist.alias.pop(port)
            netlist.alias[target] = port
    return netlist


def read_layout(path):
    design = check_floorplan.read_def(path)
    netlist = Netlist()
    for name, component in design["components"].items():
        netlist.cells[name] = component["master"]
        netlist.pins[name] = {}
        if component["x"] is not None:
            netlist.place[name] = (component["x"], component["y"])
    for (component, pin), net in design["connections"].items():
        if component == "PIN":
            netlist.ports[pin] = None
            if pin != net:
                netlist.alias[pin] = net
        elif component in netlist.pins:
            netlist.pins[component][pin] = net
    for pin, shape in design["pins"].items():
        if pin in netlist.ports:
            netlist.ports[pin] = "input" if shape["direction"] == "INPUT" else "output"
    for port in list(netlist.ports):
        if port in netlist.alias:
            target = netlist.alias.pop(port)
            netlist.alias[target] = port
    return netlist, design


# SIMULATION
# Counterexamples of a netlist comparison, when given, fill the last block of
# patterns: each pattern takes one of them, with a few of its values flipped,
# so that changes that random values almost never reach are seen.
HINTS = []


WORD_CACHE = {}


def random_words(key, seed):
    if (key, seed) not in WORD_CACHE:
        WORD_CACHE[(key, seed)] = draw_words(key, seed)
    return WORD_CACHE[(key, seed)]


def draw_words(key, seed):
    generator = numpy.random.default_rng(zlib.crc32(key.encode()) ^ seed)
    block = WORDS // len(DENSITIES)
    words = []
    for number, density in enumerate(DENSITIES):
        bits = generator.random((block, 64)) < density
        if HINTS and number == len(DENSITIES) - 1:
            flat = bits.reshape(-1)
            keep = generator.random(flat.size) < 0.95
            for position in range(flat.size):
                value = HINTS[position % len(HINTS)].get(key)
                if value is not None and keep[position]:
                    flat[position] = bool(value)
        words.append(numpy.packbits(bits, axis=1, bitorder="little").view(numpy.uint64).reshape(block))
    return numpy.concatenate(words)


def read_examples(path):
    """Counterexamples of a netlist comparison, keyed as the simulation keys its free values."""
    examples = []
    for values in json.load(open(path))["counterexamples"]:
        example = {}
        for item in values:
            if "register" in item:
                example[f"{item['register']}:Q"] = item["value"]
            elif "instance" in item:
                example[f"{item['instance']}:{item['pin']}"] = item["value"]
            else:
                example[f"port:{item['port']}"] = item["value"]
        examples.append(example)
    return examples


class Simulation:
    """Values of every net, from free values at ports and state elements."""

    def __init__(self, netlist, library, seed, overrides=None):
        self.netlist = netlist
        self.library = library
        self.seed = seed
        self.ones = numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF))
        self.values = {"$const0": self.ones ^ self.ones, "$const1": self.ones}
        self.values.update(overrides or {})
        self.loads = {}
        self.driver = {}
        self.functions = {}
        for instance, master in netlist.cells.items():
            cell = library.get(master)
            if cell is None:
                continue
            for pin in cell["outputs"]:
                net = netlist.pins[instance].get(pin)
                if net is not None:
                    self.driver[netlist.net(net)] = (instance, pin)
            for pin in cell["inputs"]:
                net = netlist.pins[instance].get(pin)
                if net is not None:
                    self.loads.setdefault(netlist.net(net), []).append((instance, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[netlist.net(port)] = ("$port", port)

    def source_key(self, instance, pin):
        return f"port:{pin}" if instance == "$port" else f"{instance}:{pin}"

    def value(self, net):
        net = self.netlist.net(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = self.ones ^ self.ones
                stack.pop()
                continue
            instance, pin = self.driver[current]
            if instance == "$port" or self.library[self.netlist.cells[instance]]["state"]:
                self.values[current] = random_words(self.source_key(instance, pin), self.seed)
                stack.pop()
                continue
            cell = self.library[self.netlist.cells[instance]]
            inputs = {name: self.netlist.net(net) for name, net in self.netlist.pins[instance].items()
                      if name in cell["inputs"]}
            missing = [net for net in inputs.values() if net not in self.values]
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    sys.exit("FAIL: combinational loop in the simulated netlist")
                continue
            master = self.netlist.cells[instance]
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(cell["outputs"][pin])
            values = {name: self.values[net] for name, net in inputs.items()}
            for name in cell["inputs"]:
                values.setdefault(name, self.ones ^ self.ones)
            self.values[current] = self.functions[key](values, self.ones) & self.ones
            stack.pop()
        return self.values[net]


def digest(words):
    return hashlib.blake2b(words.tobytes(), digest_size=16).digest()


def informative(words):
    count = int(sum(int(w).bit_count() for w in words[::8]))
    return INFORMATIVE <= count * 8 <= WORDS * 64 - INFORMATIVE


# CHANGE
def compared_pins(netlist, library):
    """Every data input of a state element and every output port."""
    points = []
    for instance, master in netlist.cells.items():
        cell = library.get(master)
        if cell is None or not cell["state"]:
            continue
        for pin in cell["inputs"]:
            if pin in CLOCK_PINS or pin in ("SCD", "SCE"):
                continue
            if pin in netlist.pins[instance]:
                points.append((instance, pin))
    points += [("$port", port) for port, direction in netlist.ports.items() if direction == "output"]
    return points


def point_net(netlist, point):
    instance, pin = point
    return netlist.net(pin) if instance == "$port" else netlist.net(netlist.pins[instance][pin])


def changed_points(old, old_sim, new, new_sim, library):
    changed = []
    for point in compared_pins(new, library):
        instance, pin = point
        if instance != "$port" and (instance not in old.cells or pin not in old.pins[instance]):
            changed.append(point)
            continue
        if instance == "$port" and point_net(old, point) is None:
            changed.append(point)
            continue
        if digest(new_sim.value(point_net(new, point))) != digest(old_sim.value(point_net(old, point))):
            changed.append(point)
    return changed


def combinational(sim, net):
    instance, _ = sim.driver.get(net, ("$port", None))
    return instance != "$port" and not sim.library[sim.netlist.cells[instance]]["state"]


def fan_in(sim, nets):
    seen = set()
    work = [sim.netlist.net(n) for n in nets]
    while work:
        net = work.pop()
        if net in seen or not combinational(sim, net):
            continue
        seen.add(net)
        instance, _ = sim.driver[net]
        cell = sim.library[sim.netlist.cells[instance]]
        work += [sim.netlist.net(n) for p, n in sim.netlist.pins[instance].items() if p in cell["inputs"]]
    return seen


def fan_out(sim, net):
    seen = set()
    work = [net]
    while work:
        current = work.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, _ in sim.loads.get(current, []):
            cell = sim.library[sim.netlist.cells[instance]]
            if not cell["state"]:
                work += [sim.netlist.net(sim.netlist.pins[instance][p]) for p in cell["outputs"]
                         if p in sim.netlist.pins[instance]]
    return seen


def differing(old, old_sim, new, new_sim, library, points):
    return [p for p in points if digest(new_sim.value(point_net(new, p))) != digest(old_sim.value(point_net(old, p)))]


def buffer_root(sim, net):
    """The net at the head of the buffers that drive this one."""
    while combinational(sim, net):
        instance, pin = sim.driver[net]
        cell = sim.library[sim.netlist.cells[instance]]
        if cell["outputs"].get(pin, "").replace(" ", "") not in ("A", "(A)") or len(cell["inputs"]) != 1:
            break
        net = sim.netlist.net(sim.netlist.pins[instance][cell["inputs"][0]])
    return net


def fork(base, net, words, behind):
    """The base simulation with one net replaced: only the nets behind it are evaluated again."""
    trial = object.__new__(Simulation)
    trial.__dict__.update(base.__dict__)
    trial.values = {name: value for name, value in base.values.items() if name not in behind}
    trial.values[net] = words
    return trial


def rectify(old, old_sim, new, new_sim, library, changed, rounds=16):
    """Nets of the layout whose loads, moved to nets of the new netlist, make
    the compared points match. They are chosen one at a time, each the one
    that leaves the fewest points differing, so that a change that reaches
    many registers through a few nets is patched at those nets."""
    points = [p for p in compared_pins(new, library)
              if (p[0] == "$port" and point_net(old, p) is not None)
              or (p[0] != "$port" and p[0] in old.cells and p[1] in old.pins[p[0]])]
    point_nets = {p: point_net(old, p) for p in points}
    base = old_sim
    pairs = []
    left = [p for p in changed if p in point_nets]
    depth = {}

    def level(net):
        if net not in depth:
            depth[net] = 0
            if combinational(new_sim, net):
                instance, _ = new_sim.driver[net]
                cell = library[new.cells[instance]]
                depth[net] = 1 + max([level(new.net(n)) for p, n in new.pins[instance].items()
                                      if p in cell["inputs"]] or [0])
        return depth[net]

    while left and len(pairs) < rounds:
        difference = base.ones ^ base.ones
        for point in left:
            difference |= new_sim.value(point_net(new, point)) ^ base.value(point_nets[point])
        old_cone = sorted(fan_in(base, [point_nets[p] for p in left]) - {x for x, _ in pairs})
        new_cone = fan_in(new_sim, [point_net(new, p) for p in left])
        matrix = numpy.stack([base.value(n) for n in old_cone])
        known = {digest(base.value(n)) for n in old_cone}
        candidates = sorted((n for n in new_cone if digest(new_sim.value(n)) not in known),
                            key=lambda n: (level(n), n))
        best = None
        for net in candidates:
            value = new_sim.value(net)
            distance = numpy.bitwise_count(matrix ^ value).sum(axis=1)
            distance[distance == 0] = WORDS * 64
            for row in numpy.argsort(distance, kind="stable")[:2]:
                if not numpy.any((matrix[row] ^ value) & difference):
                    continue
                # Loads move at the head of a buffer tree, which then carries them.
                replaced = buffer_root(base, old_cone[row])
                behind = fan_out(base, replaced)
                trial = fork(base, replaced, value, behind)
                affected = [p for p, n in point_nets.items() if n in behind]
                now = set(left) - set(affected)
                now.update(differing(old, trial, new, new_sim, library, affected))
                if best is None or len(now) < best[0]:
                    best = (len(now), replaced, net, trial, sorted(now))
        if best is None or best[0] >= len(left):
            break
        pairs.append((best[1], best[2]))
        base, left = best[3], best[4]
        print(f"net {best[1]} takes the new netlist's {best[2]}: {len(left)} points still differ")
    return pairs, left


class Patch:
    def __init__(self, old, old_sim, new, new_sim, library, prefix):
        self.old, self.old_sim, self.new, self.new_sim = old, old_sim, new, new_sim
        self.library = library
        self.prefix = prefix
        self.index = {}
        for net in set(old_sim.driver):
            words = old_sim.value(net)
            if informative(words):
                self.index.setdefault(digest(words), []).append(net)
        self.excluded = set()
        self.realized = {}
        self.instances = []    # (name, master, {pin: net}, near)
        self.nets = []
        self.flops = []

    def near(self, name):
        return self.old.place.get(name)

    def closest(self, nets, place):
        if place is None or len(nets) == 1:
            return sorted(nets)[0]

        def distance(net):
            instance, _ = self.old_sim.driver[net]
            spot = self.old.place.get(instance)
            if spot is None:
                return math.inf
            return abs(spot[0] - place[0]) + abs(spot[1] - place[1])
        return min(sorted(nets), key=distance)

    def realize(self, net, place):
        """The layout's net for a net of the new netlist, copying gates where it has none."""
        net = self.new.net(net)
        if net in self.realized:
            return self.realized[net]
        if net in ("$const0", "$const1"):
            result = self.tie(net[-1], place)
        else:
            instance, pin = self.new_sim.driver.get(net, (None, None))
            if instance is None:
                sys.exit(f"FAIL: net {net} of the new netlist has no driver")
            words = self.new_sim.value(net)
            found = self.index.get(digest(words)) if informative(words) else None
            found = [n for n in found or [] if n not in self.excluded]
            if found:
                result = self.closest(found, place)
            elif instance == "$port":
                result = self.old.net(pin)
            elif self.library[self.new.cells[instance]]["state"]:
                if instance in self.old.cells:
                    result = self.old.net(self.old.pins[instance][pin])
                else:
                    result = self.new_element(instance, place)[pin]
            else:
                result = self.copy_gate(instance, pin, place)
        self.realized[net] = result
        return result

    def new_net(self):
        name = f"{self.prefix}_net_{len(self.nets)}"
        self.nets.append(name)
        return name

    def tie(self, level, place):
        name = f"{self.prefix}_tie_{len(self.instances)}"
        net = self.new_net()
        master = "sg13g2_tiehi" if level == "1" else "sg13g2_tielo"
        self.instances.append((name, master, {"L_HI" if level == "1" else "L_LO": net}, place))
        return net

    def copy_gate(self, instance, pin, place):
        master = self.new.cells[instance]
        cell = self.library[master]
        name = f"{self.prefix}_{len(self.instances)}"
        connections = {}
        output = self.new_net()
        connections[pin] = output
        entry = (name, master, connections, place)
        self.instances.append(entry)
        for input_pin in cell["inputs"]:
            if input_pin in self.new.pins[instance]:
                connections[input_pin] = self.realize(self.new.pins[instance][input_pin], place)
        return output

    def new_element(self, instance, place):
        master = self.new.cells[instance]
        outputs = {pin: self.new_net() for pin in self.library[master]["outputs"]
                   if pin in self.new.pins[instance]}
        self.flops.append({"name": instance, "master": master, "outputs": outputs, "inputs": {}, "place": place})
        return outputs

    def target(self, point):
        instance, pin = point
        place = self.near(instance) if instance != "$port" else None
        return self.realize(point_net(self.new, point), place)


def escaped(name):
    return "\\" + name + " "


def write_verilog(netlist, sim, library, top, reference, inserted, path):
    """The patched layout as a gate netlist, with the scan inputs that the
    layout added tied off or wired as the reference netlist wires them. Clock
    gates that the tree builder copied are joined again, since their copies
    have no partner in the reference."""
    def tied(text):
        return any(fnmatch.fnmatchcase(text, pattern) for pattern in inserted)

    groups = {}
    for instance, master in netlist.cells.items():
        cell = library.get(master, {})
        if cell.get("gate"):
            key = (master, tuple(digest(sim.value(netlist.pins[instance][pin])) for pin in sorted(cell["inputs"])
                                 if pin in netlist.pins[instance]))
            groups.setdefault(key, []).append(instance)
    joined = {}
    dropped = set()
    for (master, _), members in groups.items():
        kept = min(members, key=lambda name: (len(name), name))
        for member in members:
            if member != kept:
                dropped.add(member)
                for pin in library[master]["outputs"]:
                    if pin in netlist.pins[member] and pin in netlist.pins[kept]:
                        joined[netlist.net(netlist.pins[member][pin])] = netlist.net(netlist.pins[kept][pin])

    # Scan data inputs carry nothing with scan_en held low, so they are tied
    # off, and the lockup latches that only they read are left out.
    loaded = set()
    for instance, pins in netlist.pins.items():
        cell = library.get(netlist.cells[instance], {})
        if not cell.get("outputs") and not cell.get("state"):
            continue
        for pin in cell.get("inputs", []):
            if pin in pins and pin != "SCD" and not tied(f"{instance}/{pin}"):
                loaded.add(netlist.net(pins[pin]))
    loaded |= set(netlist.ports)
    for instance, master in netlist.cells.items():
        cell = library.get(master, {})
        if cell.get("state") and cell["outputs"] and master.startswith("sg13g2_") and not any(
                netlist.net(netlist.pins[instance][pin]) in loaded
                for pin in cell["outputs"] if pin in netlist.pins[instance]):
            dropped.add(instance)

    port_bits = set(netlist.ports)
    nets = set()

    def ref(net):
        net = netlist.net(net)
        net = joined.get(net, net)
        if net in ("$const0", "$const1"):
            return "1'b" + net[-1]
        if net in port_bits:
            return net
        nets.add(net)
        return escaped(net)

    body = []
    for instance, master in sorted(netlist.cells.items()):
        cell = library.get(master)
        if cell is None or (not cell["outputs"] and not cell["state"]) or instance in dropped:
            continue
        buses = {}
        for pin in cell["inputs"] + list(cell["outputs"]):
            base, _, index = pin.partition("[")
            buses.setdefault(base, []).append((int(index[:-1]) if index else None, pin))
        connections = []
        for base, bits in buses.items():
            items = []
            for index, pin in sorted(bits, key=lambda bit: -1 if bit[0] is None else bit[0], reverse=True):
                net = netlist.pins[instance].get(pin)
                if tied(f"{instance}/{pin}") and reference.pins.get(instance, {}).get(pin) in reference.ports:
                    items.append(reference.pins[instance][pin])
                elif net is None or pin == "SCD" or tied(f"{instance}/{pin}"):
                    items.append("1'b0" if pin in cell["inputs"] else escaped(f"open_{len(nets)}_{pin}"))
                    if pin not in cell["inputs"]:
                        nets.add(f"open_{len(nets)}_{pin}")
                else:
                    items.append(ref(net))
            text = items[0] if bits[0][0] is None else "{" + ", ".join(items) + "}"
            connections.append(f".{base}({text})")
        body.append(f"  {master} {escaped(instance)}({', '.join(connections)});")
    declarations = []
    buses = {}
    for bit, direction in reference.ports.items():
        base, _, index = bit.partition("[")
        buses.setdefault((base, direction), []).append(int(index[:-1]) if index else None)
    for (base, direction), indices in sorted(buses.items()):
        width = f"[{max(indices)}:{min(indices)}] " if indices[0] is not None else ""
        declarations.append(f"  {direction} {width}{base};")
    declarations += [f"  wire {escaped(net)};" for net in sorted(nets)]
    names = sorted({bit.partition("[")[0] for bit in reference.ports})
    pathlib.Path(path).write_text(f"module {top}({', '.join(names)});\n" + "\n".join(declarations + body)
                                  + "\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed layout of the frozen release")
    parser.add_argument("--netlist", required=True, help="resynthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[], help="abstracts of macros and partitions")
    parser.add_argument("--chains", help="scan chain file of the frozen layout")
    parser.add_argument("--out-chains", help="scan chain file with the new flops stitched in")
    parser.add_argument("--partition-chains", help="the changed partition's chain file, for the lengths of its chains")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True, help="edits for the layout tool")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--single-net-above", type=int, default=8,
                        help="look for the few nets that explain the change when more points than this changed")
    parser.add_argument("--hints", help="counterexamples of a comparison of the old and new netlists")
    parser.add_argument("--compare", help="command that compares two netlists and writes a verdict with counterexamples")
    parser.add_argument("--top", help="top module, for the netlist of the patched layout")
    parser.add_argument("--attempts", type=int, default=6)
    parser.add_argument("--inserted", action="append", default=[],
                        help="output ports or instance pins (INSTANCE/PIN) that the layout added or rewired (scan), not compared")
    parser.add_argument("--rebuild", action="append", default=[],
                        help="registers (patterns) whose next-state cones are copied whole from the new netlist, "
                             "also where the layout's cones compute the same")
    args = parser.parse_args()

    library = read_lef_pins(args.lef, read_liberty(args.lib))
    old, design = read_layout(args.layout)
    new = read_verilog(args.netlist)
    unknown = sorted({m for m in new.cells.values() if m not in library})
    if unknown:
        sys.exit(f"FAIL: cells without a view: {' '.join(unknown)}")
    # A patch is proposed from simulation, then compared with the new netlist
    # formally. Each counterexample of a failed comparison joins the patterns
    # of the next attempt.
    examples = read_examples(args.hints) if args.hints else []
    for attempt in range(1, args.attempts + 1):
        HINTS[:] = examples
        WORD_CACHE.clear()
        print(f"attempt {attempt}: {len(HINTS)} counterexamples among the patterns")
        old_sim = Simulation(old, library, args.seed)
        new_sim = Simulation(new, library, args.seed)

        # CHANGED POINTS
        changed = [point for point in changed_points(old, old_sim, new, new_sim, library)
                   if not any(fnmatch.fnmatchcase(point[1] if point[0] == "$port" else "/".join(point), pattern)
                              for pattern in args.inserted)]
        report = {"changed": [f"{i}/{p}" if i != "$port" else p for i, p in changed]}
        print(f"{len(changed)} changed points: {' '.join(report['changed'][:20])}")
        if not changed:
            sys.exit("FAIL: the new netlist matches the layout everywhere, so there is nothing to patch")

        # CONES
        # Where one net explains every change, its loads move to the new net.
        # Nets behind it are not reused in the new cone, to avoid a loop.
        patch = Patch(old, old_sim, new, new_sim, library, args.prefix)
        moves = []
        if len(changed) > args.single_net_above:
            pairs, left = rectify(old, old_sim, new, new_sim, library, changed)
            for replaced, _ in pairs:
                patch.excluded |= fan_out(old_sim, replaced)
            # Only the loads that lead to a changed point move, so that paths the
            # change does not concern keep their old logic and timing.
            first = set(changed)
            for replaced, replacement in pairs:
                driver, _ = old_sim.driver[replaced]
                net = patch.realize(replacement, old.place.get(driver))
                for instance, pin in old_sim.loads.get(replaced, []):
                    cell = library[old.cells[instance]]
                    if cell["state"]:
                        reached = {(instance, pin)}
                    else:
                        behind = fan_out(old_sim, old.net(old.pins[instance][next(iter(cell["outputs"]))])) \
                            if cell["outputs"] else set()
                        reached = {p for p in first if p[0] != "$port" and p[0] in old.cells
                                   and p[1] in old.pins[p[0]] and old.net(old.pins[p[0]][p[1]]) in behind}
                    if reached & first:
                        moves.append((instance, pin, net))
            changed = [p for p in changed if p in left or (p[0] != "$port" and p[0] not in old.cells)]

        readers = [old.place[i] for i, _ in changed if i in old.place] or [(0.0, 0.0)]
        centre = (sum(x for x, _ in readers) / len(readers), sum(y for _, y in readers) / len(readers))

        # REBUILT CONES
        # Registers whose cones the new netlist builds otherwise than the
        # layout take the new netlist's gates at their data input (D), down to
        # registers and ports, so that the layout and the new netlist agree
        # gate for gate there. The layout's nets in those cones, its buffers
        # behind the registers among them, are not reused: the old cones are
        # left without loads, for the layout step to remove, and the new
        # cells get buffers of their own from the timing repair.
        rebuilt = [p for p in compared_pins(new, library)
                   if p[0] != "$port" and p[1] == "D" and p[0] in old.cells and p[1] in old.pins[p[0]] and p not in changed
                   and any(fnmatch.fnmatchcase(p[0], pattern) for pattern in args.rebuild)]
        if args.rebuild and not rebuilt:
            sys.exit(f"FAIL: no register matches {' '.join(args.rebuild)}")
        patch.excluded |= fan_in(old_sim, [point_net(old, p) for p in rebuilt])
        changed += rebuilt
        report["rebuilt"] = [f"{i}/{p}" for i, p in rebuilt]
        if rebuilt:
            print(f"{len(rebuilt)} register inputs rebuilt from the new netlist")
        for point in changed:
            instance, _ = point
            if instance != "$port" and instance not in old.cells:
                patch.realize(new.pins[instance][next(iter(library[new.cells[instance]]["outputs"]))], centre)
        for flop in patch.flops:
            flop["place"] = centre
        for point in changed:
            instance, _ = point
            if instance == "$port" or instance in old.cells:
                patch.target(point)
        for flop in patch.flops:
            instance = flop["name"]
            for pin in library[flop["master"]]["inputs"]:
                if pin in new.pins[instance] and pin not in CLOCK_PINS:
                    flop["inputs"][pin] = patch.realize(new.pins[instance][pin], flop["place"])

        # NEW FLOPS: CLOCK, SCAN AND CHAIN
        # Each new flop takes the leaf clock net and scan enable of the nearest
        # flop on the same clock, and follows that flop in its chain.
        chain_lines = open(args.chains).read().splitlines(keepends=True) if args.chains else []
        chained = {}
        for number, line in enumerate(chain_lines):
            words = line.split()
            if len(words) >= 2 and words[0] == "flop":
                chained[plain(words[1])] = number
        stitched = []
        for flop in patch.flops:
            clock = digest(new_sim.value(new.pins[flop["name"]]["CLK"]))
            candidates = [i for i, m in old.cells.items() if m == SCAN_FLOP and i in old.place and i in chained
                          and chained[i] + 1 < len(chain_lines) and chain_lines[chained[i] + 1].split()[:1] == ["flop"]
                          and digest(old_sim.value(old.pins[i]["CLK"])) == clock]
            if not candidates:
                sys.exit(f"FAIL: no flop of the layout shares the clock of {flop['name']}")
            x, y = flop["place"]
            neighbour = min(sorted(candidates), key=lambda i: abs(old.place[i][0] - x) + abs(old.place[i][1] - y))
            following = plain(chain_lines[chained[neighbour] + 1].split()[1])
            flop["clock"] = old.net(old.pins[neighbour]["CLK"])
            flop["scan_enable"] = old.net(old.pins[neighbour]["SCE"])
            flop["scan_next"] = following
            words = chain_lines[chained[neighbour]].split()
            escaped = flop["name"].replace("[", "\\[").replace("]", "\\]")
            chain_lines[chained[neighbour]] += f"  flop {escaped} {' '.join(words[2:])}\n"
            stitched.append({"flop": flop["name"], "after": neighbour, "before": following})
        # A partition's chains inside the top's keep their ports but may be longer.
        if args.partition_chains:
            lengths = {}
            for line in open(args.partition_chains):
                words = line.split()
                if words[:1] == ["chain"]:
                    lengths[words[2]] = int(words[4])
            header = None
            for number, line in enumerate(chain_lines):
                words = line.split()
                if words[:1] == ["chain"]:
                    header = number
                elif words[:1] == ["partition"] and lengths.get(words[3], int(words[5])) != int(words[5]):
                    change = lengths[words[3]] - int(words[5])
                    chain_lines[number] = line.replace(f" {words[5]}\n", f" {lengths[words[3]]}\n")
                    head = chain_lines[header].split()
                    head[-1] = str(int(head[-1]) + change)
                    chain_lines[header] = " ".join(head) + "\n"
        header = None
        for number, line in enumerate(chain_lines):
            words = line.split()
            if words[:1] == ["chain"]:
                header = number
            elif header is not None and words[:1] == ["flop"] and line.count("\n") > 1:
                head = chain_lines[header].split()
                head[-1] = str(int(head[-1]) + line.count("\n") - 1)
                chain_lines[header] = " ".join(head) + "\n"

        # PLACES
        # Each new cell goes to the middle of the pins it connects, found by a few
        # rounds of averaging: the layout's own cells stay where they are, and the
        # moved loads and reconnected pins pull the cells that drive them.
        spots = {}
        for instance, pins in old.pins.items():
            if instance in old.place:
                for pin, net in pins.items():
                    spots.setdefault(old.net(net), []).append(old.place[instance])
        pulls = {}
        for instance, _, net in moves:
            if instance in old.place:
                pulls.setdefault(net, []).append(old.place[instance])
        for point in changed:
            if point[0] != "$port" and point[0] in old.place:
                pulls.setdefault(patch.realized[new.net(point_net(new, point))], []).append(old.place[point[0]])
        places = {name: place for name, _, _, place in patch.instances}
        for _ in range(20):
            members = {}
            for name, _, connections, _ in patch.instances:
                for net in connections.values():
                    members.setdefault(net, []).append(name)
            for name, _, connections, _ in patch.instances:
                points = []
                for net in connections.values():
                    points += spots.get(net, []) + pulls.get(net, [])
                    points += [places[other] for other in members.get(net, []) if other != name and places[other]]
                if points:
                    places[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        patch.instances = [(name, master, connections, places[name]) for name, master, connections, _ in patch.instances]

        # EDITS
        targets = []
        for point in changed:
            instance, pin = point
            if instance != "$port" and instance not in old.cells:
                continue
            targets.append((instance, pin, patch.realized[new.net(point_net(new, point))]))
        # CHECK
        # The layout with the edits applied must match the new netlist at every
        # compared point.
        patched = Netlist()
        patched.cells = dict(old.cells)
        patched.pins = {instance: dict(pins) for instance, pins in old.pins.items()}
        patched.ports = dict(old.ports)
        patched.alias = dict(old.alias)
        for name, master, connections, _ in patch.instances:
            patched.cells[name] = master
            patched.pins[name] = dict(connections)
        for flop in patch.flops:
            patched.cells[flop["name"]] = SCAN_FLOP
            patched.pins[flop["name"]] = {**flop["outputs"], **flop["inputs"], "CLK": flop["clock"],
                                          "SCE": flop["scan_enable"]}
            patched.pins[flop["name"]]["SCD"] = patched.pins[flop["scan_next"]]["SCD"]
            patched.pins[flop["scan_next"]]["SCD"] = flop["outputs"]["Q"]
        for instance, pin, net in moves + targets:
            patched.pins[instance][pin] = net
        patched_sim = Simulation(patched, library, args.seed)
        wrong = [p for p in compared_pins(new, library)
                 if not any(fnmatch.fnmatchcase(p[1] if p[0] == "$port" else "/".join(p), pattern) for pattern in args.inserted)
                 and digest(new_sim.value(point_net(new, p))) != digest(patched_sim.value(point_net(patched, p)))]
        if wrong:
            sys.exit(f"FAIL: the patched layout differs from the new netlist at {len(wrong)} points: "
                     + " ".join("/".join(p) for p in wrong[:10]))
        print("the patched layout matches the new netlist at every compared point")

        if not args.compare:
            break
        work = pathlib.Path(args.tcl).parent / f"attempt{attempt}"
        work.mkdir(parents=True, exist_ok=True)
        write_verilog(patched, patched_sim, library, args.top, new, args.inserted, work / "patched.v")
        verdict = work / "verdict.json"
        subprocess.run(shlex.split(args.compare) + ["--work", str(work / "compare"), "--old", str(work / "patched.v"),
                                                    "--new", args.netlist, "--out", str(verdict)], check=True)
        result = json.loads(verdict.read_text())
        if result["equivalent"]:
            print(f"attempt {attempt}: the patched layout is proved equal to the new netlist")
            break
        examples += read_examples(verdict)
    else:
        sys.exit(f"FAIL: no patch was proved equal to the new netlist in {args.attempts} attempts")

    lines = []
    for net in patch.nets:
        lines.append(f"eco_net {{{net}}}")
    for name, master, connections, place in patch.instances:
        x, y = place if place else (None, None)
        lines.append(f"eco_cell {{{name}}} {master} {x} {y}")
        for pin, net in connections.items():
            lines.append(f"eco_connect {{{name}}} {pin} {{{net}}}")
    for flop in patch.flops:
        x, y = flop["place"]
        lines.append(f"eco_cell {{{flop['name']}}} {SCAN_FLOP} {x} {y}")
        for pin, net in flop["outputs"].items():
            lines.append(f"eco_connect {{{flop['name']}}} {pin} {{{net}}}")
        for pin, net in flop["inputs"].items():
            lines.append(f"eco_connect {{{flop['name']}}} {pin} {{{net}}}")
        lines.append(f"eco_connect {{{flop['name']}}} CLK {{{flop['clock']}}}")
        lines.append(f"eco_connect {{{flop['name']}}} SCE {{{flop['scan_enable']}}}")
        # The next flop's scan input moves to the new flop's output, and the
        # new flop takes the net that fed it.
        lines.append(f"eco_scan_insert {{{flop['name']}}} {{{flop['scan_next']}}}")
    for instance, pin, net in moves + targets:
        if instance == "$port":
            lines.append(f"eco_port {{{pin}}} {{{net}}}")
        else:
            lines.append(f"eco_reconnect {{{instance}}} {pin} {{{net}}}")
    pathlib.Path(args.tcl).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.tcl).write_text("\n".join(lines) + "\n")

    if args.out_chains:
        pathlib.Path(args.out_chains).write_text("".join(chain_lines))

    report.update({
        "cells_added": [(n, m) for n, m, _, _ in patch.instances] + [(f["name"], SCAN_FLOP) for f in patch.flops],
        "targets": [f"{i}/{p}" for i, p, _ in targets],
        "moved_pins": [f"{i}/{p}" for i, p, _ in moves],
        "stitched": stitched,
    })
    pathlib.Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
    print(f"{len(patch.instances)} cells copied, {len(patch.flops)} new flops, {len(targets)} pins reconnected")


if __name__ == "__main__":
    main()
