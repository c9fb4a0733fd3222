import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$")
MODULE = re.compile(r"^\s*module\s+(\w+)")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.cells = []
        self.assigns = []
        with open(path) as file:
            text = re.sub(r"//[^\n]*", "", file.read())
        for statement in text.split(";"):
            module = MODULE.match(statement)
            if module:
                self.module = module.group(1)
                continue
            port = PORT.match(statement)
            if port:
                direction, msb, lsb, name = port.groups()
                bits = None if msb is None else (int(msb), int(lsb))
                self.ports[name] = (direction, bits)
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.assigns.append(assign.groups())
                continue
            instance = STATEMENT.match(statement)
            if not instance or instance.group(1) in ("module", "input", "output", "wire"):
                continue
            cell, name, body = instance.groups()
            self.cells.append((cell, name, dict(CONNECTION.findall(body))))

    def chain_count(self):
        direction, bits = self.ports.get("scan_in", (None, None))
        return bits[0] - bits[1] + 1 if bits else 0

    def bit_pins(self, pin, value):
        # A bus pin of a partition instance is connected by a concatenation,
        # most significant bit first for a [msb:lsb] port.
        direction, bits = self.ports[pin]
        if bits is None:
            return {pin: value}
        nets = [net.strip() for net in value.strip("{} \n").split(",")]
        msb, lsb = bits
        step = -1 if msb >= lsb else 1
        indices = range(msb, lsb + step, step)
        if len(nets) != len(indices):
            raise ValueError(f"pin {pin} of {self.module} takes {len(indices)} nets, not {len(nets)}")
        return {f"{pin}[{index}]": net for index, net in zip(indices, nets)}


class Chain:
    def __init__(self):
        self.own = 0
        self.length = 0
        self.inversions = 0
        self.crossings = []

    def describe(self):
        parts = [f"{self.own} own"] if self.own or not self.crossings else []
        parts += [f"{instance} chain {sub} ({length})" for instance, sub, length in self.crossings]
        parity = "inverting" if self.inversions % 2 else "not inverting"
        return f"{self.length} flip-flops: {', '.join(parts)}, {parity}"


def drivers_of(netlist, partitions):
    drivers = {}
    for cell, name, pins in netlist.cells:
        if cell in partitions:
            partition = partitions[cell].netlist
            bits = {}
            for pin, value in pins.items():
                bits.update(partition.bit_pins(pin, value))
            for pin, net in bits.items():
                if partition.ports[pin.split("[")[0]][0] == "output" and net:
                    drivers[net] = (cell, name, pin, bits)
            continue
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (cell, name, pin, pins)
    for target, source in netlist.assigns:
        drivers[target] = ("assign", target, "", {"A": source})
    return drivers


def trace(index, drivers, partitions, limit):
    start = f"scan_in[{index}]"
    net = f"scan_out[{index}]"
    chain = Chain()
    for _ in range(limit):
        if net == start:
            return chain
        if net.startswith("scan_in["):
            raise ValueError(f"chain {index} starts at {net}")
        if net not in drivers:
            raise ValueError(f"chain {index}: net {net} has no driver")
        cell, name, pin, pins = drivers[net]
        if cell in partitions:
            sub = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if not sub:
                raise ValueError(f"chain {index} passes through pin {pin} of {name}")
            sub = int(sub.group(1))
            inner = partitions[cell].chains[sub]
            chain.length += inner.length
            chain.inversions += inner.inversions
            chain.crossings.insert(0, (name, sub, inner.length))
            net = pins.get(f"scan_in[{sub}]", "")
        elif cell.startswith("SDFH"):
            chain.own += 1
            chain.length += 1
            chain.inversions += 1
            net = pins.get("SI", "")
        elif cell == "assign" or re.match(r"(BUF|HB)\w*_ASAP7", cell):
            net = pins.get("A", "")
        elif cell.startswith("INVx"):
            chain.inversions += 1
            net = pins.get("A", "")
        else:
            raise ValueError(f"chain {index} passes through {cell} {name}")
    raise ValueError(f"chain {index} does not end at {start}")


class Level:
    def __init__(self, netlist, partitions):
        self.netlist = netlist
        self.problems = []
        drivers = drivers_of(netlist, partitions)
        count = netlist.chain_count()
        self.chains = [trace(index, drivers, partitions, len(netlist.cells) + 1) for index in range(count)]
        cells = [cell for cell, _, _ in netlist.cells]

        # OWN FLIP-FLOPS
        # The stitch splits the level's own scan flip-flops evenly over the
        # chains that start at its free ports, the remainder to the first of
        # them. Chains through a partition carry none of them.
        scan_flops = sum(cell.startswith("SDFH") for cell in cells)
        own_chains = [chain for chain in self.chains if not chain.crossings]
        expected = [scan_flops // len(own_chains) + (position < scan_flops % len(own_chains))
                    for position in range(len(own_chains))] if own_chains else []
        found = [chain.own for chain in own_chains]
        if found != expected:
            self.problems.append(f"{netlist.module}: own chain lengths {found} differ from the even split "
                                 f"{expected} of {scan_flops} scan flip-flops")
        if any(chain.own for chain in self.chains if chain.crossings):
            self.problems.append(f"{netlist.module}: a chain through a partition holds own flip-flops")
        plain_flops = sum(cell.startswith("DFFHQN") for cell in cells)
        if plain_flops:
            self.problems.append(f"{netlist.module}: {plain_flops} flip-flops without scan")

        # PARTITION CHAINS
        # Every chain of every partition instance is passed exactly once.
        wanted = sorted((name, sub) for cell, name, _ in netlist.cells if cell in partitions
                        for sub in range(len(partitions[cell].chains)))
        passed = sorted((name, sub) for chain in self.chains for name, sub, _ in chain.crossings)
        if passed != wanted:
            missing = sorted(set(wanted) - set(passed))
            self.problems.append(f"{netlist.module}: partition chains passed {len(passed)} times, "
                                 f"{len(wanted)} expected, not passed {missing[:8]}")


def main():
    if len(sys.argv) < 3:
        print("usage: scan_chains.py NETLIST ARGUMENTS [PARTITION_NETLIST...]")
        return 1
    path, arguments = sys.argv[1], sys.argv[2]

    partitions = {}
    try:
        for partition_path in sys.argv[3:]:
            partition = Level(Netlist(partition_path), {})
            if not partition.chains:
                raise ValueError(f"{partition_path} has no scan_in port")
            for index, chain in enumerate(partition.chains):
                print(f"{partition.netlist.module} chain {index}: {chain.describe()}")
            partitions[partition.netlist.module] = partition
        netlist = Netlist(path)
        if not netlist.chain_count():
            raise ValueError(f"{path} has no scan_in port")
        level = Level(netlist, partitions)
    except ValueError as error:
        print(error)
        return 1

    for index, chain in enumerate(level.chains):
        print(f"chain {index}: {chain.describe()}")
    problems = [problem for partition in partitions.values() for problem in partition.problems]
    problems += level.problems
    for problem in problems:
        print(problem)

    with open(arguments, "w") as file:
        for index, chain in enumerate(level.chains):
            file.write(f"+length{index}={chain.length} +invert{index}={chain.inversions % 2}\n")
    print(f"lengths {','.join(str(chain.length) for chain in level.chains)}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
