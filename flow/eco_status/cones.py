#!/usr/bin/env python3
# ------------------------------------------------------------------
# cones.py   changed registers and their cones for the status ECO
# ------------------------------------------------------------------

import argparse
import gzip
import random
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

SIGNATURE_BITS = 2048
SEED = 20261222

# A net whose random-simulation signature is almost constant (an address
# decode, a wide AND) shares its signature with many unrelated nets, so
# such nets are not offered for reuse and their gates are copied.
SPARSE_FRACTION = 0.02


class EcoError(Exception):
    pass


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

EXPRESSION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][\w\[\]]*)|(?P<const>[01])|(?P<op>[!*+^()&|']))")


def parse_expression(text):
    """Liberty function to a tree: ('var', pin), ('const', 0|1), ('not', x),
    ('and', [..]), ('or', [..]), ('xor', [..])."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise EcoError(f"unreadable Liberty function '{text}'")
        position = match.end()
        for kind in ("name", "const", "op"):
            if match.group(kind) is not None:
                tokens.append((kind, match.group(kind)))
    tokens.append(("end", None))
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == ("op", "^"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while peek() in (("op", "*"), ("op", "&")) or peek()[0] in ("name", "const") \
                or peek() in (("op", "("), ("op", "!")):
            if peek()[0] == "op" and peek()[1] in "*&":
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        kind, value = peek()
        if (kind, value) == ("op", "!"):
            take()
            node = ("not", parse_unary())
        elif (kind, value) == ("op", "("):
            take()
            node = parse_or()
            if take() != ("op", ")"):
                raise EcoError(f"unbalanced Liberty function '{text}'")
        elif kind == "name":
            take()
            node = ("var", value)
        elif kind == "const":
            take()
            node = ("const", int(value))
        else:
            raise EcoError(f"unreadable Liberty function '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if peek()[0] != "end":
        raise EcoError(f"unreadable Liberty function '{text}'")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    parts = [evaluate(part, values, mask) for part in tree[1]]
    result = parts[0]
    for part in parts[1:]:
        if kind == "and":
            result &= part
        elif kind == "or":
            result |= part
        else:
            result ^= part
    return result


class Cell:
    """A library cell: pin directions, output functions and its kind,
    one of comb, flop, latch, gate (clock gate), box (macro) or
    physical (no Liberty view)."""

    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = "comb"

    def direction(self, pin):
        base = pin.split("[")[0]
        return self.directions.get(pin, self.directions.get(base))

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def read_liberty(paths, box_names):
    cells = {}
    header = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', re.M)
    pin_header = re.compile(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{')
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in header.finditer(text)]
        for number, (start, name) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            body = text[start:end]
            cell = Cell(name)
            if name in box_names:
                cell.kind = "box"
            elif re.search(r"\bclock_gating_integrated_cell\b", body):
                cell.kind = "gate"
            elif re.search(r"\bff\s*\(", body):
                cell.kind = "flop"
            elif re.search(r"\blatch\s*\(", body):
                cell.kind = "latch"
            pins = list(pin_header.finditer(body))
            for index, match in enumerate(pins):
                pin = match.group(2)
                segment = body[match.end():pins[index + 1].start() if index + 1 < len(pins) else len(body)]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", segment)
                if direction and direction.group(1) in ("input", "output", "inout"):
                    cell.directions[pin] = direction.group(1)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', segment)
                if function and cell.kind == "comb" and cell.directions.get(pin) == "output":
                    cell.functions[pin] = parse_expression(function.group(1))
            if cell.kind == "comb":
                missing = [pin for pin in cell.outputs() if pin not in cell.functions]
                if missing:
                    raise EcoError(f"{name}: no function for output {missing}")
            cells[name] = cell
    return cells


# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

class Netlist:
    """A flat netlist. Names are plain: Verilog escapes and odb's
    backslashes are taken off, and odb_names keeps the database's own
    spelling of each instance and net for the edits."""

    def __init__(self, label):
        self.label = label
        self.inputs = []
        self.outputs = []
        self.port_nets = {}
        self.instances = {}
        self.odb_names = {}
        self.odb_nets = {}
        self.locations = {}
        self.dont_touch = set()
        self.driver = {}
        self.loads = defaultdict(list)

    def add_instance(self, name, master, pins):
        if name in self.instances:
            raise EcoError(f"{self.label}: instance {name} twice")
        self.instances[name] = (master, pins)

    def link(self, library):
        self.driver.clear()
        self.loads.clear()
        for port in self.inputs:
            self.driver[self.port_nets[port]] = ("port", port)
        for port in self.outputs:
            self.loads[self.port_nets[port]].append(("port", port))
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                direction = cell.direction(pin)
                if direction == "output":
                    if net in self.driver:
                        raise EcoError(f"{self.label}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                elif direction is None:
                    raise EcoError(f"{self.label}: {master} has no pin {pin}")


def unescape(name):
    if name.startswith("\\"):
        return name[1:]
    return name


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|[{}(),.;:\[\]]|\d+")


def read_verilog(path, label):
    """Reads a flat netlist as Yosys writes it: declarations, cell
    instances with named pins, bit-level nets, no assign."""
    netlist = Netlist(label)
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if not module:
        raise EcoError(f"{path}: no module")
    for statement in module.group(3).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout", "wire"):
            declaration = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not declaration:
                raise EcoError(f"{path}: unread declaration '{statement[:80]}'")
            kind, msb, lsb, name = declaration.groups()
            name = unescape(name)
            if kind == "wire":
                continue
            if kind == "inout":
                raise EcoError(f"{path}: inout port {name}")
            bits = [name] if msb is None else \
                [f"{name}[{bit}]" for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
            for bit in bits:
                (netlist.inputs if kind == "input" else netlist.outputs).append(bit)
                netlist.port_nets[bit] = bit
            continue
        if words[0] == "assign":
            raise EcoError(f"{path}: assign statements are not read: '{statement[:80]}'")
        instance = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise EcoError(f"{path}: unread statement '{statement[:80]}'")
        master, name, body = instance.groups()
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^)]*?)\s*\)", body):
            pin, value = connection.groups()
            if not value:
                continue
            if value.startswith("{"):
                nets = [unescape(item.strip()) for item in value[1:-1].split(",")]
                nets = [re.sub(r"\s+\[", "[", net) for net in nets]
                for bit, net in enumerate(reversed(nets)):
                    if re.match(r"\d+'", net):
                        raise EcoError(f"{path}: constant on {name}/{pin}")
                    pins[f"{pin}[{bit}]"] = net
            else:
                if re.match(r"\d+'", value):
                    raise EcoError(f"{path}: constant on {name}/{pin}")
                pins[pin] = re.sub(r"\s+\[", "[", unescape(value))
        netlist.add_instance(unescape(name), master, pins)
    return netlist


def read_database_dump(path, label):
    """Reads the dump that patch.tcl writes from the database:
    B port direction net, N net dont_touch, I instance master x y and
    P pin net for each connected signal pin of the instance before."""
    netlist = Netlist(label)
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            tag = fields[0]
            if tag == "P":
                current[1][fields[1]] = plain(fields[2], netlist.odb_nets)
            elif tag == "I":
                name = plain(fields[1], netlist.odb_names)
                current = (name, {})
                netlist.add_instance(name, fields[2], current[1])
                netlist.locations[name] = (int(fields[3]), int(fields[4]))
            elif tag == "B":
                port, direction, net = fields[1], fields[2], plain(fields[3], netlist.odb_nets)
                netlist.port_nets[port] = net
                if direction == "INPUT":
                    netlist.inputs.append(port)
                elif direction == "OUTPUT":
                    netlist.outputs.append(port)
                else:
                    raise EcoError(f"{path}: port {port} is {direction}")
            elif tag == "N":
                if fields[2] == "1":
                    netlist.dont_touch.add(plain(fields[1], netlist.odb_nets))
            else:
                raise EcoError(f"{path}: unread line '{line.strip()}'")
    return netlist


def plain(odb_name, table):
    name = odb_name.replace("\\", "")
    previous = table.setdefault(name, odb_name)
    if previous != odb_name:
        raise EcoError(f"database names {previous} and {odb_name} read alike")
    return name


def odb_escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# ------------------------------------------------------------------
# Cones and simulation
# ------------------------------------------------------------------

class Design:
    """A linked netlist with its leaves, endpoints and signatures."""

    def __init__(self, netlist, library, values):
        self.netlist = netlist
        self.library = library
        self.values = values
        netlist.link(library)
        self.signature = {}
        self.undriven = set()

    def cell(self, instance):
        return self.library.get(self.netlist.instances[instance][0])

    def leaf(self, net):
        """The leaf that a net is, or None when a combinational cell drives it."""
        source = self.netlist.driver.get(net)
        if source is None:
            return ("undriven", net)
        instance, pin = source
        if instance == "port":
            return ("port", pin)
        cell = self.cell(instance)
        if cell.kind == "comb":
            return None
        return ("seq", instance, pin)

    def constant(self, net):
        source = self.netlist.driver.get(net)
        if source is None or source[0] == "port":
            return None
        cell = self.cell(source[0])
        if cell.kind != "comb" or not cell.directions:
            return None
        tree = cell.functions[source[1]]
        return tree[1] if tree[0] == "const" else None

    def leaf_value(self, key):
        if key[0] == "undriven":
            return 0
        if key not in self.values:
            self.values[key] = random.Random(f"{SEED}:{key}").getrandbits(SIGNATURE_BITS)
        return self.values[key]

    def simulate(self, net):
        mask = (1 << SIGNATURE_BITS) - 1
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "undriven":
                    self.undriven.add(current)
                self.signature[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[instance]
            cell = self.library[master]
            inputs = {name: pins.get(name) for name, direction in cell.directions.items() if direction == "input"}
            pending = [value for value in inputs.values() if value is not None and value not in self.signature]
            if pending:
                if len(stack) > 10 * len(self.netlist.instances):
                    raise EcoError(f"{self.netlist.label}: a combinational loop through {current}")
                stack.extend(pending)
                continue
            values = {name: (self.signature[value] if value is not None else 0) for name, value in inputs.items()}
            self.signature[current] = evaluate(cell.functions[pin], values, mask)
            stack.pop()
        return self.signature[net]

    def endpoints(self):
        """Next-state inputs by key: flop D, clock gate ENA, macro inputs
        and output ports, each with its net."""
        points = {}
        for instance, (master, pins) in self.netlist.instances.items():
            cell = self.library.get(master)
            if cell is None:
                continue
            if cell.kind == "flop":
                points[("D", instance)] = pins.get("D")
            elif cell.kind == "gate":
                points[("ENA", instance)] = pins.get("ENA")
            elif cell.kind == "box":
                for pin, net in pins.items():
                    if cell.direction(pin) == "input" and pin != "clk":
                        points[("M", instance, pin)] = net
        for port in self.netlist.outputs:
            points[("O", port)] = self.netlist.port_nets[port]
        return points

    def clock_source(self, instance, pin="CLK"):
        net = self.netlist.instances[instance][1].get(pin)
        leaf = self.leaf(net) if net else ("undriven", net)
        return leaf

    def cone(self, roots):
        """Combinational cells behind the roots, and the leaves."""
        cells = set()
        leaves = set()
        seen = set()
        stack = [net for net in roots if net is not None]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.leaf(net)
            if leaf is not None:
                leaves.add((net, leaf))
                continue
            instance, _ = self.netlist.driver[net]
            if instance in cells:
                continue
            cells.add(instance)
            master, pins = self.netlist.instances[instance]
            for name, direction in self.library[master].directions.items():
                if direction == "input" and pins.get(name) is not None:
                    stack.append(pins[name])
        return cells, leaves


# ------------------------------------------------------------------
# Proof with ABC
# ------------------------------------------------------------------

def write_blif(design, roots, output_names, leaf_ids, path):
    """The combinational cones of the roots as BLIF: inputs are the
    leaves (named by leaf_ids, shared by both designs of a proof),
    outputs the given names."""
    cells, leaves = design.cone(roots)
    net_ids = {}

    def net_id(net):
        if net not in net_ids:
            leaf = design.leaf(net)
            if leaf is not None and leaf[0] == "undriven":
                net_ids[net] = f"n{len(net_ids)}"
                lines.append(f".names {net_ids[net]}")
            else:
                net_ids[net] = leaf_ids[leaf] if leaf is not None else f"n{len(net_ids)}"
        return net_ids[net]

    counter = [0]
    lines = []

    def emit(tree, pins):
        kind = tree[0]
        if kind == "var":
            net = pins.get(tree[1])
            if net is None:
                counter[0] += 1
                name = f"z{counter[0]}"
                lines.append(f".names {name}")
                return name
            return net_id(net)
        counter[0] += 1
        name = f"t{counter[0]}"
        if kind == "const":
            lines.append(f".names {name}" + ("\n1" if tree[1] else ""))
            return name
        if kind == "not":
            lines.append(f".names {emit(tree[1], pins)} {name}\n0 1")
            return name
        parts = [emit(part, pins) for part in tree[1]]
        result = parts[0]
        for part in parts[1:]:
            counter[0] += 1
            step = f"t{counter[0]}"
            table = {"and": "11 1", "or": "1- 1\n-1 1", "xor": "10 1\n01 1"}[kind]
            lines.append(f".names {result} {part} {step}\n{table}")
            result = step
        return result

    for instance in sorted(cells):
        master, pins = design.netlist.instances[instance]
        cell = design.library[master]
        for pin, tree in cell.functions.items():
            net = pins.get(pin)
            if net is None:
                continue
            value = emit(tree, pins)
            lines.append(f".names {value} {net_id(net)}\n1 1")
    for root, name in zip(roots, output_names):
        lines.append(f".names {net_id(root)} {name}\n1 1")
    with open(path, "w") as handle:
        handle.write(".model cones\n")
        handle.write(".inputs " + " ".join(sorted(set(leaf_ids.values()))) + "\n")
        handle.write(".outputs " + " ".join(output_names) + "\n")
        handle.write("\n".join(lines) + "\n.end\n")


def abc_equivalent(first, second, work, tag):
    """True when ABC proves every output pair equal, False when it finds
    a difference. An undecided run is an error, never a pass."""
    command = f"cec -T 1200 -C 100000 {first} {second}"
    result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True, timeout=3600)
    log = result.stdout + result.stderr
    Path(work, f"abc_{tag}.log").write_text(log)
    if "Networks are equivalent" in log:
        return True
    if "Networks are NOT EQUIVALENT" in log:
        return False
    raise EcoError(f"ABC did not decide {first} against {second}, see {work}/abc_{tag}.log")


def prove_pairs(design_a, design_b, pairs, work, tag):
    """Proves pairs of nets (a in design_a, b in design_b) equal. Returns
    the pairs that are not equal, found by bisection, and the number of
    ABC runs."""
    runs = [0]

    def check(subset, label):
        leaves = set()
        for design, nets in ((design_a, [a for a, _ in subset]), (design_b, [b for _, b in subset])):
            leaves |= {key for _, key in design.cone(nets)[1]}
        leaf_ids = {key: f"l{number}" for number, key in enumerate(sorted(leaves)) if key[0] != "undriven"}
        outputs = [f"e{index}" for index in range(len(subset))]
        first = Path(work, f"{tag}_{label}_a.blif")
        second = Path(work, f"{tag}_{label}_b.blif")
        write_blif(design_a, [a for a, _ in subset], outputs, leaf_ids, first)
        write_blif(design_b, [b for _, b in subset], outputs, leaf_ids, second)
        runs[0] += 1
        equal = abc_equivalent(first, second, work, f"{tag}_{label}")
        first.unlink()
        second.unlink()
        return equal

    failing = []

    def search(subset, label):
        if not subset:
            return
        if check(subset, label):
            return
        if len(subset) == 1:
            failing.append(subset[0])
            return
        middle = len(subset) // 2
        search(subset[:middle], label + "0")
        search(subset[middle:], label + "1")

    search(list(pairs), "r")
    return failing, runs[0]


# ------------------------------------------------------------------
# Changed registers
# ------------------------------------------------------------------

def key_text(key):
    if key[0] == "D":
        return f"{key[1]}/D"
    if key[0] == "ENA":
        return f"{key[1]}/ENA"
    if key[0] == "M":
        return f"{key[1]}/{key[2]}"
    return f"port {key[1]}"


def changed_endpoints(old, new, work, log):
    """Endpoints whose next-state function differs between the netlists,
    decided by simulation (a differing bit is a witness) and by ABC (the
    rest are proved equal)."""
    old_points = old.endpoints()
    new_points = new.endpoints()
    common = sorted(set(old_points) & set(new_points))
    removed = sorted(set(old_points) - set(new_points))
    added = sorted(set(new_points) - set(old_points))

    by_simulation = []
    equal_candidates = []
    for key in common:
        if old_points[key] is None or new_points[key] is None:
            if old_points[key] != new_points[key]:
                by_simulation.append(key)
            continue
        if old.simulate(old_points[key]) != new.simulate(new_points[key]):
            by_simulation.append(key)
        else:
            equal_candidates.append(key)

    pairs = [(old_points[key], new_points[key]) for key in equal_candidates]
    failing, runs = prove_pairs(old, new, pairs, work, "changed")
    failing_keys = []
    lookup = defaultdict(list)
    for key in equal_candidates:
        lookup[(old_points[key], new_points[key])].append(key)
    for pair in failing:
        failing_keys.extend(lookup[pair])

    clock_changes = []
    for key in common:
        if key[0] in ("D", "ENA"):
            if old.clock_source(key[1]) != new.clock_source(key[1]):
                clock_changes.append(key[1])

    log["endpoints compared"] = len(common)
    log["changed, simulation witness"] = len(by_simulation)
    log["changed, ABC counterexample"] = len(failing_keys)
    log["equal, proved by ABC"] = len(equal_candidates) - len(failing_keys)
    log["ABC runs for the comparison"] = runs
    log["clock source changed"] = len(clock_changes)
    return sorted(by_simulation + failing_keys), added, removed, clock_changes


# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

class Patch:
    """The new netlist's cones copied into the database netlist, cut at
    leaves and at database nets proved equal."""

    def __init__(self, new, base, reuse_index, banned):
        self.new = new
        self.base = base
        self.reuse_index = reuse_index
        self.banned = banned
        self.resolved = {}
        self.copied = {}
        self.cells = []
        self.nets = []
        self.connections = []
        self.rewires = []
        self.reuse_pairs = []
        self.ties = Counter()
        self.new_instances = {}
        self.gate_count = 0
        self.buffers_skipped = set()

    def new_net(self):
        name = f"eco_n{len(self.nets) + 1}"
        self.nets.append(name)
        return name

    def new_cell(self, master):
        self.gate_count += 1
        name = f"eco_g{self.gate_count}"
        self.cells.append((name, master))
        return name

    def base_net_of_leaf(self, leaf):
        base = self.base.netlist
        if leaf[0] == "port":
            net = base.port_nets[leaf[1]]
            buffers = [load for load in base.loads[net]
                       if load[0] != "port" and base.instances[load[0]][0].startswith("BUF")]
            if len(base.loads[net]) == 1 and buffers:
                instance = buffers[0][0]
                return base.instances[instance][1]["Y"]
            return net
        if leaf[0] == "seq":
            instance, pin = leaf[1], leaf[2]
            if instance in self.new_instances:
                return self.new_instances[instance][pin]
            if instance not in base.instances:
                raise EcoError(f"leaf {instance}/{pin} is in neither database nor new cells")
            net = base.instances[instance][1].get(pin)
            if net is None:
                raise EcoError(f"leaf {instance}/{pin} has no net in the database")
            return net
        raise EcoError(f"leaf {leaf} cannot be found in the database")

    def resolve(self, net):
        """The database net (existing or eco_n) for a net of the new netlist."""
        if net in self.resolved:
            return self.resolved[net]
        new = self.new
        leaf = new.leaf(net)
        if leaf is not None:
            if leaf[0] == "undriven":
                raise EcoError(f"net {net} of the new netlist has no driver")
            result = self.base_net_of_leaf(leaf)
            self.resolved[net] = result
            return result
        if new.constant(net) is not None:
            self.resolved[net] = ("const", new.constant(net), new.netlist.instances[new.netlist.driver[net][0]][0])
            return self.resolved[net]
        # ABC's buffers are not copied: the new loads join the buffer's
        # input, and the repair step buffers the nets that need it.
        instance, pin = new.netlist.driver[net]
        master, pins = new.netlist.instances[instance]
        tree = new.library[master].functions[pin]
        if tree[0] == "var":
            self.buffers_skipped.add(instance)
            result = self.resolve(pins[tree[1]])
            self.resolved[net] = result
            return result
        signature = new.simulate(net)
        for candidate in self.reuse_index.get(signature, []):
            if (net, candidate) not in self.banned:
                self.reuse_pairs.append((net, candidate))
                self.resolved[net] = candidate
                return candidate
        instance, pin = new.netlist.driver[net]
        self.copy_cell(instance)
        return self.resolved[net]

    def copy_cell(self, instance):
        new = self.new
        master, pins = new.netlist.instances[instance]
        cell = new.library[master]
        name = self.new_cell(master)
        self.copied[instance] = name
        for pin in cell.outputs():
            if pins.get(pin) is not None:
                net = self.new_net()
                self.resolved[pins[pin]] = net
                self.connections.append((name, pin, net))
        for pin, direction in cell.directions.items():
            if direction == "input" and pins.get(pin) is not None:
                self.connect(name, pin, pins[pin])

    def connect(self, instance, pin, new_net, rewire=False):
        target = self.resolve(new_net)
        if isinstance(target, tuple):
            _, value, tie_master = target
            tie = self.new_cell(tie_master)
            net = self.new_net()
            self.connections.append((tie, "H" if value else "L", net))
            self.ties[tie_master] += 1
            target = net
        (self.rewires if rewire else self.connections).append((instance, pin, target))

    def clock_net(self, new_net):
        leaf = self.new.leaf(new_net)
        if leaf is None or leaf[0] not in ("port", "seq"):
            raise EcoError(f"clock net {new_net} of the new netlist comes from logic, not a port or clock gate")
        if leaf[0] == "port":
            return self.base.netlist.port_nets[leaf[1]]
        return self.base_net_of_leaf(leaf)


def build_reuse_index(base, exclude_nets):
    """Database nets by signature. Sparse signatures, clock and supply
    side nets, held nets and the ports' own nets are left out."""
    mask_bits = SIGNATURE_BITS
    limit = int(SPARSE_FRACTION * mask_bits)
    index = defaultdict(list)
    netlist = base.netlist
    port_nets = set(netlist.port_nets.values())
    for net, source in netlist.driver.items():
        if net in exclude_nets or net in netlist.dont_touch or net in port_nets:
            continue
        if source[0] == "port":
            continue
        cell = base.cell(source[0])
        if cell is None or cell.kind != "comb":
            continue
        signature = base.simulate(net)
        ones = bin(signature).count("1")
        if ones < limit or ones > mask_bits - limit:
            continue
        index[signature].append(net)

    # Nets whose driver is a logic gate come before buffered copies of them
    def rank(net):
        master = netlist.instances[netlist.driver[net][0]][0]
        return (master.startswith(("BUF", "HB")), len(netlist.loads[net]), net)

    for signature in index:
        index[signature].sort(key=rank)
    return index


def clock_nets(design):
    """Nets of the clock trees: from the clock ports and clock gates
    through buffers and inverters."""
    netlist = design.netlist
    nets = set()
    stack = []
    for port in netlist.inputs:
        if port.startswith("clk"):
            stack.append(netlist.port_nets[port])
    for instance, (master, pins) in netlist.instances.items():
        cell = design.library.get(master)
        if cell is not None and cell.kind == "gate" and pins.get("GCLK"):
            stack.append(pins["GCLK"])
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        for instance, pin in netlist.loads[net]:
            if instance == "port":
                continue
            master, pins = netlist.instances[instance]
            if master.startswith(("BUF", "INV", "CKINV")) and pins.get("Y"):
                stack.append(pins["Y"])
    return nets


def make_patch(new, base, changed, added_points, clock_changes, work, log):
    netlist = new.netlist
    new_registers = sorted({key[1] for key in added_points if key[0] in ("D", "ENA")})
    for name in new_registers:
        if name in base.netlist.instances:
            raise EcoError(f"new register {name} already exists in the database")
    other_added = [key for key in added_points if key[0] not in ("D", "ENA")]
    if other_added:
        raise EcoError("new endpoints that are no register or clock gate: "
                       + ", ".join(key_text(key) for key in other_added[:10]))

    reuse_index = build_reuse_index(base, clock_nets(base))
    banned = set()
    attempts = 0
    while True:
        attempts += 1
        patch = Patch(new, base, reuse_index, banned)

        # New registers and clock gates first, so that cones can read them
        for name in new_registers:
            master, pins = netlist.instances[name]
            patch.cells.append((odb_escape(name), master))
            patch.new_instances[name] = {}
            for pin in new.library[master].outputs():
                if pins.get(pin) is not None:
                    net = patch.new_net()
                    patch.new_instances[name][pin] = net
                    patch.connections.append((odb_escape(name), pin, net))
        for name in new_registers:
            master, pins = netlist.instances[name]
            cell = new.library[master]
            for pin, direction in cell.directions.items():
                if direction != "input" or pins.get(pin) is None:
                    continue
                if pin in ("CLK",):
                    patch.connections.append((odb_escape(name), pin, patch.clock_net(pins[pin])))
                else:
                    patch.connect(odb_escape(name), pin, pins[pin])

        # Changed endpoints of existing registers, macros and ports
        new_points = new.endpoints()
        for key in changed:
            target = base.netlist.odb_names
            if key[0] in ("D", "ENA"):
                patch.connect(target[key[1]], key[0], new_points[key], rewire=True)
            elif key[0] == "M":
                patch.connect(target[key[1]], key[2], new_points[key], rewire=True)
            else:
                port_net = base.netlist.port_nets[key[1]]
                source = base.netlist.driver.get(port_net)
                if source is None or source[0] == "port":
                    raise EcoError(f"output port {key[1]} has no driver in the database")
                master, pins = base.netlist.instances[source[0]]
                if not master.startswith("BUF"):
                    raise EcoError(f"output port {key[1]} is driven by {master}, not a port buffer")
                patch.connect(target[source[0]], "A", new_points[key], rewire=True)
        for name in clock_changes:
            patch.rewires.append((base.netlist.odb_names[name], "CLK",
                                  patch.clock_net(netlist.instances[name][1]["CLK"])))

        if not patch.reuse_pairs:
            break
        failing, runs = prove_pairs(new, base, patch.reuse_pairs, work, f"reuse{attempts}")
        log.setdefault("ABC runs for reuse", 0)
        log["ABC runs for reuse"] += runs
        if not failing:
            break
        banned.update(failing)
        log.setdefault("reuse candidates refused by ABC", 0)
        log["reuse candidates refused by ABC"] += len(failing)
        if attempts > 20:
            raise EcoError("reuse proofs keep failing after 20 rounds")

    log["new registers and clock gates"] = len(new_registers)
    log["gates copied from the new netlist"] = len(patch.copied)
    log["buffers of the new netlist left out"] = len(patch.buffers_skipped)
    log["tie cells"] = sum(patch.ties.values())
    log["database nets reused, proved by ABC"] = len(set(patch.reuse_pairs))
    return patch, new_registers


def write_plan(patch, path):
    """One edit a line, read by patch.tcl: net NAME, cell NAME MASTER,
    connect INSTANCE PIN NET (a new cell's pin), rewire INSTANCE PIN NET
    (an existing cell's pin)."""
    with open(path, "w") as handle:
        for net in patch.nets:
            handle.write(f"net {net}\n")
        for name, master in patch.cells:
            handle.write(f"cell {name} {master}\n")
        odb_nets = patch.base.netlist.odb_nets
        for kind, items in (("connect", patch.connections), ("rewire", patch.rewires)):
            for instance, pin, net in items:
                handle.write(f"{kind} {instance} {pin} {odb_nets.get(net, net)}\n")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def load(args):
    library = read_liberty(args.liberty, set(args.macro))
    values = {}
    return library, values


def command_plan(args):
    library, values = load(args)
    old = Design(read_verilog(args.old, "release netlist"), library, values)
    new = Design(read_verilog(args.new, "ECO netlist"), library, values)
    base = Design(read_database_dump(args.database, "database"), library, values)
    Path(args.work).mkdir(parents=True, exist_ok=True)

    log = {}
    changed, added, removed, clock_changes = changed_endpoints(old, new, args.work, log)
    if removed:
        raise EcoError("registers or ports of the release are gone from the ECO netlist: "
                       + ", ".join(key_text(key) for key in removed[:20]))
    missing = [key for key in changed if key[0] in ("D", "ENA", "M") and key[1] not in base.netlist.instances]
    if missing:
        raise EcoError("changed registers missing from the database: "
                       + ", ".join(key_text(key) for key in missing[:20]))
    patch, new_registers = make_patch(new, base, changed, added, clock_changes, args.work, log)
    write_plan(patch, args.plan)

    copied = Counter(master for name, master in patch.cells if name.startswith("eco_g"))
    with open(args.summary, "w") as handle:
        handle.write("Changed registers: each endpoint (flop D, clock gate ENA, macro input,\n")
        handle.write("output port) of the release netlist is compared with its namesake in\n")
        handle.write("the ECO netlist over shared leaves (registers by instance, ports,\n")
        handle.write(f"macro outputs). {SIGNATURE_BITS} random patterns find the endpoints that differ,\n")
        handle.write("each with a witness; ABC's cec proves every other endpoint equal.\n")
        handle.write("Copied cones stop at leaves and at database nets that simulation\n")
        handle.write("matches and ABC's cec proves equal.\n\n")
        for label, value in log.items():
            handle.write(f"{label:<40} {value:>8}\n")
        handle.write(f"{'undriven nets read as 0 (release, ECO)':<40} "
                     f"{len(old.undriven):>4}{len(new.undriven):>4}\n")
        handle.write("\nchanged endpoints\n")
        for key in changed:
            handle.write(f"  {key_text(key)}\n")
        if clock_changes:
            handle.write("\nclock source changed\n")
            for name in clock_changes:
                handle.write(f"  {name}\n")
        handle.write("\nnew registers and clock gates\n")
        for name in new_registers:
            handle.write(f"  {name}  {new.netlist.instances[name][0]}\n")
        handle.write("\ncopied gates by master\n")
        for master, count in sorted(copied.items()):
            handle.write(f"  {master:<32} {count:>6}\n")
    with open(args.endpoints, "w") as handle:
        for key in changed + [("D", name) for name in new_registers
                              if new.library[new.netlist.instances[name][0]].kind == "flop"] \
                + [("ENA", name) for name in new_registers
                   if new.library[new.netlist.instances[name][0]].kind == "gate"]:
            handle.write("\t".join(key) + "\n")
    print(f"cones: {len(changed)} changed endpoints, {len(new_registers)} new registers, "
          f"{len(patch.copied)} gates copied, {len(set(patch.reuse_pairs))} nets reused")


def command_check(args):
    """The patched database against the ECO netlist: every endpoint by
    simulation, and the patched endpoints by ABC."""
    library, values = load(args)
    new = Design(read_verilog(args.new, "ECO netlist"), library, values)
    patched = Design(read_database_dump(args.database, "patched database"), library, values)
    Path(args.work).mkdir(parents=True, exist_ok=True)
    # The chains drive scan_out in the database, and the RTL ties it low
    new_points = {key: net for key, net in new.endpoints().items()
                  if not (key[0] == "O" and key[1].startswith("scan_out"))}
    patched_points = {key: net for key, net in patched.endpoints().items()
                      if not (key[0] == "O" and key[1].startswith("scan_out"))}
    missing = sorted(set(new_points) - set(patched_points))
    extra = sorted(set(patched_points) - set(new_points))
    differing = [key for key in sorted(set(new_points) & set(patched_points))
                 if new.simulate(new_points[key]) != patched.simulate(patched_points[key])]
    keys = []
    with open(args.endpoints) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields and fields[0]:
                keys.append(tuple(fields))
    keys = [key for key in keys if key in new_points and key in patched_points]
    failing, runs = prove_pairs(new, patched, [(new_points[key], patched_points[key]) for key in keys],
                                args.work, "check")
    with open(args.summary, "w") as handle:
        handle.write(f"{'endpoints in the ECO netlist, scan_out aside':<44} {len(new_points):>8}\n")
        handle.write(f"{'  missing from the patched database':<44} {len(missing):>8}\n")
        handle.write(f"{'  only in the patched database':<44} {len(extra):>8}\n")
        handle.write(f"{'  differing in simulation':<44} {len(differing):>8}\n")
        handle.write(f"{'patched endpoints proved by ABC':<44} {len(keys) - len(failing):>8}\n")
        handle.write(f"{'  failing':<44} {len(failing):>8}\n")
        for key in missing[:20]:
            handle.write(f"missing  {key_text(key)}\n")
        for key in extra[:20]:
            handle.write(f"extra  {key_text(key)}\n")
        for key in differing[:20]:
            handle.write(f"differs  {key_text(key)}\n")
    if missing or differing or failing:
        print(Path(args.summary).read_text())
        raise EcoError("the patched database does not match the ECO netlist")
    print(f"check: {len(new_points)} endpoints equal in simulation, {len(keys)} patched endpoints proved "
          f"in {runs} ABC runs")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=("plan", "check"))
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", nargs="*", default=[])
    parser.add_argument("--old")
    parser.add_argument("--new", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--plan")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    try:
        if args.command == "plan":
            command_plan(args)
        else:
            command_check(args)
    except EcoError as error:
        print(f"cones: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
