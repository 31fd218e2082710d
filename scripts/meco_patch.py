#!/usr/bin/env python3
# Functional patch of a metal-only ECO

import argparse
import gzip
import json
import math
import random
import re
import subprocess
import sys
import time
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
CONSTANT = re.compile(r"\d*'[bB]([01])$")
CONST0 = "\0const0"
CONST1 = "\0const1"
STARTED = time.time()


def say(text):
    print(f"meco: {text} [{time.time() - STARTED:.0f} s]", flush=True)


def fail(text):
    print(f"meco: FAIL {text}", flush=True)
    sys.exit(1)


# Boolean expressions
# An expression is a tuple: ("var", name), ("const", value), ("not", x),
# or (operator, a, b) with operator "and", "or" or "xor".

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!'()*&+|^01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        value = term()
        while peek() in ("+", "|", "^"):
            operator = take()
            value = ("xor" if operator == "^" else "or", value, term())
        return value

    def term():
        value = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, factor())
        return value

    def factor():
        token = take()
        if token == "!":
            value = ("not", factor())
        elif token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            value = ("const", int(token))
        else:
            value = ("var", token)
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"unread tail of function '{text}'")
    return tree


def substitute(tree, names):
    """Replace the named variables by expressions"""
    kind = tree[0]
    if kind == "var":
        return names.get(tree[1], tree)
    if kind == "const":
        return tree
    return (kind, *(substitute(child, names) for child in tree[1:]))


def python_text(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return "-1" if tree[1] else "0"
    if kind == "not":
        return f"(~{python_text(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_text(tree[1])} {operator} {python_text(tree[2])})"


def verilog_text(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"(~{verilog_text(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_text(tree[1])} {operator} {verilog_text(tree[2])})"


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


def compile_tree(tree, inputs):
    """Function of the listed inputs, over bit-parallel integers"""
    return eval(f"lambda {', '.join(inputs)}: {python_text(tree)}")


def truth_table(tree, inputs):
    rows = 1 << len(inputs)
    values = []
    for index in range(len(inputs)):
        pattern = 0
        for row in range(rows):
            if row >> index & 1:
                pattern |= 1 << row
        values.append(pattern)
    return compile_tree(tree, inputs)(*values) & ((1 << rows) - 1)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.sequential = False
        self.buses = set()
        self._trees = {}

    @property
    def inputs(self):
        return [pin for pin, kind in self.directions.items() if kind == "input"]

    @property
    def outputs(self):
        return [pin for pin, kind in self.directions.items() if kind == "output"]

    def combinational(self, pin):
        return not self.sequential and pin in self.functions and not self.buses

    def tree(self, pin):
        if pin not in self._trees:
            self._trees[pin] = parse_function(self.functions[pin])
        return self._trees[pin]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            depth = 0
            cell = None
            cell_depth = pin_depth = group_depth = None
            pins = []
            for line in stream:
                line = line.split("/*")[0]
                found = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", line)
                if found:
                    cell = cells.setdefault(found.group(1), Cell(found.group(1)))
                    cell_depth = depth
                elif cell is not None:
                    found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", line)
                    group = re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(([^)]*)\)", line)
                    if found and pin_depth is None and group_depth is None:
                        pins = [found.group(2)]
                        pin_depth = depth
                        if found.group(1) == "bus":
                            cell.buses.add(found.group(2))
                    elif group:
                        cell.sequential = True
                        if group.group(1) == "ff":
                            cell.state = [name.strip(' "') for name in group.group(2).split(",")]
                            group_depth = depth
                    elif group_depth is not None:
                        found = re.match(r"\s*next_state\s*:\s*\"([^\"]*)\"", line)
                        if found:
                            cell.next_state = found.group(1)
                        # A flip-flop with a clear or preset is compared pin by pin
                        if re.match(r"\s*(clear|preset)\s*:", line):
                            cell.next_state = None
                            cell.state = None
                    elif pin_depth is not None:
                        found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                        if found:
                            for pin in pins:
                                cell.directions[pin] = found.group(1)
                        found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                        if found and depth == pin_depth + 1:
                            for pin in pins:
                                cell.functions[pin] = found.group(1)
                depth += line.count("{") - line.count("}")
                if pin_depth is not None and depth <= pin_depth:
                    pin_depth = None
                if group_depth is not None and depth <= group_depth:
                    group_depth = None
                if cell_depth is not None and depth <= cell_depth:
                    cell = None
                    cell_depth = None
    return cells


# Netlists

def expand_bits(declaration):
    found = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", declaration, re.S)
    if not found:
        return [name.strip() for name in declaration.split(",") if name.strip()]
    high, low = int(found.group(1)), int(found.group(2))
    step = -1 if high >= low else 1
    names = [name.strip() for name in found.group(3).split(",") if name.strip()]
    return [f"{clean(name)}[{bit}]" for name in names for bit in range(high, low + step, step)]


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    found = CONSTANT.match(name)
    if found:
        return CONST1 if found.group(1) == "1" else CONST0
    return name


def bits_of(text):
    text = text.strip()
    if text.startswith("{"):
        return [clean(bit) for bit in re.findall(r"\\\S+|[^\s,{}]+", text[1:-1])]
    return [clean(text)]


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        if len(re.findall(r"\bmodule\b", text)) != 1:
            fail(f"{path}: expected exactly one module")
        body = text.split(");", 1)[1]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output"):
                names = expand_bits(statement.split(None, 1)[1])
                (self.inputs if word == "input" else self.outputs).extend(names)
                continue
            if word == "assign":
                found = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
                left, right = bits_of(found.group(1)), bits_of(found.group(2))
                if len(left) != len(right):
                    fail(f"{path}: assignment of unequal widths '{statement[:80]}'")
                for target, source in zip(left, right):
                    self.aliases[target] = source
                continue
            if word in KEYWORDS:
                continue
            found = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
            if not found:
                fail(f"{path}: unread statement '{statement[:80]}'")
            master, name, connections = found.group(1), clean(found.group(2)), found.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s)|[^()\s]*)\s*\)", connections):
                bits = bits_of(net) if net.strip() else []
                if len(bits) == 1 and not net.strip().startswith("{"):
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            self.instances[name] = (master, pins)

    def master(self, name):
        return self.instances[name][0]


