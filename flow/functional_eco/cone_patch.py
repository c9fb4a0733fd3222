#!/usr/bin/env python3
"""Netlist patch of a functional ECO.

Compares the synthesized netlists before and after an RTL change, finds the
register, macro and port inputs whose function changed, and writes the edits
that bring the routed database to the new function. Logic that the old
netlist already has is taken from the database; the rest is copied from the
new netlist.

Both netlists are simulated on the same random values at registers, macros
and ports, named alike in both. An input changed if its values differ or if
it depends on a register that only the new netlist has. Synthesis
restructures logic that the change never reached, so nets are matched by
their values, not by their gates. A rare function (a wide decode, say) gives
too few ones to tell apart from another and is copied rather than matched.
The proof of the result against the new netlist is the sign-off's
equivalence check.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys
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
    old_nodes = {}
    for instance in old.cells:
        for pin, bit in old.outputs[instance].items():
            value = old_values.of(bit)[0]
            if telling(value):
                old_nodes.setdefault(value, (instance, pin))
    for name, direction in old.ports.items():
        if direction == "input":
            for bit in old.bits_of(name):
                value = old_values.of(bit)[0]
                if telling(value):
                    old_nodes.setdefault(value, ("port", bit))

    # ENDPOINTS
    def differs(old_bit, new_bit):
        new_value, fresh = new_values.of(new_bit)
        return fresh or old_values.of(old_bit)[0] != new_value

    changed = []
    added = []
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
    removed = [i for i in old_registers if i not in new.cells]
    for name, direction in new.ports.items():
        if direction != "output":
            continue
        for bit in new.bits_of(name):
            if differs(old.canonical(bit), new.canonical(bit)):
                changed.append(("port", bit, new.canonical(bit)))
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

    edits = []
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
        if not is_fresh and telling(value) and value in old_nodes:
            net = database_net(old_nodes[value])
            if net is not None:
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
                root = old_nodes.get(value)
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
        for digest, names in sorted(siblings.items()):
            handle.write(f"clock {digest[:12]}: {len(names)} registers of the frozen netlist\n")
    print(open(arguments.report).read())


if __name__ == "__main__":
    main()
