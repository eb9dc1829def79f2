#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import deque
from pathlib import Path

# chain numbers of the partitions at the top, as the interface fixes them
PARTITIONS = {
    "parser_lane": [("u_lane0", 0), ("u_lane1", 16), ("u_lane2", 32), ("u_lane3", 48)],
    "parser_merge": [("u_merge", 64)],
}
TOP = "parser"
TOP_CHAINS = range(72, 80)
SCAN_WIDTH = 80
LONGEST = 1600
# spare cells and their tie cells, placed under this name prefix
SPARE = "spare_"

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DHL|DLL)")


class CheckError(Exception):
    pass


# netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def point_name(point):
    if point is None:
        return "nothing"
    instance, pin = point
    return f"port {pin}" if instance == "" else f"{instance}/{pin}"


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


class Netlist:
    """One flat module: its ports, its instances and the nets between them."""

    def __init__(self, path, module=None):
        self.path = Path(path)
        self.module = None
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = {}
        self.connections = {}
        self.aliases = []
        if not self.path.is_file():
            raise CheckError(f"netlist {path} does not exist")
        text = self.path.read_text()
        self.sha256 = hashlib.sha256(text.encode()).hexdigest()
        self._parse(text, module)
        self.drivers = None

    def _parse(self, text, wanted):
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self._tokens = tokens
        position = 0
        found = False
        while position < len(tokens):
            if tokens[position] != "module":
                raise CheckError(f"{self.path}: unparsed text near '{' '.join(tokens[position:position + 6])}'")
            name = self._name(tokens[position + 1])
            end = tokens.index("endmodule", position)
            if wanted is None or name == wanted:
                if found:
                    raise CheckError(f"{self.path}: more than one module to read")
                self.module = name
                self._module(position + 2, end)
                found = True
            position = end + 1
        del self._tokens
        if not found:
            raise CheckError(f"{self.path}: no module {wanted or ''}".rstrip())

    @staticmethod
    def _name(token):
        return token[1:] if token.startswith("\\") else token

    def _statement_end(self, position):
        return self._tokens.index(";", position)

    def _module(self, position, end):
        tokens = self._tokens
        if tokens[position] != "(":
            raise CheckError(f"{self.path}: module {self.module} has no port list")
        close = tokens.index(")", position)
        self.port_order = [self._name(token) for token in tokens[position + 1:close] if token != ","]
        position = self._statement_end(close) + 1
        while position < end:
            head = tokens[position]
            stop = self._statement_end(position)
            if head in ("input", "output", "inout", "wire"):
                self._declaration(tokens[position:stop])
            elif head == "assign":
                self._assign(tokens[position + 1:stop])
            else:
                self._instance(tokens[position:stop])
            position = stop + 1

    def _range(self, tokens):
        if tokens and tokens[0] == "[":
            if len(tokens) < 5 or tokens[2] != ":" or tokens[4] != "]":
                raise CheckError(f"{self.path}: unparsed range {' '.join(tokens[:5])}")
            return (int(tokens[1]), int(tokens[3])), tokens[5:]
        return None, tokens

    def _declaration(self, tokens):
        kind = tokens[0]
        bounds, rest = self._range(tokens[1:])
        names = [self._name(token) for token in rest if token != ","]
        for name in names:
            if bounds is not None:
                self.vectors[name] = bounds
            if kind != "wire":
                self.ports[name] = kind

    def vector_bits(self, name):
        bounds = self.vectors.get(name)
        if bounds is None:
            return [(name, None)]
        high, low = bounds
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]

    def _expression(self, tokens):
        """Return the bits of a connection, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            if tokens[-1] != "}":
                raise CheckError(f"{self.path}: unparsed concatenation {' '.join(tokens[:8])}")
            bits = []
            item = []
            for token in tokens[1:-1] + [","]:
                if token == ",":
                    bits.extend(self._expression(item))
                    item = []
                else:
                    item.append(token)
            return bits
        if "'" in tokens[0] and len(tokens) == 1:
            match = re.fullmatch(r"(\d+)'[sS]?([bBoOdDhH])(\w+)", tokens[0])
            if match is None:
                raise CheckError(f"{self.path}: unparsed constant {tokens[0]}")
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
            return [("'const", (value >> index) & 1) for index in range(width - 1, -1, -1)]
        name = self._name(tokens[0])
        if len(tokens) == 1:
            return self.vector_bits(name)
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return [(name, int(tokens[2]))]
        if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        raise CheckError(f"{self.path}: unparsed net {' '.join(tokens)}")

    def _assign(self, tokens):
        if "=" not in tokens:
            raise CheckError(f"{self.path}: unparsed assign {' '.join(tokens)}")
        split = tokens.index("=")
        left = self._expression(tokens[:split])
        right = self._expression(tokens[split + 1:])
        if len(left) != len(right):
            raise CheckError(f"{self.path}: assign of unequal widths {' '.join(tokens)}")
        self.aliases.extend(zip(left, right))

    def _instance(self, tokens):
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise CheckError(f"{self.path}: unparsed statement {' '.join(tokens[:8])}")
        master, name = tokens[0], self._name(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise CheckError(f"{self.path}: {name}: unparsed connection {' '.join(tokens[position:position + 6])}")
            pin = tokens[position + 1]
            depth = 0
            close = position + 2
            while True:
                if tokens[close] == "(":
                    depth += 1
                elif tokens[close] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                close += 1
            pins[pin] = self._expression(tokens[position + 3:close])
            position = close + 1
        if name in self.instances:
            raise CheckError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = master
        self.connections[name] = pins

    def port_bits(self):
        """Return {port bit name: direction} of the module."""
        bits = {}
        for name in self.port_order:
            if name not in self.ports:
                raise CheckError(f"{self.path}: port {name} has no direction")
            for bit in self.vector_bits(name):
                bits[bit_name(bit)] = self.ports[name]
        return bits

    def connect(self, library):
        """Resolve pin directions and index the nets' drivers and loads."""
        unknown = sorted({master for master in self.instances.values() if master not in library})
        if unknown:
            raise CheckError(f"{self.path}: no pin directions for {', '.join(unknown[:5])}")
        canonical = {}

        def find(bit):
            while bit in canonical:
                bit = canonical[bit]
            return bit

        for left, right in self.aliases:
            if right[0] == "'const":
                continue
            left, right = find(left), find(right)
            if left != right:
                canonical[right] = left
        self.canonical = find
        self.drivers = {}
        self.loads = {}
        self.pin_nets = {}
        for name, master in self.instances.items():
            directions = library[master]
            nets = {}
            for pin, bits in self.connections[name].items():
                if len(bits) == 1 and pin in directions:
                    names = [pin]
                else:
                    names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                for pin_bit, net in zip(names, bits):
                    direction = directions.get(pin_bit)
                    if direction is None:
                        raise CheckError(f"{self.path}: {master} has no pin {pin_bit} ({name})")
                    if net[0] == "'const":
                        continue
                    net = find(net)
                    nets[pin_bit] = net
                    if direction == "output":
                        if net in self.drivers:
                            raise CheckError(f"{self.path}: net {bit_name(net)} has two drivers")
                        self.drivers[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
            self.pin_nets[name] = nets
        for port, direction in self.ports.items():
            for bit in self.vector_bits(port):
                net = find(bit)
                if direction == "input":
                    if net in self.drivers:
                        raise CheckError(f"{self.path}: input {bit_name(bit)} meets the driver {point_name(self.drivers[net])}")
                    self.drivers[net] = ("", bit_name(bit))
                else:
                    self.loads.setdefault(net, []).append(("", bit_name(bit)))


def read_lef(paths):
    """Return {macro: {"class", "size", "pins": {pin: (direction, use, layers)}, "obstruction"}}."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        section = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": None, "size": None, "pins": {}, "obstruction": False}
                    macros[words[1]] = macro
                    section = None
                elif macro is None:
                    continue
                elif words[0] == "PIN" and section is None:
                    pin = [None, "SIGNAL", set()]
                    macro["pins"][words[1]] = pin
                    section = "pin"
                elif words[0] == "OBS" and section is None:
                    macro["obstruction"] = True
                    section = "obs"
                elif words[0] == "END" and len(words) == 1 and section == "obs":
                    section = None
                elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] in macro["pins"]:
                    section = None
                elif words[0] == "CLASS" and section is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE" and section is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif section == "pin" and words[0] == "DIRECTION":
                    pin[0] = words[1].lower()
                elif section == "pin" and words[0] == "USE":
                    pin[1] = words[1]
                elif section == "pin" and words[0] == "LAYER":
                    pin[2].add(words[1])
    return macros


def cell_library(lef_dir, macros=()):
    """Return {master: {pin: direction}} of the kit's cells and the given macros."""
    lef_dir = Path(lef_dir)
    paths = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef")) + [lef_dir / f"{macro}.lef" for macro in macros]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing or not paths:
        raise CheckError(f"no LEF {' '.join(missing) or 'of the cells in ' + str(lef_dir)}")
    library = {}
    for name, macro in read_lef(paths).items():
        library[name] = {pin: entry[0] or "input" for pin, entry in macro["pins"].items()
                         if entry[1] not in ("POWER", "GROUND")}
    return library


def add_level(library, netlist):
    """Let a partition's netlist stand for its cell in the top."""
    library[netlist.module] = netlist.port_bits()


def is_sequential(library, master, blocks):
    return master in blocks or "CLK" in library[master]


def sources(netlist, library, blocks, nets):
    """Return the fan-in cone's start points of the nets: (instance, pin), ("", port)."""
    found = set()
    seen = set()
    queue = deque(nets)
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            continue
        instance, pin = driver
        if instance == "" or is_sequential(library, netlist.instances[instance], blocks):
            found.add(driver)
            continue
        for input_pin, input_net in netlist.pin_nets[instance].items():
            if library[netlist.instances[instance]][input_pin] != "output":
                queue.append(input_net)
    return found


def sinks(netlist, library, blocks, nets):
    """Return the fan-out cone's end points of the nets: (instance, pin), ("", port)."""
    found = set()
    seen = set()
    queue = deque(nets)
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance == "" or is_sequential(library, netlist.instances[instance], blocks):
                found.add((instance, pin))
                continue
            for output_pin, output_net in netlist.pin_nets[instance].items():
                if library[netlist.instances[instance]][output_pin] == "output":
                    queue.append(output_net)
    return found


def config_macros(flow, level):
    """Return the macros that the level's flow settings name."""
    path = Path(flow) / level / "config.mk"
    if not path.is_file():
        raise CheckError(f"no flow settings {path}")
    match = re.search(r"^\s*export\s+MACROS\s*[:?]?=\s*(.*)$", path.read_text(), re.M)
    if match is None:
        raise CheckError(f"{path} names no MACROS")
    return match.group(1).split()


def walk_back(netlist, net):
    """Follow a net back through buffers and inverters: (driver, inverted)."""
    inverted = 0
    for _ in range(10000):
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "":
            return driver, inverted
        master = netlist.instances[driver[0]]
        if not (BUFFER.match(master) or INVERTER.match(master)):
            return driver, inverted
        inverted ^= 1 if INVERTER.match(master) else 0
        net = netlist.pin_nets[driver[0]].get("A")
    raise CheckError(f"{netlist.path}: a loop of buffers at {bit_name(net)}")


def trace_chain(netlist, library, port):
    """Trace chain PORT from scan_out back to scan_in: ([(flop, inverted at SI)], latches, inverted at scan_out)."""
    hops = []
    net = netlist.canonical(("scan_out", port))
    while True:
        driver, inverted = walk_back(netlist, net)
        if inverted:
            hops.append(("inverter", None, 1))
        if driver is None:
            raise CheckError(f"chain {port}: net {bit_name(net)} has no driver")
        instance, pin = driver
        if instance == "":
            if pin != f"scan_in[{port}]":
                raise CheckError(f"chain {port} starts at port {pin}, not at scan_in[{port}]")
            break
        master = netlist.instances[instance]
        pins = netlist.pin_nets[instance]
        if "SI" in library[master]:
            if pin not in ("Q", "QN"):
                raise CheckError(f"chain {port} leaves {instance} ({master}) on pin {pin}")
            hops.append(("flop", instance, 1 if pin == "QN" else 0))
            net = pins.get("SI")
        elif LATCH.match(master):
            hops.append(("latch", instance, 0))
            net = pins.get("D")
        else:
            raise CheckError(f"chain {port} passes through {instance} ({master}) on pin {pin}")
        if net is None:
            raise CheckError(f"chain {port}: {instance} has an open scan input")
        if len(hops) > 100000:
            raise CheckError(f"chain {port} does not reach scan_in")
    flops = []
    latches = []
    parity = 0
    for kind, instance, inverts in reversed(hops):
        if kind == "flop":
            flops.append((instance, parity))
        elif kind == "latch":
            latches.append(instance)
        parity ^= inverts
    return flops, latches, parity


def read_chain_list(path):
    """Return ({chain: [(instance, inverted)]}, {chain: inverted at scan_out}, generator line)."""
    if not path.is_file():
        raise CheckError(f"chain list {path} does not exist")
    chains = {}
    outputs = {}
    header = None
    generator = ""
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            generator = generator or re.sub(r",\s*do not edit\s*$", "", line.lstrip("# ").strip())
            continue
        cells = line.split("\t")
        if header is None:
            header = cells
            if header[:4] != ["instance", "chain", "position", "inverted"]:
                raise CheckError(f"{path}:{number}: header {header} is not instance, chain, position, inverted")
            continue
        try:
            instance, chain, position, inverted = cells[0].replace("\\", ""), int(cells[1]), int(cells[2]), int(cells[3])
        except (IndexError, ValueError):
            raise CheckError(f"{path}:{number}: unparsed row {line!r}")
        rows.append((chain, position, instance, inverted, number))
    if not rows:
        raise CheckError(f"{path} has no rows")
    for chain, position, instance, inverted, number in sorted(rows):
        members = chains.setdefault(chain, [])
        if chain in outputs:
            raise CheckError(f"{path}:{number}: chain {chain} goes on after its scan_out row")
        if position != len(members):
            raise CheckError(f"{path}:{number}: chain {chain} position {position} should be {len(members)}")
        if instance == f"scan_out[{chain}]":
            outputs[chain] = inverted
        else:
            members.append((instance, inverted))
    for chain in chains:
        if chain not in outputs:
            raise CheckError(f"{path}: chain {chain} has no scan_out row")
    return chains, outputs, generator


def check_level(level, netlist, library, chain_list, expected):
    """Compare a level's chain list with its netlist: (problems, {chain: facts}, [spare flops])."""
    problems = []
    listed, listed_outputs, _ = chain_list
    for chain, members in sorted(listed.items()):
        for position, (instance, _) in enumerate(members):
            if instance.startswith(SPARE):
                problems.append(f"spare flop {instance} is listed on chain {chain} at position {position}")
    if sorted(listed) != list(expected):
        problems.append(f"chains {sorted(listed)} in the list, {expected.start} to {expected.stop - 1} expected")
    width = len(netlist.vector_bits("scan_in"))
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        problems.append("the netlist has no scan_in or scan_out port")
        return problems, {}, []
    if level != TOP and width != len(expected):
        problems.append(f"scan_in is {width} bits wide, {len(expected)} chains expected")
    facts = {}
    on_chain = {}
    for chain in expected:
        try:
            flops, latches, parity = trace_chain(netlist, library, chain)
        except CheckError as error:
            problems.append(str(error))
            continue
        facts[chain] = {"length": len(flops), "inverted": parity, "latches": len(latches),
                        "first": flops[0][0] if flops else "", "last": flops[-1][0] if flops else ""}
        for instance, _ in flops:
            if instance in on_chain:
                problems.append(f"{instance} is on chains {on_chain[instance]} and {chain}")
            if instance.startswith(SPARE):
                problems.append(f"spare flop {instance} is on chain {chain}")
            on_chain[instance] = chain
        if len(flops) > LONGEST:
            problems.append(f"chain {chain} has {len(flops)} flops, more than {LONGEST}")
        members = listed.get(chain)
        if members is None:
            continue
        if len(members) != len(flops):
            problems.append(f"chain {chain} has {len(members)} flops in the list and {len(flops)} in the netlist")
        for position, (row, traced) in enumerate(zip(members, flops)):
            if row[0] != traced[0]:
                problems.append(f"chain {chain} position {position} is {row[0]} in the list and {traced[0]} in the netlist")
                break
            if row[1] != traced[1]:
                problems.append(f"chain {chain} position {position} ({row[0]}) is listed inverted {row[1]}, "
                                f"the netlist inverts {traced[1]}")
                break
        if listed_outputs.get(chain) != parity:
            problems.append(f"chain {chain} scan_out is listed inverted {listed_outputs.get(chain)}, the netlist inverts {parity}")
    scan_flops = [name for name, master in netlist.instances.items()
                  if "SI" in library[master] and not name.startswith(SPARE)]
    off = [name for name in scan_flops if name not in on_chain]
    if off:
        problems.append(f"{len(off)} of {len(scan_flops)} scan flops are on no chain, {off[0]} among them")
    spares = sorted(name for name, master in netlist.instances.items()
                    if name.startswith(SPARE) and "CLK" in library[master] and name not in on_chain)
    return problems, facts, spares


def check_top_ports(top, library):
    """Trace every partition chain's ports through the top: (problems, {top chain: facts})."""
    problems = []
    facts = {}
    for port in ("scan_in", "scan_out"):
        width = len(top.vector_bits(port)) if port in top.ports else 0
        if width != SCAN_WIDTH:
            problems.append(f"{port} of {top.module} is {width} bits wide, {SCAN_WIDTH} expected")
    for partition, instances in PARTITIONS.items():
        for instance, first in instances:
            if top.instances.get(instance) != partition:
                problems.append(f"{top.module} has no {partition} instance {instance}")
                continue
            pins = top.pin_nets[instance]
            chains = sorted(int(name[8:-1]) for name in pins if name.startswith("scan_in["))
            for chain in chains:
                bit = first + chain
                driver, inverted_in = walk_back(top, pins[f"scan_in[{chain}]"])
                if driver != ("", f"scan_in[{bit}]"):
                    problems.append(f"{instance}/scan_in[{chain}] is driven from {point_name(driver)}, not from port scan_in[{bit}]")
                    continue
                driver, inverted_out = walk_back(top, top.canonical(("scan_out", bit)))
                if driver != (instance, f"scan_out[{chain}]"):
                    problems.append(f"port scan_out[{bit}] is driven from {point_name(driver)}, not from {instance}/scan_out[{chain}]")
                    continue
                facts[bit] = {"partition": partition, "instance": instance, "chain": chain,
                              "inverted": inverted_in ^ inverted_out}
            if len(chains) != {"parser_lane": 16, "parser_merge": 8}[partition]:
                problems.append(f"{instance} has {len(chains)} scan inputs")
    return problems, facts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, metavar="LEVEL=PATH")
    parser.add_argument("--chains", required=True, type=Path, help="folder of LEVEL.chains.tsv")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--flow", default="flow", help="folder of the levels' flow settings")
    parser.add_argument("--summary", type=Path, help="write the chains at the top's ports to this file")
    args = parser.parse_args()

    netlists = {}
    problems = []
    try:
        for entry in args.netlist:
            level, _, path = entry.partition("=")
            netlists[level] = Netlist(path, level)
        macros = sorted({macro for level in netlists for macro in config_macros(args.flow, level)})
        library = cell_library(args.lef_dir, macros)
        for level in PARTITIONS:
            if level in netlists:
                add_level(library, netlists[level])
        for netlist in netlists.values():
            netlist.connect(library)
    except CheckError as error:
        print(f"scan-list FAIL: {error}")
        return 1

    expected = {"parser_lane": range(16), "parser_merge": range(8), TOP: TOP_CHAINS}
    level_facts = {}
    level_spares = {}
    lists = {}
    for level in expected:
        if level not in netlists:
            problems.append(f"no netlist of {level}, so its chains are unchecked")
            print(f"scan-list FAIL: {problems[-1]}")
    for level, netlist in netlists.items():
        if level not in expected:
            problems.append(f"{level}: no chain numbers known for this level")
            continue
        try:
            lists[level] = read_chain_list(args.chains / f"{level}.chains.tsv")
            found, facts, spares = check_level(level, netlist, library, lists[level], expected[level])
        except CheckError as error:
            found, facts, spares = [str(error)], {}, []
        level_facts[level] = facts
        level_spares[level] = spares
        for problem in found:
            print(f"scan-list FAIL {level}: {problem}")
        problems.extend(found)
        if facts:
            lengths = [fact["length"] for fact in facts.values()]
            latches = sum(fact["latches"] for fact in facts.values())
            print(f"scan-list {level}: {len(facts)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} "
                  f"a chain, {latches} lockup latches, netlist {netlist.path}")
            print(f"scan-list {level}: {count(len(spares), 'spare flop')} apart, on no chain")

    top_facts = {}
    if TOP in netlists:
        found, top_facts = check_top_ports(netlists[TOP], library)
        for problem in found:
            print(f"scan-list FAIL {TOP} ports: {problem}")
        problems.extend(found)
        if not found:
            print(f"scan-list {TOP} ports: chains 0 to 63 reach the lanes, 64 to 71 the merge, 72 to 79 stay in the top")

    if problems:
        print(f"scan-list-check: FAIL, {count(len(problems), 'problem')}")
        return 1

    if args.summary:
        write_summary(args, netlists, lists, level_facts, level_spares, top_facts)
        print(f"scan-list: wrote {args.summary}")
    print("scan-list-check: PASS")
    return 0


