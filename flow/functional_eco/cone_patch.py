#!/usr/bin/env python3
"""Netlist patch of a functional ECO.

Compares the synthesized netlists before and after an RTL change, finds the
register, macro and port inputs whose function changed, and writes the edits
that bring the routed database to the new function. Logic that the old
netlist already has is taken from the database; the rest is copied from the
new netlist.

Both netlists are simulated on the same random values at registers, macros
and ports, named alike in both. Values only propose: an input whose values
agree is kept only once a SAT solver has proved it unchanged, and a net of
the old netlist stands in for a new one only once the two are proved equal.
Synthesis restructures logic that the change never reached, so nets are
matched by function, not by their gates.
"""

import argparse
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
import tempfile
import time
from collections import defaultdict

sys.setrecursionlimit(200000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram|acq_lane|acq_capture)")
BUFFER = re.compile(r"^(BUF|HB\d)")
TIE = re.compile(r"^TIE(HI|LO)")


# LEF PINS
def read_lef_pins(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# VERILOG NETLIST
TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d+'[bhdBHD][0-9a-fA-FxXzZ_]+)
  | (?P<integer>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.VERBOSE)


def tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    length = len(text)
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise SystemExit(f"cone_patch: cannot read netlist at {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value
        position = match.end()


class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        self.widths = {}        # name -> (msb, lsb) or None
        self.ports = {}         # name -> direction
        self.cells = {}         # instance -> (master, {pin: [bits]})
        self.alias = {}
        self.read(path)
        self.connect()

    # parsing
    def read(self, path):
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        index = 0

        def peek(offset=0):
            return stream[index + offset] if index + offset < len(stream) else (None, None)

        def take(expected=None):
            nonlocal index
            kind, value = stream[index]
            if expected is not None and value != expected:
                raise SystemExit(f"cone_patch: expected {expected}, read {value}")
            index += 1
            return value

        def range_spec():
            if peek()[1] != "[":
                return None
            take("[")
            msb = int(take())
            take(":")
            lsb = int(take())
            take("]")
            return (msb, lsb)

        def expression():
            kind, value = peek()
            if value == "{":
                take("{")
                bits = []
                while True:
                    bits.extend(expression())
                    if peek()[1] == ",":
                        take(",")
                        continue
                    take("}")
                    return bits
            if kind == "number":
                take()
                width, rest = value.split("'")
                base = rest[0].lower()
                digits = rest[1:].replace("_", "")
                width = int(width)
                if base == "b":
                    text = digits
                elif base == "h":
                    text = "".join("x" * 4 if c in "xX" else format(int(c, 16), "04b") for c in digits)
                else:
                    text = format(int(digits), "b")
                text = text.rjust(width, "0")[-width:]
                return [("const", c.lower()) for c in text]
            name = take()
            if peek()[1] == "[":
                take("[")
                high = int(take())
                if peek()[1] == ":":
                    take(":")
                    low = int(take())
                    take("]")
                    step = -1 if high >= low else 1
                    return [(name, i) for i in range(high, low + step, step)]
                take("]")
                return [(name, high)]
            return self.bits_of(name)

        take("module")
        take()
        while take() != ";":
            pass
        while True:
            kind, value = peek()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                take()
                width = range_spec()
                names = [take()]
                while peek()[1] == ",":
                    take(",")
                    names.append(take())
                take(";")
                for name in names:
                    self.widths[name] = width
                    if value != "wire":
                        self.ports[name] = value
                continue
            if value == "assign":
                take()
                left = expression()
                take("=")
                right = expression()
                take(";")
                if len(left) != len(right):
                    raise SystemExit("cone_patch: assign of unequal widths")
                for target, source in zip(left, right):
                    self.alias[target] = source
                continue
            master = take()
            instance = take()
            take("(")
            pins = {}
            while peek()[1] != ")":
                take(".")
                pin = take()
                take("(")
                bits = expression() if peek()[1] != ")" else []
                take(")")
                pins[pin] = bits
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            self.cells[instance] = (master, pins)

    def bits_of(self, name):
        width = self.widths.get(name)
        if width is None:
            return [(name, None)]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [(name, i) for i in range(msb, lsb + step, step)]

    # connectivity
    def canonical(self, bit):
        seen = 0
        while bit in self.alias:
            bit = self.alias[bit]
            seen += 1
            if seen > 1000:
                raise SystemExit(f"cone_patch: assign loop at {bit}")
        return bit

    def pin_bits(self, master, pin, bits):
        """Names of the macro pins that a bus connection reaches, MSB first."""
        if len(bits) == 1:
            return [pin]
        pins = self.directions.get(master, {})
        indices = sorted((int(m.group(1)) for p in pins for m in [re.match(re.escape(pin) + r"\[(\d+)\]$", p)] if m),
                         reverse=True)
        if len(indices) != len(bits):
            raise SystemExit(f"cone_patch: {master}/{pin} has {len(indices)} bits in LEF, {len(bits)} connected")
        return [f"{pin}[{i}]" for i in indices]

    def direction(self, master, pin):
        pins = self.directions.get(master)
        if pins is None:
            raise SystemExit(f"cone_patch: no LEF for {master}")
        if pin not in pins:
            raise SystemExit(f"cone_patch: no pin {pin} on {master}")
        return pins[pin]

    def connect(self):
        self.driver = {}
        self.inputs = {}        # instance -> {pin bit: canonical net bit}
        self.outputs = {}       # instance -> {pin bit: canonical net bit}
        for instance, (master, pins) in self.cells.items():
            self.inputs[instance] = {}
            self.outputs[instance] = {}
            for pin, bits in pins.items():
                for name, bit in zip(self.pin_bits(master, pin, bits), bits):
                    bit = self.canonical(bit)
                    base = name.split("[")[0] if len(bits) > 1 else name
                    if self.direction(master, name if len(bits) > 1 else base) == "OUTPUT":
                        if bit in self.driver:
                            raise SystemExit(f"cone_patch: {bit} has two drivers")
                        self.driver[bit] = (instance, name)
                        self.outputs[instance][name] = bit
                    else:
                        self.inputs[instance][name] = bit
        for name, direction in self.ports.items():
            if direction == "input":
                for bit in self.bits_of(name):
                    self.driver[self.canonical(bit)] = ("port", bit)

    def is_sequential(self, instance):
        return bool(SEQUENTIAL.match(self.cells[instance][0]))


# LIBERTY FUNCTIONS
def read_liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
    names = sorted(inputs, key=len, reverse=True)
    return compile(expression, "<liberty>", "eval"), names


# SIMULATION
PATTERNS = 16384
MASK = (1 << PATTERNS) - 1


class Simulator:
    """Values of every net under random register, macro and port values."""

    def __init__(self, netlist, functions, known_leaves=None):
        self.netlist = netlist
        self.functions = functions
        self.known_leaves = known_leaves
        self.memo = {}
        self.fresh = {}
        self.compiled = {}

    def leaf_value(self, name):
        return random.Random(name).getrandbits(PATTERNS)

    def node(self, bit):
        bit = self.netlist.canonical(bit)
        if bit[0] == "const":
            return ("const", bit[1])
        driver = self.netlist.driver.get(bit)
        if driver is None:
            return ("undriven", bit)
        if driver[0] == "port":
            return ("port", driver[1])
        return ("cell",) + driver

    def of(self, bit):
        """Value of a net bit, and whether it depends on a leaf the old netlist lacks."""
        bit = self.netlist.canonical(bit)
        if bit in self.memo:
            return self.memo[bit], self.fresh[bit]
        node = self.node(bit)
        fresh = False
        if node[0] == "const":
            value = MASK if node[1] == "1" else 0
        elif node[0] == "undriven":
            value = 0
        elif node[0] == "port":
            value = self.leaf_value(f"port {node[1]}")
        elif self.netlist.is_sequential(node[1]):
            value = self.leaf_value(f"cell {node[1]} {node[2]}")
            fresh = self.known_leaves is not None and node[1] not in self.known_leaves
        else:
            instance, pin = node[1], node[2]
            master = self.netlist.cells[instance][0]
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise SystemExit(f"cone_patch: no Liberty function for {master}/{pin}")
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(function, self.netlist.inputs[instance])
            code, _ = self.compiled[key]
            values = {"MASK": MASK}
            for input_pin, input_bit in self.netlist.inputs[instance].items():
                values[input_pin], input_fresh = self.of(input_bit)
                fresh = fresh or input_fresh
            value = eval(code, {"__builtins__": {}}, values) & MASK
        self.memo[bit] = value
        self.fresh[bit] = fresh
        return value, fresh


def telling(value):
    """A value with enough ones and zeros to stand for one function."""
    ones = bin(value).count("1")
    return 16 <= ones <= PATTERNS - 16


# DATABASE
def read_database(path):
    """Instances, their masters and pin nets, and ports with their nets, as dumped by dump_db.tcl."""
    instances = {}
    ports = {}
    loads = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "inst":
                instances[words[1]] = {"master": words[2], "pins": {}}
            elif words[0] == "pin":
                instances[words[1]]["pins"][words[2]] = words[3]
                if words[4] == "INPUT":
                    loads[words[3]].append((words[1], words[2]))
            elif words[0] == "port":
                ports[words[1]] = words[2]
    return instances, ports, loads


def base_function(master):
    """Cell function without drive strength and threshold voltage."""
    return re.sub(r"x\d+[a-z0-9]*_ASAP7_75t_[A-Z]+$", "", re.sub(r"_ASAP7_75t_[A-Z]+$", "", master))



# SAT PROOFS
class Formula:
    """Liberty function as a tree: ("pin", name), ("const", 0/1), ("not", x), ("and"|"or"|"xor", [x...])."""

    TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_]*)|(?P<const>[01])|(?P<op>[!'*&+|^()]))")

    @classmethod
    def parse(cls, text):
        items = []
        position = 0
        while position < len(text):
            match = cls.TOKEN.match(text, position)
            if not match or match.end() == position:
                if text[position:].strip() == "":
                    break
                raise SystemExit(f"cone_patch: cannot read Liberty function {text!r}")
            position = match.end()
            items.append((match.lastgroup, match.group(match.lastgroup)))
        index = 0

        def peek():
            return items[index] if index < len(items) else (None, None)

        def take():
            nonlocal index
            index += 1
            return items[index - 1]

        def primary():
            kind, value = peek()
            if value == "!":
                take()
                return ("not", primary())
            if value == "(":
                take()
                node = either()
                if take()[1] != ")":
                    raise SystemExit(f"cone_patch: unbalanced Liberty function {text!r}")
                node_ = node
            elif kind == "name":
                take()
                node_ = ("pin", value)
            elif kind == "const":
                take()
                node_ = ("const", int(value))
            else:
                raise SystemExit(f"cone_patch: cannot read Liberty function {text!r}")
            while peek()[1] == "'":
                take()
                node_ = ("not", node_)
            return node_

        def product():
            terms = [primary()]
            while True:
                kind, value = peek()
                if value in ("*", "&"):
                    take()
                    terms.append(primary())
                elif kind in ("name", "const") or value in ("!", "("):
                    terms.append(primary())
                else:
                    break
            return terms[0] if len(terms) == 1 else ("and", terms)

        def exclusive():
            terms = [product()]
            while peek()[1] == "^":
                take()
                terms.append(product())
            return terms[0] if len(terms) == 1 else ("xor", terms)

        def either():
            terms = [exclusive()]
            while peek()[1] in ("+", "|"):
                take()
                terms.append(exclusive())
            return terms[0] if len(terms) == 1 else ("or", terms)

        tree = either()
        if index != len(items):
            raise SystemExit(f"cone_patch: trailing text in Liberty function {text!r}")
        return tree


class Cnf:
    """Tseitin clauses over both netlists, with shared leaves and structural hashing."""

    def __init__(self, functions):
        self.functions = functions
        self.count = 1
        self.clauses = [[1]]            # variable 1 is true
        self.true = 1
        self.leaves = {}
        self.nodes = {}
        self.memo = {}
        self.trees = {}

    def variable(self):
        self.count += 1
        return self.count

    def leaf(self, name):
        if name not in self.leaves:
            self.leaves[name] = self.variable()
        return self.leaves[name]

    def gate(self, kind, inputs):
        true, false = self.true, -self.true
        if kind == "and" or kind == "or":
            unit, zero = (true, false) if kind == "and" else (false, true)
            kept = set()
            for literal in inputs:
                if literal == zero:
                    return zero
                if literal == unit:
                    continue
                if -literal in kept:
                    return zero
                kept.add(literal)
            if not kept:
                return unit
            if len(kept) == 1:
                return next(iter(kept))
            key = (kind, tuple(sorted(kept)))
            if key in self.nodes:
                return self.nodes[key]
            output = self.variable()
            if kind == "and":
                for literal in kept:
                    self.clauses.append([-output, literal])
                self.clauses.append([output] + [-literal for literal in kept])
            else:
                for literal in kept:
                    self.clauses.append([output, -literal])
                self.clauses.append([-output] + list(kept))
            self.nodes[key] = output
            return output
        # xor, folded pairwise
        sign = 1
        kept = []
        for literal in inputs:
            if literal == true:
                sign = -sign
            elif literal != false:
                kept.append(literal)
        if not kept:
            return false if sign == 1 else true
        result = kept[0]
        for literal in kept[1:]:
            if literal == result:
                result = false
                continue
            if literal == -result:
                result = true
                continue
            if result in (true, false):
                result = literal if result == false else -literal
                continue
            first, second = sorted((abs(result), abs(literal)))
            flip = (result < 0) != (literal < 0)
            key = ("xor", first, second)
            if key not in self.nodes:
                output = self.variable()
                self.clauses += [[-output, first, second], [-output, -first, -second],
                                 [output, -first, second], [output, first, -second]]
                self.nodes[key] = output
            result = -self.nodes[key] if flip else self.nodes[key]
        return -result if sign == -1 else result

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise SystemExit(f"cone_patch: no Liberty function for {master}/{pin}")
            self.trees[key] = Formula.parse(function)
        return self.trees[key]

    def apply(self, tree, pins):
        kind = tree[0]
        if kind == "pin":
            if tree[1] not in pins:
                raise SystemExit(f"cone_patch: Liberty function names unconnected pin {tree[1]}")
            return pins[tree[1]]
        if kind == "const":
            return self.true if tree[1] else -self.true
        if kind == "not":
            return -self.apply(tree[1], pins)
        return self.gate(kind, [self.apply(child, pins) for child in tree[1]])

    def literal(self, simulator, bit):
        """Literal of a net bit, on the leaves that the simulator draws at random."""
        netlist = simulator.netlist
        stack = [netlist.canonical(bit)]
        while stack:
            current = stack[-1]
            key = (id(netlist), current)
            if key in self.memo:
                stack.pop()
                continue
            node = simulator.node(current)
            if node[0] == "const":
                self.memo[key] = self.true if node[1] == "1" else -self.true
            elif node[0] == "undriven":
                self.memo[key] = -self.true
            elif node[0] == "port":
                self.memo[key] = self.leaf(f"port {node[1]}")
            elif netlist.is_sequential(node[1]):
                self.memo[key] = self.leaf(f"cell {node[1]} {node[2]}")
            else:
                instance, pin = node[1], node[2]
                inputs = netlist.inputs[instance]
                waiting = [b for b in inputs.values() if (id(netlist), netlist.canonical(b)) not in self.memo]
                if waiting:
                    stack.extend(netlist.canonical(b) for b in waiting)
                    continue
                pins = {p: self.memo[(id(netlist), netlist.canonical(b))] for p, b in inputs.items()}
                self.memo[key] = self.apply(self.tree(netlist.cells[instance][0], pin), pins)
            stack.pop()
        return self.memo[(id(netlist), netlist.canonical(bit))]


class Prover:
    """Proves pairs of literals equal with an external SAT solver."""

    def __init__(self, cnf, solver, timeout, log):
        self.cnf = cnf
        self.solver = solver
        self.timeout = timeout
        self.log = log
        self.calls = 0

    def solve(self, extra):
        with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as handle:
            clauses = self.cnf.clauses + extra
            handle.write(f"p cnf {self.cnf.count} {len(clauses)}\n")
            for clause in clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")
            name = handle.name
        self.calls += 1
        started = time.time()
        try:
            result = subprocess.run([self.solver, "-dimacs", f"-T:{self.timeout}", name],
                                    capture_output=True, text=True)
        finally:
            os.unlink(name)
        lines = result.stdout.split("\n")
        self.log.append(f"sat call {self.calls}: {self.cnf.count} variables, {len(clauses)} clauses, "
                        f"{lines[0].strip() if lines else '?'} in {time.time() - started:.1f} s")
        if lines and lines[0].strip() == "s UNSATISFIABLE":
            return None
        if lines and lines[0].strip() == "s SATISFIABLE":
            model = set()
            for line in lines[1:]:
                if line.startswith("v "):
                    model.update(int(word) for word in line.split()[1:] if word != "0")
            return model
        return "undecided"

    def equal(self, pairs):
        """Indices of the pairs proved equal; the rest differ or are undecided."""
        proved = set()
        open_pairs = {}
        for index, (first, second) in enumerate(pairs):
            if first == second:
                proved.add(index)
            else:
                open_pairs[index] = (first, second)
        while open_pairs:
            miters = {index: self.cnf.gate("xor", [first, second]) for index, (first, second) in open_pairs.items()}
            constant = [index for index, miter in miters.items() if miter == -self.cnf.true]
            for index in constant:
                proved.add(index)
                del open_pairs[index]
            if not open_pairs:
                break
            model = self.solve([[miters[index] for index in open_pairs]])
            if model is None:
                proved.update(open_pairs)
                break
            if model == "undecided":
                self.log.append(f"sat: {len(open_pairs)} pairs undecided, taken as different")
                break

            def value(literal):
                return (abs(literal) in model) == (literal > 0)

            differing = [index for index in open_pairs if value(miters[index])]
            if not differing:
                raise SystemExit("cone_patch: SAT model distinguishes no pair")
            for index in differing:
                del open_pairs[index]
        return proved


# PATCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed design")
    parser.add_argument("--database", required=True, help="dump of the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="edits, one per line")
    parser.add_argument("--report", required=True)
    parser.add_argument("--solver", default="z3", help="SAT solver that reads DIMACS (z3 -dimacs)")
    parser.add_argument("--solver-timeout", type=int, default=600, help="seconds for each SAT call")
    arguments = parser.parse_args()

    directions = read_lef_pins(arguments.lef)
    functions = read_liberty_functions(arguments.liberty)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    old_registers = {i for i in old.cells if old.is_sequential(i)}
    old_values = Simulator(old, functions)
    new_values = Simulator(new, functions, known_leaves=old_registers)
    instances, ports, database_loads = read_database(arguments.database)

    # every net of the old netlist with a telling value, by that value
    old_nodes = defaultdict(list)
    for instance in old.cells:
        for pin, bit in old.outputs[instance].items():
            value = old_values.of(bit)[0]
            if telling(value):
                old_nodes[value].append((instance, pin))
    for name, direction in old.ports.items():
        if direction == "input":
            for bit in old.bits_of(name):
                value = old_values.of(bit)[0]
                if telling(value):
                    old_nodes[value].append(("port", bit))
    cnf = Cnf(functions)
    proof_log = []
    prover = Prover(cnf, arguments.solver, arguments.solver_timeout, proof_log)

    def old_literal(node):
        if node[0] == "port":
            return cnf.literal(old_values, node[1])
        return cnf.literal(old_values, old.outputs[node[0]][node[1]])

    # ENDPOINTS
    def differs(old_bit, new_bit):
        new_value, fresh = new_values.of(new_bit)
        return fresh or old_values.of(old_bit)[0] != new_value

    changed = []
    added = []
    agreeing = []
    for instance in sorted(new.cells):
        if not new.is_sequential(instance):
            continue
        if instance not in old.cells:
            added.append(instance)
            continue
        if base_function(new.cells[instance][0]) != base_function(old.cells[instance][0]):
            raise SystemExit(f"cone_patch: {instance} changed its cell")
        for pin, bit in sorted(new.inputs[instance].items()):
            old_bit = old.inputs[instance].get(pin)
            if old_bit is None or differs(old_bit, bit):
                changed.append((instance, pin, bit))
            else:
                agreeing.append(((instance, pin, bit), old_bit))
    removed = [i for i in old_registers if i not in new.cells]
    for name, direction in new.ports.items():
        if direction != "output":
            continue
        for bit in new.bits_of(name):
            if differs(old.canonical(bit), new.canonical(bit)):
                changed.append(("port", bit, new.canonical(bit)))
            else:
                agreeing.append((("port", bit, new.canonical(bit)), old.canonical(bit)))

    # Equal values on random patterns only propose an unchanged input.
    started = time.time()
    pairs = [(cnf.literal(new_values, entry[2]), cnf.literal(old_values, old_bit)) for entry, old_bit in agreeing]
    proved = prover.equal(pairs)
    unproved = [agreeing[index][0] for index in range(len(agreeing)) if index not in proved]
    changed += unproved
    proof_log.append(f"inputs: {len(agreeing)} agree on every pattern, {len(proved)} proved unchanged, "
                     f"{len(unproved)} changed after all, in {time.time() - started:.1f} s")
    for entry in unproved:
        proof_log.append(f"  changed although every pattern agreed: {entry[0]}/{entry[1]}")
    if removed:
        raise SystemExit(f"cone_patch: registers removed by the change: {' '.join(sorted(removed))}")

    # DATABASE NETS OF OLD NODES
    def port_net(bit):
        name = bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"
        net = ports.get(name)
        if net is None:
            raise SystemExit(f"cone_patch: port {name} not in the database")
        # Past the port buffer, so that the port keeps a single load.
        port_loads = database_loads.get(net, [])
        if len(port_loads) == 1:
            load_instance = instances[port_loads[0][0]]
            if BUFFER.match(load_instance["master"]):
                outputs = [n for p, n in load_instance["pins"].items() if p == "Y"]
                if outputs:
                    return outputs[0]
        return net

    def database_net(node):
        instance, pin = node
        if instance == "port":
            return port_net(pin)
        found = instances.get(instance)
        if found is None:
            return None
        if base_function(found["master"]) != base_function(old.cells[instance][0]):
            return None
        return found["pins"].get(pin)

    # COPY
    def clock_key(value):
        return hashlib.sha1(hex(value).encode()).hexdigest()[:16]

    def build(blacklist):
        edits = []
        matches = {}
        new_nets = {}
        created = {}
        counter = [0]
        copied_masters = defaultdict(int)

        def fresh(prefix):
            counter[0] += 1
            return f"eco_{prefix}_{counter[0]}"

        def resolve(bit):
            """The database net that carries a net bit of the new netlist."""
            bit = new.canonical(bit)
            if bit in new_nets:
                return new_nets[bit]
            value, is_fresh = new_values.of(bit)
            node = new_values.node(bit)
            if node[0] == "const":
                name = fresh("tie")
                master, pin = ("TIEHIx1_ASAP7_75t_R", "H") if node[1] == "1" else ("TIELOx1_ASAP7_75t_R", "L")
                net = fresh("net")
                edits.append(("cell", name, master, "constant"))
                edits.append(("net", net))
                edits.append(("connect", name, pin, net))
                copied_masters[master] += 1
                new_nets[bit] = net
                return net
            if node[0] == "undriven":
                raise SystemExit(f"cone_patch: undriven net {bit} in a changed cone")
            if not is_fresh and telling(value):
                for candidate in old_nodes.get(value, ()):
                    if (bit, candidate) in blacklist:
                        continue
                    net = database_net(candidate)
                    if net is not None:
                        matches[bit] = candidate
                        new_nets[bit] = net
                        return net
            if node[0] == "port":
                net = port_net(node[1])
                new_nets[bit] = net
                return net
            instance, pin = node[1], node[2]
            if new.is_sequential(instance):
                if instance not in added:
                    # an old register: its output net in the database
                    net = instances[instance]["pins"].get(pin)
                    if net is None:
                        raise SystemExit(f"cone_patch: {instance}/{pin} has no net in the database")
                    new_nets[bit] = net
                    return net
                net = fresh("net")
                new_nets[bit] = net
                edits.append(("net", net))
                edits.append(("connect", instance, pin, net))
                return net
            master = new.cells[instance][0]
            if BUFFER.match(master) and len(new.inputs[instance]) == 1:
                net = resolve(next(iter(new.inputs[instance].values())))
                new_nets[bit] = net
                return net
            if instance not in created:
                name = fresh("cell")
                created[instance] = name
                copied_masters[master] += 1
                edits.append(("cell", name, master, instance))
                for output_pin, output_bit in new.outputs[instance].items():
                    net = fresh("net")
                    new_nets[output_bit] = net
                    edits.append(("net", net))
                    edits.append(("connect", name, output_pin, net))
                for input_pin, input_bit in sorted(new.inputs[instance].items()):
                    edits.append(("connect", name, input_pin, resolve(input_bit)))
            return new_nets[bit]

        # NEW REGISTERS
        clock_roots = {}
        for instance in added:
            master = new.cells[instance][0]
            edits.append(("register", instance, master))
        for instance in added:
            for pin, bit in sorted(new.inputs[instance].items()):
                if pin == "CLK":
                    value, is_fresh = new_values.of(bit)
                    root = old_nodes[value][0] if old_nodes.get(value) else None
                    if root is None or is_fresh:
                        raise SystemExit(f"cone_patch: clock of {instance} is not a clock of the frozen netlist")
                    clock_roots[instance] = root
                    edits.append(("clock", instance, pin, clock_key(value)))
                    continue
                edits.append(("connect", instance, pin, resolve(bit)))

        # CHANGED INPUTS
        for entry in changed:
            if entry[0] == "port":
                raise SystemExit(f"cone_patch: output port {entry[1]} changed; not supported")
            instance, pin, bit = entry
            if pin == "CLK" or new.cells[instance][0].startswith("ICG") and pin == "CLK":
                raise SystemExit(f"cone_patch: clock of {instance} changed; not supported")
            edits.append(("reconnect", instance, pin, resolve(bit)))

        # siblings for each clock: old registers on the same clock net
        siblings = defaultdict(list)
        wanted = {e[3] for e in edits if e[0] == "clock"}
        for instance in old.cells:
            if not old.is_sequential(instance) or instance in removed:
                continue
            bit = old.inputs[instance].get("CLK")
            if bit is None:
                continue
            digest = clock_key(old_values.of(bit)[0])
            if digest in wanted and old.cells[instance][0].startswith("DFF"):
                siblings[digest].append(instance)

        return edits, new_nets, created, copied_masters, clock_roots, siblings, matches

    # A net of the old netlist stands in for a new one only once proved equal.
    blacklist = set()
    for round_number in range(1, 20):
        edits, new_nets, created, copied_masters, clock_roots, siblings, matches = build(blacklist)
        started = time.time()
        candidates = sorted(matches.items(), key=str)
        pairs = [(cnf.literal(new_values, bit), old_literal(node)) for bit, node in candidates]
        proved = prover.equal(pairs)
        refused = [candidates[index] for index in range(len(candidates)) if index not in proved]
        proof_log.append(f"round {round_number}: {len(candidates)} nets matched by value, {len(refused)} refused, "
                         f"{len(created)} cells copied, in {time.time() - started:.1f} s")
        for bit, node in refused:
            proof_log.append(f"  refused: new {bit} as old {node[0]}/{node[1]}")
        if not refused:
            break
        blacklist.update(refused)
    else:
        raise SystemExit("cone_patch: matches still refused after 19 rounds")

    with open(arguments.out, "w") as handle:
        for edit in edits:
            handle.write("\t".join(edit) + "\n")
        for digest, names in sorted(siblings.items()):
            for name in names:
                handle.write(f"sibling\t{digest}\t{name}\n")

    with open(arguments.report, "w") as handle:
        handle.write(f"registers added: {len(added)}\n")
        for instance in added:
            handle.write(f"  {instance} {new.cells[instance][0]} clock {clock_roots[instance][0]}/{clock_roots[instance][1]}\n")
        handle.write(f"register inputs changed: {len(changed)}\n")
        for entry in changed:
            handle.write(f"  {entry[0]}/{entry[1]}\n")
        handle.write(f"cells copied from the new netlist: {len(created)}\n")
        for master, count in sorted(copied_masters.items()):
            handle.write(f"  {master} {count}\n")
        reused = sum(1 for bit, net in new_nets.items() if not net.startswith("eco_"))
        handle.write(f"nets taken from the database: {reused}\n")
        handle.write(f"proofs: {prover.calls} SAT calls\n")
        for line in proof_log:
            handle.write(f"  {line}\n")
        for digest, names in sorted(siblings.items()):
            handle.write(f"clock {digest[:12]}: {len(names)} registers of the frozen netlist\n")
    print(open(arguments.report).read())


if __name__ == "__main__":
    main()