def register_name(name):
    """Register name without the suffix that synthesis appends"""
    return name.split("$")[0]


# Functional model
# Every net is a function of leaves: register states, input ports, macro
# outputs and the outputs of other state holders. A register's leaf is its
# Liberty state variable, so that netlists with the same register cells
# share leaves by register name. Endpoints are register next states, macro
# and state holder inputs, and output ports.

class Model:
    def __init__(self, netlist, holds=None, skip=None):
        self.netlist = netlist
        cells = netlist.cells
        holds = holds or {}
        self.gates = {}
        self.leaves = {}
        self.endpoints = {}
        self.registers = {}
        self.drivers = {}
        self.undriven = set()
        self.functions = {}
        skip = re.compile(skip) if skip else None
        for port in netlist.inputs:
            if port in holds:
                self.gates[port] = (("const", holds[port]), (), "hold")
            else:
                self.leaves[port] = f"port:{port}"
            self.drivers[port] = ("port", port)
        for target, source in netlist.aliases.items():
            self.gates[target] = (("var", "x0"), (source,), "assign")
            self.drivers[target] = ("assign", source)
        unknown = set()
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                if pins:
                    unknown.add(master)
                continue
            for pin, net in pins.items():
                if net in (CONST0, CONST1):
                    continue
                direction = cell.directions.get(pin.split("[")[0], cell.directions.get(pin))
                if direction == "output":
                    if net in self.drivers:
                        fail(f"{netlist.path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
            if skip and skip.match(name):
                for pin, net in pins.items():
                    if cell.directions.get(pin) == "output":
                        self.leaves[net] = f"spare:{name}:{pin}"
                continue
            outputs = [(pin, net) for pin, net in pins.items() if cell.directions.get(pin) == "output"]
            if cell.state and cell.next_state:
                # Register
                register = register_name(name)
                if register in self.registers:
                    fail(f"{netlist.path}: register {register} is there twice")
                self.registers[register] = name
                state = f"\0state:{register}"
                self.leaves[state] = f"reg:{register}"
                names = {cell.state[0]: ("var", "x0"), cell.state[1]: ("not", ("var", "x0"))}
                for pin, net in outputs:
                    tree = substitute(parse_function(cell.functions[pin]), names)
                    self.gates[net] = (tree, (state,), f"{master}/{pin}")
                tree = parse_function(cell.next_state)
                inputs = sorted(variables(tree))
                self.endpoints[f"reg:{register}"] = (
                    substitute(tree, {pin: ("var", f"x{index}") for index, pin in enumerate(inputs)}),
                    tuple(pins.get(pin, CONST0) for pin in inputs))
            elif all(cell.combinational(pin) for pin, net in outputs) and outputs:
                for pin, net in outputs:
                    inputs = cell.inputs
                    tree = substitute(cell.tree(pin), {inp: ("var", f"x{index}") for index, inp in enumerate(inputs)})
                    self.gates[net] = (tree, tuple(pins.get(inp, CONST0) for inp in inputs), f"{master}/{pin}")
            else:
                # Macro, clock gate or other state holder
                for pin, net in outputs:
                    self.leaves[net] = f"pin:{name}:{pin}"
                for pin, net in pins.items():
                    if cell.directions.get(pin.split("[")[0], cell.directions.get(pin)) == "input":
                        self.endpoints[f"pin:{name}:{pin}"] = (("var", "x0"), (net,))
        if unknown:
            fail(f"{netlist.path}: no Liberty for {' '.join(sorted(unknown)[:10])}")
        for port in netlist.outputs:
            self.endpoints[f"port:{port}"] = (("var", "x0"), (port,))
        self.leaves[CONST0] = None
        self.leaves[CONST1] = None

        # Order the gates from the leaves
        self.order = []
        done = set(self.leaves)
        for start in list(self.gates):
            if start in done:
                continue
            stack = [(start, False)]
            active = set()
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                if expanded:
                    active.discard(net)
                    done.add(net)
                    self.order.append(net)
                    continue
                if net not in self.gates:
                    self.undriven.add(net)
                    done.add(net)
                    continue
                if net in active:
                    fail(f"{netlist.path}: a combinational loop through {net}")
                active.add(net)
                stack.append((net, True))
                for source in self.gates[net][1]:
                    if source not in done:
                        if source in active:
                            fail(f"{netlist.path}: a combinational loop through {source}")
                        stack.append((source, False))
        for tree, sources in self.endpoints.values():
            for source in sources:
                if source not in done:
                    self.undriven.add(source)

    def function(self, tree, count):
        key = (tree, count)
        if key not in self.functions:
            self.functions[key] = compile_tree(tree, [f"x{index}" for index in range(count)])
        return self.functions[key]

    def simulate(self, patterns):
        mask = patterns.mask
        values = {CONST0: 0, CONST1: mask}
        for net, key in self.leaves.items():
            if key is not None:
                values[net] = patterns.value(key)
        for net in self.undriven:
            values[net] = 0
        for net in self.order:
            tree, sources, _ = self.gates[net]
            values[net] = self.function(tree, len(sources))(*(values[source] for source in sources)) & mask
        ends = {}
        for key, (tree, sources) in self.endpoints.items():
            ends[key] = self.function(tree, len(sources))(*(values[source] for source in sources)) & mask
        return values, ends

    def cone(self, nets):
        """Gates in the fan-in of the nets, from the leaves"""
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen or net not in self.gates:
                continue
            seen.add(net)
            stack.extend(self.gates[net][1])
        return [net for net in self.order if net in seen]


# Leaf values
# Random values first, then each counterexample of a proof with neighbours
# that flip about one leaf in sixteen, so that the simulation tells apart
# the nets that the change touches.

NEIGHBOURS = 64


class Patterns:
    def __init__(self, width, seed):
        self.width = width
        self.seed = seed
        self.examples = []

    @property
    def total(self):
        return self.width + NEIGHBOURS * len(self.examples)

    @property
    def mask(self):
        return (1 << self.total) - 1

    def add(self, example):
        self.examples.append(example)

    def value(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        bits = generator.getrandbits(self.width)
        full = (1 << NEIGHBOURS) - 1
        for number, example in enumerate(self.examples):
            if key in example:
                flips = full
                for _ in range(4):
                    flips &= generator.getrandbits(NEIGHBOURS)
                word = (full if example[key] else 0) ^ (flips & ~1)
            else:
                word = generator.getrandbits(NEIGHBOURS)
            bits |= word << (self.width + NEIGHBOURS * number)
        return bits


# Proof by ABC's combinational equivalence check

class Blif:
    def __init__(self, name):
        self.lines = [f".model {name}"]
        self.count = 0

    def node(self, tree, names):
        kind = tree[0]
        if kind == "var":
            return names[tree[1]]
        self.count += 1
        out = f"t{self.count}"
        if kind == "const":
            self.lines.append(f".names {out}" + ("\n1" if tree[1] else ""))
        elif kind == "not":
            self.lines.append(f".names {self.node(tree[1], names)} {out}\n0 1")
        else:
            left, right = self.node(tree[1], names), self.node(tree[2], names)
            cover = {"and": "11 1", "or": "1- 1\n-1 1", "xor": "10 1\n01 1"}[kind]
            self.lines.append(f".names {left} {right} {out}\n{cover}")
        return out

    def buffer(self, source, target):
        self.lines.append(f".names {source} {target}\n1 1")


def write_blif(path, parts, inputs, outputs, named=False):
    """Gates (net, tree, sources) over the input nets, as BLIF with inputs iN
    and outputs oN, or with the nets' own names"""
    blif = Blif("cone")
    input_names = list(inputs) if named else [f"i{index}" for index in range(len(inputs))]
    output_names = list(outputs) if named else [f"o{index}" for index in range(len(outputs))]
    blif.lines.append(".inputs " + " ".join(input_names))
    blif.lines.append(".outputs " + " ".join(output_names))
    names = dict(zip(inputs, input_names))
    zero = blif.node(("const", 0), {})
    names[CONST0] = zero
    names[CONST1] = blif.node(("const", 1), {})
    for net, tree, sources in parts:
        names[net] = blif.node(tree, {f"x{index}": names.get(source, zero) for index, source in enumerate(sources)})
    for net, name in zip(outputs, output_names):
        blif.buffer(names.get(net, zero), name if not named else f"{name}")
    blif.lines.append(".end")
    Path(path).write_text("\n".join(blif.lines) + "\n")


def abc_cec(first, second, log, seconds):
    """Equal or not, the outputs that differ and the inputs of one counterexample"""
    command = f"cec -T {seconds} -C 1000000 {first} {second}"
    result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
    Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"ABC stopped with exit {result.returncode}, see {log}")
    if re.search(r"^Networks are equivalent", result.stdout, re.M):
        return True, [], {}
    if not re.search(r"NOT EQUIVALENT", result.stdout):
        fail(f"ABC did not decide the proof, see {log}")
    found = re.search(r"^Verification failed for at least \d+ outputs?:((?:\s+o\d+)+)", result.stdout, re.M)
    if not found:
        fail(f"ABC found a difference but named no output, see {log}")
    indices = [int(name[1:]) for name in found.group(1).split()]
    example = {}
    found = re.search(r"^INPUT: (.*?)$", result.stdout, re.M)
    if found:
        for name, value in re.findall(r"i(\d+) = 1'h([01])", found.group(1)):
            example[int(name)] = int(value)
    return False, indices, example


def leaf_inputs(models):
    """Leaf keys of the models, and each model's net of every key"""
    keys = sorted({key for model in models for key in model.leaves.values() if key is not None})
    inputs = []
    for model in models:
        nets = {key: net for net, key in model.leaves.items() if key is not None}
        inputs.append([nets.get(key, f"\0absent:{key}") for key in keys])
    return keys, inputs


# Comparison of two netlists

def compare(reference, netlist, patterns, scratch, label, seconds, skip=None):
    """Endpoints whose function differs, found by simulation, then proved"""
    _, reference_ends = reference.simulate(patterns)
    _, netlist_ends = netlist.simulate(patterns)
    only = sorted(set(reference_ends) ^ set(netlist_ends))
    if skip:
        only = [key for key in only if not re.match(skip, key.split(":")[1])]
    common = sorted(set(reference_ends) & set(netlist_ends))
    found = [key for key in common if reference_ends[key] != netlist_ends[key]]
    for key in found:
        say(f"{label}: {key} differs in simulation")
    say(f"{label}: {len(common)} common endpoints, {len(found)} differ in {patterns.total} patterns, "
        f"{len(only)} in one netlist only")
    keys, inputs = leaf_inputs((reference, netlist))
    for attempt in range(64):
        remaining = [key for key in common if key not in found]
        paths = []
        for number, model in enumerate((reference, netlist)):
            ends = [(f"\0end:{key}", *model.endpoints[key]) for key in remaining]
            cone = model.cone([source for _, _, sources in ends for source in sources])
            parts = [(net, *model.gates[net][:2]) for net in cone] + ends
            path = Path(scratch) / f"{label}_{number}.blif"
            write_blif(path, parts, inputs[number], [end[0] for end in ends])
            paths.append(path)
        log = Path(scratch) / f"{label}_abc.log"
        equal, indices, example = abc_cec(paths[0], paths[1], log, seconds)
        if equal:
            say(f"{label}: ABC proves the other {len(remaining)} endpoints equal")
            return found, only
        if max(indices) >= len(remaining):
            fail(f"ABC names an output that is not there, see {log}")
        for index in indices:
            found.append(remaining[index])
            say(f"{label}: the proof finds {remaining[index]} different")
        if example:
            patterns.add({keys[index]: value for index, value in example.items() if index < len(keys)})
    fail(f"{label}: more than 64 rounds of proof")


# Proof of a patch on the routed base

def prove_patch(revision, routed, outputs, patch_parts, patterns, scratch, label, seconds):
    """The patch over the routed nets against the revision's nets.

    outputs maps each output name to the revision's net and the patch's net.
    Returns the outputs that differ and a counterexample."""
    names = sorted(outputs)
    reference = [(net, *revision.gates[net][:2]) for net in revision.cone([outputs[name][0] for name in names])]
    reference += [(f"\0out:{name}", ("var", "x0"), (outputs[name][0],)) for name in names]
    patch_nets = {part[0] for part in patch_parts}
    reads = [source for _, _, sources in patch_parts for source in sources if source not in patch_nets]
    candidate = [(net, *routed.gates[net][:2]) for net in routed.cone(reads)] + list(patch_parts)
    candidate += [(f"\0out:{name}", ("var", "x0"), (outputs[name][1],)) for name in names]

    # Simulate first, for a quick and readable failure
    keys, inputs = leaf_inputs((revision, routed))
    differing = []
    values = []
    for model_inputs, parts in ((inputs[0], reference), (inputs[1], candidate)):
        known = {CONST0: 0, CONST1: patterns.mask}
        for key, net in zip(keys, model_inputs):
            known[net] = patterns.value(key)
        for net, tree, sources in parts:
            function = compile_tree(tree, [f"x{index}" for index in range(len(sources))])
            known[net] = function(*(known.get(source, 0) for source in sources)) & patterns.mask
        values.append(known)
    differing = [name for name in names if values[0][f"\0out:{name}"] != values[1][f"\0out:{name}"]]
    if differing:
        return differing, {}

    paths = []
    for number, parts in enumerate((reference, candidate)):
        path = Path(scratch) / f"{label}_{number}.blif"
        write_blif(path, parts, inputs[number], [f"\0out:{name}" for name in names])
        paths.append(path)
    equal, indices, example = abc_cec(paths[0], paths[1], Path(scratch) / f"{label}_abc.log", seconds)
    if equal:
        return [], {}
    return [names[index] for index in indices], {keys[index]: value for index, value in example.items()
                                                  if index < len(keys)}


# Extraction of the changed cones

def read_def_places(path):
    """Place of every component of a DEF, in DEF units"""
    places = {}
    if not path:
        return places
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    for name, x, y in re.findall(r"-\s+(\S+)\s+\S+[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section.group(1)):
        places[name.replace("\\", "")] = (int(x), int(y))
    return places


def extract(args):
    cells = read_liberty(args.lib)
    say(f"{len(cells)} cells in {len(args.lib)} Liberty files")
    holds = {port: int(value) for port, value in (hold.split("=") for hold in args.hold)}
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    patterns = Patterns(args.patterns, args.seed)

    base = Model(Netlist(args.base, cells), holds)
    say(f"{args.base}: {len(base.netlist.instances)} cells, {len(base.registers)} registers")
    revision = Model(Netlist(args.revision, cells), holds)
    say(f"{args.revision}: {len(revision.netlist.instances)} cells, {len(revision.registers)} registers")

    # Find the endpoints whose next state changed
    changed, only = compare(base, revision, patterns, out, "base_revision", args.seconds)
    if only:
        fail(f"endpoints in one netlist only: {' '.join(only[:20])}")
    changed.sort()
    (out / "changed.txt").write_text("".join(f"{key}\n" for key in changed))
    say(f"{len(changed)} endpoints changed:")
    for key in changed:
        say(f"  {key}")
    if not changed:
        fail("no endpoint changed, so there is nothing to patch")
    registers = [key.split(":", 1)[1] for key in changed if key.startswith("reg:")]
    if len(changed) != len(registers):
        fail(f"endpoints other than registers changed: {' '.join(key for key in changed if not key.startswith('reg:'))}")
    if len(registers) > args.max_registers:
        fail(f"{len(registers)} registers changed, more than {args.max_registers}: the change is not confined")
    outside = [name for name in registers if not any(re.fullmatch(pattern, name) for pattern in args.expect)]
    if outside:
        fail(f"registers changed outside {' '.join(args.expect)}: {' '.join(outside)}")

    # Read the routed base and the changed registers in it
    routed = Model(Netlist(args.routed, cells), holds, skip=args.spare_pattern)
    say(f"{args.routed}: {len(routed.netlist.instances)} cells, {len(routed.registers)} registers")
    places = read_def_places(args.def_file)
    targets = {}
    for register in registers:
        instance = revision.registers[register]
        master, pins = revision.netlist.instances[instance]
        if register not in routed.registers:
            fail(f"register {register} is not in the routed base")
        routed_instance = routed.registers[register]
        routed_master, routed_pins = routed.netlist.instances[routed_instance]
        check_register_cells(cells[master], cells[routed_master])
        if pins.get("D") is None:
            fail(f"{instance} has no D connection")
        targets[register] = (routed_instance, pins["D"])
    spare = re.compile(args.spare_pattern)

    def place_of_net(net):
        driver = routed.drivers.get(net)
        if driver and driver[0] in places:
            return places[driver[0]]
        return None

    def choose(nets, near):
        if near is None:
            return sorted(nets)[0]

        def distance(net):
            place = place_of_net(net)
            if place is None:
                return math.inf
            return abs(place[0] - near[0]) + abs(place[1] - near[1])
        return min(sorted(nets), key=distance)

    # Cut each changed register's cone in the revision at nets that the
    # routed base has, then prove the cut; a counterexample refines the
    # patterns and the cut is taken again.
    sys.setrecursionlimit(100000)
    for attempt in range(1, 9):
        routed_values, _ = routed.simulate(patterns)
        revision_values, _ = revision.simulate(patterns)
        mask = patterns.mask
        candidates = {}
        for net, value in routed_values.items():
            if net.startswith("\0"):
                continue
            driver = routed.drivers.get(net)
            if driver is None or driver[0] == "assign" or spare.match(driver[0]) or spare.match(net):
                continue
            candidates.setdefault(value, []).append(net)
        gates = {}
        cuts = {}
        order = []

        def visit(net, near):
            if net in gates or net in cuts:
                return
            value = revision_values[net]
            if value in (0, mask):
                cuts[net] = ("const", int(value == mask))
                return
            if value in candidates:
                cuts[net] = ("net", choose(candidates[value], near), False)
                return
            if (~value & mask) in candidates:
                cuts[net] = ("net", choose(candidates[~value & mask], near), True)
                return
            if net not in revision.gates or revision.gates[net][2].count("/") != 1:
                fail(f"{revision.leaves.get(net, net)} of the revision has no counterpart in the routed base")
            tree, sources, _ = revision.gates[net]
            gates[net] = (tree, sources)
            for source in sources:
                visit(source, near)
            order.append(net)

        for register in registers:
            routed_instance, net = targets[register]
            visit(net, places.get(routed_instance))

        # Build the patch over the routed nets
        operand = {}
        parts = []
        for net, cut in cuts.items():
            if cut[0] == "const":
                operand[net] = CONST1 if cut[1] else CONST0
            elif cut[2]:
                operand[net] = f"\0inv:{cut[1]}"
                parts.append((operand[net], ("not", ("var", "x0")), (cut[1],)))
            else:
                operand[net] = cut[1]
        for net in order:
            operand[net] = f"\0patch:{net}"
            tree, sources = gates[net]
            parts.append((operand[net], tree, tuple(operand[source] for source in sources)))
        outputs = {register: (targets[register][1], operand[targets[register][1]]) for register in registers}
        differing, example = prove_patch(revision, routed, outputs, parts, patterns, out, "cut", args.seconds)
        say(f"cut {attempt}: {len(order)} gates of the revision above {len(cuts)} cut points, "
            + (f"{len(differing)} registers differ" if differing else "proved"))
        if not differing:
            break
        if not example:
            patterns.add({})
            continue
        patterns.add(example)
    else:
        fail("no proved cut of the revision's cones in 8 attempts")

    # Write the patch as logic for the mapping, inputs first
    cut_nets = sorted({cut[1] for cut in cuts.values() if cut[0] == "net"})
    names = {net: f"cut_{index}" for index, net in enumerate(cut_nets)}
    expression = {}
    for net, cut in cuts.items():
        if cut[0] == "const":
            expression[net] = ("const", cut[1])
        else:
            expression[net] = ("not", ("var", names[cut[1]])) if cut[2] else ("var", names[cut[1]])
    for index, net in enumerate(order):
        expression[net] = ("var", f"node_{index}")
    outputs = {register: f"next_{index}" for index, register in enumerate(registers)}
    with open(out / "patch_logic.v", "w") as stream:
        stream.write("module meco_patch (\n")
        ports = [f"  input {names[net]}" for net in cut_nets] + [f"  output {outputs[register]}" for register in registers]
        stream.write(",\n".join(ports) + "\n);\n")
        for index, net in enumerate(order):
            stream.write(f"  wire node_{index};\n")
        for index, net in enumerate(order):
            tree, sources = gates[net]
            text = verilog_text(substitute(tree, {f"x{position}": expression[source]
                                                  for position, source in enumerate(sources)}))
            stream.write(f"  assign node_{index} = {text};\n")
        for register in registers:
            stream.write(f"  assign {outputs[register]} = {verilog_text(expression[targets[register][1]])};\n")
        stream.write("endmodule\n")
    logic = []
    for net, cut in cuts.items():
        if cut[0] == "net":
            logic.append((net, ("not", ("var", "x0")) if cut[2] else ("var", "x0"), (names[cut[1]],)))
        else:
            logic.append((net, ("const", cut[1]), ()))
    logic += [(net, *gates[net]) for net in order]
    logic += [(outputs[register], ("var", "x0"), (targets[register][1],)) for register in registers]
    write_blif(out / "patch_logic.blif", logic, [names[net] for net in cut_nets],
               [outputs[register] for register in registers], named=True)
    cone = {
        "cuts": {names[net]: net for net in cut_nets},
        "drivers": {names[net]: routed.netlist.master(routed.drivers[net][0])
                    if routed.drivers.get(net, ("port",))[0] in routed.netlist.instances else "port"
                    for net in cut_nets},
        "outputs": {outputs[register]: {"register": targets[register][0], "revision_net": targets[register][1]}
                    for register in registers},
        "revision_gates": len(order),
    }
    (out / "cone.json").write_text(json.dumps(cone, indent=1) + "\n")
    (out / "patterns.json").write_text(json.dumps(patterns.examples) + "\n")
    for net in cut_nets:
        say(f"  {names[net]}: {net}")

    # Count the spare gates by master
    spares = {}
    for name, (master, pins) in routed.netlist.instances.items():
        cell = cells.get(master)
        if spare.match(name) and cell and cell.inputs and cell.outputs \
                and all(cell.combinational(pin) for pin in cell.outputs):
            spares[master] = spares.get(master, 0) + 1
    if not spares:
        fail(f"{args.routed} holds no spare gate ({args.spare_pattern})")
    (out / "spare_masters.txt").write_text("".join(f"{master}\t{count}\n" for master, count in sorted(spares.items())))
    say(f"spare gates: {', '.join(f'{master} {count}' for master, count in sorted(spares.items()))}")


def check_register_cells(revision_cell, routed_cell):
    """The routed register must take D in functional mode as the revision's does"""
    for cell in (revision_cell, routed_cell):
        if "D" not in cell.inputs or not cell.next_state:
            fail(f"{cell.name} has no D input to patch")
    reference = parse_function(revision_cell.next_state)
    routed = parse_function(routed_cell.next_state)
    free = sorted(variables(routed) - {"D", "SE"})
    for value in (0, 1):
        left = truth_table(substitute(reference, {"D": ("const", value)}), [])
        right = truth_table(substitute(routed, {"D": ("const", value), "SE": ("const", 0)}), free)
        if right not in (0, (1 << (1 << len(free))) - 1) or (right != 0) != (left != 0):
            fail(f"{routed_cell.name} does not take D as {revision_cell.name} does")


# Mapping onto the spare masters

def genlib_text(tree):
    """A function in Genlib's syntax, with XOR spelt out"""
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return "CONST1" if tree[1] else "CONST0"
    if kind == "not":
        return f"!{genlib_text(tree[1])}"
    left, right = genlib_text(tree[1]), genlib_text(tree[2])
    if kind == "xor":
        return f"({left}*!{right} + !{left}*{right})"
    return f"({left}{'*' if kind == 'and' else ' + '}{right})"


def map_patch(args):
    cells = read_liberty(args.lib)
    out = Path(args.out)
    spares = {}
    for line in (out / "spare_masters.txt").read_text().splitlines():
        master, count = line.split("\t")
        spares[master] = int(count)
    masters = [master for master in spares if not args.masters or master in args.masters]
    lines = []
    for master in masters:
        cell = cells[master]
        if len(cell.outputs) != 1:
            continue
        pin = cell.outputs[0]
        pins = "".join(f"PIN {inp} UNKNOWN 1 999 1 0 1 0\n" for inp in cell.inputs)
        lines.append(f"GATE {master} 1 {pin}={genlib_text(cell.tree(pin))};\n{pins}")
    if not any(cells[master].inputs and truth_table(cells[master].tree(cells[master].outputs[0]), ["A"]) == 0b01
               for master in masters if cells[master].inputs == ["A"]):
        fail("the spare gates hold no inverter, which the mapping needs")
    genlib = out / "spares.genlib"
    genlib.write_text("".join(lines))

    # Map by ABC on gate count, and keep the smallest of three scripts
    best = None
    for number, script in enumerate(("strash; dch; map -a",
                                     "strash; balance; rewrite; refactor; balance; rewrite -z; refactor -z; balance; dch -f; map -a",
                                     "strash; dc2; dch -f; amap")):
        mapped = out / f"patch_mapped_{number}.v"
        command = f"read_genlib {genlib}; read_blif {out / 'patch_logic.blif'}; {script}; print_stats; write_verilog {mapped}"
        result = subprocess.run([args.abc, "-c", command], capture_output=True, text=True)
        (out / f"map_{number}.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0 or not mapped.exists():
            fail(f"mapping failed, see {out / f'map_{number}.log'}")
        size = len(Netlist(mapped, cells).instances)
        say(f"mapping by '{script}': {size} gates")
        if best is None or size < best[0]:
            best = (size, mapped)
    netlist = Netlist(best[1], cells)

    # Buffer a patch input that a weak cell drives and that the patch reads
    # more than once, so that the weak net takes one more load only. The
    # buffer's spare is then placed beside the driver.
    cone = json.loads((out / "cone.json").read_text())
    buffers = [master for master in masters if cells[master].inputs == ["A"]
               and truth_table(cells[master].tree(cells[master].outputs[0]), ["A"]) == 0b10]
    weak = re.compile(args.weak)
    for cut, driver in sorted(cone["drivers"].items()):
        reads = [(name, pin) for name, (master, pins) in netlist.instances.items()
                 for pin, net in pins.items() if net == cut and pin in cells[master].inputs]
        if len(reads) < 2 or not weak.fullmatch(driver):
            continue
        if not buffers:
            fail(f"{cut} ({cone['cuts'][cut]}) needs a buffer, and the spares hold none")
        buffered = f"{cut}_buffered"
        for name, pin in reads:
            netlist.instances[name][1][pin] = buffered
        netlist.instances[f"buffer_{cut}"] = (buffers[0], {"A": cut, "Y": buffered})
        say(f"{cut} ({cone['cuts'][cut]}, driven by {driver}) buffered for its {len(reads)} reads")
    mapped = out / "patch_mapped.v"
    write_netlist(mapped, netlist)
    counts = {}
    for name, (master, pins) in netlist.instances.items():
        counts[master] = counts.get(master, 0) + 1
    say(f"mapped patch: {sum(counts.values())} gates: " + ", ".join(f"{master} {count}" for master, count in sorted(counts.items())))
    short = {master: count for master, count in counts.items() if count > spares.get(master, 0)}
    if short:
        fail("the spares run out: " + ", ".join(f"{master} needs {count}, {spares.get(master, 0)} there"
                                                for master, count in short.items()))


def write_netlist(path, netlist):
    nets = sorted({net for master, pins in netlist.instances.values() for net in pins.values()}
                  - set(netlist.inputs) - set(netlist.outputs) - {CONST0, CONST1})
    text = {CONST0: "1'b0", CONST1: "1'b1"}
    lines = [f"module cone ({', '.join(netlist.inputs + netlist.outputs)});"]
    lines += [f"  input {name};" for name in netlist.inputs]
    lines += [f"  output {name};" for name in netlist.outputs]
    lines += [f"  wire {name};" for name in nets]
    for name, (master, pins) in netlist.instances.items():
        connections = ", ".join(f".{pin}({text.get(net, net)})" for pin, net in pins.items())
        lines.append(f"  {master} {name} ({connections});")
    lines += [f"  assign {target} = {text.get(source, source)};" for target, source in netlist.aliases.items()]
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# Proof of the mapped patch and the patch table

def prove(args):
    cells = read_liberty(args.lib)
    holds = {port: int(value) for port, value in (hold.split("=") for hold in args.hold)}
    out = Path(args.out)
    cone = json.loads((out / "cone.json").read_text())
    spares = dict(line.split("\t") for line in (out / "spare_masters.txt").read_text().splitlines())
    mapped = Netlist(args.mapped, cells)
    for name, (master, pins) in mapped.instances.items():
        if master not in spares:
            fail(f"the mapped patch uses {master} ({name}), which no spare offers")
    if set(mapped.inputs) - set(cone["cuts"]):
        fail(f"mapped patch inputs {sorted(set(mapped.inputs) - set(cone['cuts']))} are not cut points")
    if set(mapped.outputs) != set(cone["outputs"]):
        fail(f"the mapped patch drives {sorted(mapped.outputs)}, not {sorted(cone['outputs'])}")
    patch = Model(mapped)
    say(f"{args.mapped}: {len(mapped.instances)} gates, {len(mapped.inputs)} inputs, {len(mapped.outputs)} outputs")

    revision = Model(Netlist(args.revision, cells), holds)
    routed = Model(Netlist(args.routed, cells), holds, skip=args.spare_pattern)
    for name, net in cone["cuts"].items():
        if net not in routed.gates and net not in routed.leaves:
            fail(f"cut net {net} is not in the routed base")
    patterns = Patterns(args.patterns, args.seed)
    for example in json.loads((out / "patterns.json").read_text()):
        patterns.add(example)

    # Prove the patch on the routed cut nets against the revision
    renamed = {name: cone["cuts"][name] for name in mapped.inputs}
    parts = []
    for net in patch.order:
        tree, sources, _ = patch.gates[net]
        renamed[net] = f"\0patch:{net}"
        parts.append((renamed[net], tree, tuple(renamed.get(source, source) for source in sources)))
    outputs = {name: (entry["revision_net"], renamed.get(name, name)) for name, entry in cone["outputs"].items()}
    differing, _ = prove_patch(revision, routed, outputs, parts, patterns, out, "patch", args.seconds)
    if differing:
        fail("the mapped patch differs from the revision at "
             + " ".join(cone["outputs"][name]["register"] for name in differing))
    say(f"ABC proves the mapped patch on the routed base equal to the revision at {len(outputs)} registers")

    # Write the patch table
    table = out / "patch.tsv"
    with open(table, "w") as stream:
        stream.write("kind\tname\tmaster\tpins\n")
        for name, (master, pins) in sorted(mapped.instances.items()):
            connections = " ".join(f"{pin}={describe(net, mapped, cone)}" for pin, net in sorted(pins.items()))
            stream.write(f"gate\t{name}\t{master}\t{connections}\n")
        for name, entry in sorted(cone["outputs"].items()):
            stream.write(f"register\t{entry['register']}\t-\tD={describe(name, mapped, cone)}\n")
    counts = {}
    for name, (master, pins) in mapped.instances.items():
        counts[master] = counts.get(master, 0) + 1
    say("patch gates: " + ", ".join(f"{master} {count}" for master, count in sorted(counts.items())))
    say(f"wrote {table}")


def describe(net, mapped, cone):
    """Where a net of the mapped patch lies in the routed base"""
    while net in mapped.aliases:
        net = mapped.aliases[net]
    if net in cone["cuts"]:
        return f"net:{cone['cuts'][net]}"
    if net == CONST0:
        return "low:"
    if net == CONST1:
        fail("the mapped patch needs a constant one, which no spare offers")
    return f"patch:{net}"


# Check of a patched netlist against the revision

def check(args):
    cells = read_liberty(args.lib)
    holds = {port: int(value) for port, value in (hold.split("=") for hold in args.hold)}
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    revision = Model(Netlist(args.revision, cells), holds)
    patched = Model(Netlist(args.netlist, cells), holds)
    say(f"{args.netlist}: {len(patched.netlist.instances)} cells, {len(patched.registers)} registers")
    ignored = [re.compile(pattern) for pattern in args.ignore]
    for model in (revision, patched):
        for key in [key for key in model.endpoints if any(pattern.fullmatch(key) for pattern in ignored)]:
            del model.endpoints[key]
    differing, only = compare(revision, patched, Patterns(args.patterns, args.seed), out, "revision_patched",
                              args.seconds, skip=args.spare_pattern)
    if only:
        fail(f"endpoints in one netlist only: {' '.join(only[:20])}")
    if differing:
        fail(f"{len(differing)} endpoints differ from the revision: {' '.join(differing[:20])}")
    say(f"every endpoint of {args.netlist} equals the revision's")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    def common(command):
        command.add_argument("--out", required=True)
        command.add_argument("--lib", nargs="+", required=True)
        command.add_argument("--hold", nargs="*", default=[], help="input ports held constant, as PORT=VALUE")
        command.add_argument("--spare-pattern", default=r"spare_")
        command.add_argument("--patterns", type=int, default=4096)
        command.add_argument("--seed", type=int, default=1)
        command.add_argument("--seconds", type=int, default=900, help="limit of each proof")

    cones = commands.add_parser("extract", help="find the changed registers and write the revision's patch logic")
    common(cones)
    cones.add_argument("--base", required=True, help="synthesized netlist of the base")
    cones.add_argument("--revision", required=True, help="synthesized netlist of the revision")
    cones.add_argument("--routed", required=True, help="netlist of the base's routed database")
    cones.add_argument("--def", dest="def_file", help="DEF of the routed base, to read the nearest nets")
    cones.add_argument("--max-registers", type=int, required=True)
    cones.add_argument("--expect", nargs="+", default=[".*"], help="patterns that every changed register matches")
    mapping = commands.add_parser("map", help="map the patch logic onto the spare masters")
    common(mapping)
    mapping.add_argument("--abc", default="yosys-abc")
    mapping.add_argument("--masters", nargs="*", help="spare masters to map on, of those found")
    mapping.add_argument("--weak", default=r"\w+xp(2|25|33)_\w+",
                         help="drivers of patch inputs that get a buffer when the patch reads them twice or more")
    proof = commands.add_parser("prove", help="prove the mapped patch and write the patch table")
    common(proof)
    proof.add_argument("--mapped", required=True)
    proof.add_argument("--revision", required=True)
    proof.add_argument("--routed", required=True)
    final = commands.add_parser("check", help="prove a patched netlist equal to the revision")
    common(final)
    final.add_argument("--revision", required=True)
    final.add_argument("--netlist", required=True)
    final.add_argument("--ignore", nargs="*", default=[], help="endpoints left out, such as scan outputs")
    args = parser.parse_args()
    {"extract": extract, "map": map_patch, "prove": prove, "check": check}[args.command](args)


if __name__ == "__main__":
    main()