def write_summary(args, netlists, lists, level_facts, level_spares, top_facts):
    lines = ["# generated by flow/checks/scan_list_check.py from the final netlists and the chain lists, do not edit"]
    for level, netlist in netlists.items():
        chain_file = args.chains / f"{level}.chains.tsv"
        digest = hashlib.sha256(chain_file.read_bytes()).hexdigest()
        lines.append(f"# {level}: netlist {netlist.path} sha256 {netlist.sha256[:16]}, "
                     f"chain list {chain_file.name} sha256 {digest[:16]} {lists[level][2]}")
    lines.append("# spare flops, on no chain: " + ", ".join(f"{level} {len(level_spares[level])}" for level in netlists))
    lines.append("\t".join(["chain", "partition", "instance", "level_chain", "scan_in", "scan_out",
                            "length", "inverted", "first_flop", "last_flop"]))
    for bit in range(SCAN_WIDTH):
        if bit in top_facts:
            entry = top_facts[bit]
            level, instance, chain = entry["partition"], entry["instance"], entry["chain"]
            facts = level_facts[level][chain]
            inverted = facts["inverted"] ^ entry["inverted"]
            prefix = instance + "/"
        else:
            level, instance, chain = TOP, TOP, bit
            facts = level_facts[TOP][bit]
            inverted = facts["inverted"]
            prefix = ""
        lines.append("\t".join(str(item) for item in [
            bit, level, instance, chain, f"scan_in[{bit}]", f"scan_out[{bit}]", facts["length"], inverted,
            prefix + facts["first"], prefix + facts["last"]]))
    args.summary.parent.mkdir(parents=True, exist_ok=True)
    args.summary.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
