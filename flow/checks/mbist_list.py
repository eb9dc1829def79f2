#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# the shared readers are imported without leaving a cache folder in the checkout
sys.dont_write_bytecode = True
from scan_list_check import CheckError, Netlist, add_level, cell_library, config_macros, read_lef, sinks, sources

TOP = "parser"
PARTITIONS = ("parser_lane", "parser_merge")
COLLAR = "bist_collar"
MACRO_COUNT = 70
REGISTER_BITS = 32


# RTL reading

def balanced(text, start):
    """Return the index of the bracket that closes the one at START."""
    pairs = {"(": ")", "{": "}", "[": "]"}
    stack = []
    for index in range(start, len(text)):
        char = text[index]
        if char in pairs:
            stack.append(pairs[char])
        elif stack and char == stack[-1]:
            stack.pop()
            if not stack:
                return index
    raise CheckError(f"unbalanced brackets near '{text[start:start + 40]}'")


def split_top(text):
    """Split on commas outside brackets."""
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def number(text):
    text = text.strip()
    if not re.fullmatch(r"[\d\s+\-*()]+", text):
        raise CheckError(f"range bound {text} is not a number")
    return int(eval(text))


def dimensions(text):
    return [tuple(bound for bound in part.split(":")) for part in re.findall(r"\[([^\]]*)\]", text)]


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = {}
        self.signals = {}
        self.instances = {}
        self.assignments = {}
        self.body = ""

    def dims(self, signal):
        if signal in self.ports:
            raw = self.ports[signal][1]
        elif signal in self.signals:
            raw = self.signals[signal]
        else:
            raise CheckError(f"{self.path}: {self.name} declares no {signal}")
        dims = []
        for bounds in raw:
            if len(bounds) != 2:
                raise CheckError(f"{self.path}: {signal} has an unpacked or odd range")
            dims.append((number(bounds[0]), number(bounds[1])))
        return dims

    def width(self, signal):
        total = 1
        for high, low in self.dims(signal):
            total *= abs(high - low) + 1
        return total


def read_rtl(files, macros):
    modules = {}
    texts = {}
    for path in files:
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            texts[match.group(1)] = (path, match.group(2))
    for name, (path, text) in texts.items():
        modules[name] = parse_module(name, path, text, set(texts) | set(macros))
    return modules


def parse_module(name, path, text, known):
    module = Module(name, path)
    position = 0
    while True:
        rest = text[position:].lstrip()
        position = len(text) - len(rest)
        if rest.startswith("import"):
            position = text.index(";", position) + 1
        elif rest.startswith("#"):
            position = balanced(text, text.index("(", position)) + 1
        else:
            break
    if not text[position:].lstrip().startswith("("):
        raise CheckError(f"{path}: module {name} has no port list")
    start = text.index("(", position)
    close = balanced(text, start)
    direction, dims = None, []
    for entry in split_top(text[start + 1:close]):
        match = re.fullmatch(r"\s*(input|output|inout)?\s*(?:logic|wire|reg|bit)?\s*(?:signed\s+)?((?:\[[^\]]*\]\s*)*)(\w+)\s*",
                             entry)
        if match is None:
            raise CheckError(f"{path}: {name}: unparsed port '{entry.strip()}'")
        if match.group(1):
            direction, dims = match.group(1), dimensions(match.group(2))
        elif match.group(2):
            dims = dimensions(match.group(2))
        module.ports[match.group(3)] = (direction, dims)
    body = text[close + 1:]
    module.body = body

    for match in re.finditer(r"(?m)^\s*(?:logic|wire|reg)\s+(?:signed\s+)?((?:\[[^\]]*\]\s*)*)([^;=()]+);", body):
        for signal in match.group(2).split(","):
            signal = signal.strip()
            if re.fullmatch(r"\w+", signal):
                module.signals[signal] = dimensions(match.group(1))
            elif re.fullmatch(r"\w+\s*\[.*\]", signal):
                module.signals[signal.split("[")[0].strip()] = [("unpacked",)]

    for match in re.finditer(r"\b([A-Za-z_]\w*)\s*(#\s*\(|[A-Za-z_]\w*\s*\()", body):
        if match.group(1) not in known:
            continue
        params = {}
        cursor = match.start(2)
        if body[cursor] == "#":
            open_at = body.index("(", cursor)
            end = balanced(body, open_at)
            params = connections(body[open_at + 1:end], path)
            cursor = end + 1
        head = re.match(r"\s*([A-Za-z_]\w*)\s*\(", body[cursor:])
        if head is None:
            continue
        open_at = cursor + head.end() - 1
        end = balanced(body, open_at)
        module.instances[head.group(1)] = {"type": match.group(1), "params": params,
                                           "pins": connections(body[open_at + 1:end], path)}

    for match in re.finditer(r"\bassign\s+(\w+)\s*=\s*([^;]+);", body):
        module.assignments.setdefault(match.group(1), []).append(("assign", match.group(2)))
    for match in re.finditer(r"(?:^|(?<=[;)])|(?<=\bbegin)|(?<=\belse))\s*(\w+)\s*<=\s*([^;]+);", body, re.M):
        module.assignments.setdefault(match.group(1), []).append(("register", match.group(2)))
    return module


def connections(text, path):
    pins = {}
    for entry in split_top(text):
        match = re.fullmatch(r"\s*\.(\w+)\s*\((.*)\)\s*", entry, re.S)
        if match is None:
            raise CheckError(f"{path}: unparsed connection '{entry.strip()}'")
        pins[match.group(1)] = match.group(2).strip()
    return pins


def constant(expression):
    stripped = re.sub(r"\d*'[sS]?[bBoOdDhH]?[0-9a-fA-F_xXzZ]+", "", expression)
    return re.search(r"[A-Za-z_]", stripped) is None


def select(dims, selects):
    """Return the flat bits (from the least significant) that SELECTS take, most significant first."""
    if not dims:
        if selects:
            raise CheckError("bit select on a scalar")
        return [0]
    widths = [abs(high - low) + 1 for high, low in dims]
    stride = 1
    for width in widths[1:]:
        stride *= width
    high, low = dims[0]

    def offset(index):
        value = index - low if high >= low else low - index
        if not 0 <= value < widths[0]:
            raise CheckError(f"index {index} outside [{high}:{low}]")
        return value

    inner = select(dims[1:], selects[1:]) if selects else select(dims[1:], [])
    if not selects:
        indices = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
    elif ":" in selects[0]:
        if len(selects) > 1:
            raise CheckError("select after a part select")
        first, last = (number(bound) for bound in selects[0].split(":"))
        indices = list(range(first, last - 1, -1)) if first >= last else list(range(first, last + 1))
    else:
        indices = [number(selects[0])]
    return [offset(index) * stride + bit for index in indices for bit in inner]


def expand(module, expression):
    """Return [(signal, flat bit)] of an expression, most significant first; constants as (None, value)."""
    expression = expression.strip()
    if expression.startswith("{") and balanced(expression, 0) == len(expression) - 1:
        inner = expression[1:-1]
        if re.match(r"\s*\d+\s*\{", inner):
            raise CheckError(f"{module.path}: replication in '{expression}'")
        return [bit for part in split_top(inner) for bit in expand(module, part)]
    match = re.fullmatch(r"(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)", expression)
    if match:
        width = int(match.group(1))
        value = int(match.group(3).replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
        return [(None, (value >> index) & 1) for index in range(width - 1, -1, -1)]
    match = re.fullmatch(r"(\w+)((?:\s*\[[^\]]+\])*)", expression)
    if match is None:
        raise CheckError(f"{module.path}: {module.name}: cannot follow '{expression}'")
    signal = match.group(1)
    selects = re.findall(r"\[([^\]]+)\]", match.group(2))
    try:
        bits = select(module.dims(signal), selects)
    except CheckError as error:
        raise CheckError(f"{module.path}: {module.name}: {expression}: {error}")
    return [(signal, bit) for bit in bits]


def resolve(modules, frames, signal, bit, levels):
    """Follow a fail bit from a register input down to its collar.

    Return the path as events: ("register", frames, signal, bit) for every
    register passed and ("boundary", frames, pin, bit) for every partition entered.
    """
    events = []
    for _ in range(200):
        module = modules[frames[-1][0]]
        found = []
        for name, instance in module.instances.items():
            child = modules.get(instance["type"])
            if child is None:
                continue
            for pin, expression in instance["pins"].items():
                if child.ports.get(pin, (None,))[0] != "output" or not re.search(rf"\b{signal}\b", expression):
                    continue
                bits = expand(module, expression)
                if (signal, bit) in bits:
                    width = child.width(pin)
                    if len(bits) != width:
                        raise CheckError(f"{module.path}: {name}.{pin} takes {len(bits)} bits for {width}")
                    found.append((name, instance["type"], pin, width - 1 - bits.index((signal, bit))))
        if len(found) > 1:
            raise CheckError(f"{module.name}: {signal} bit {bit} has {len(found)} drivers")
        if found:
            name, child, pin, child_bit = found[0]
            frames = frames + [(child, name)]
            if child in levels:
                events.append(("boundary", frames, pin, child_bit))
            signal, bit = pin, child_bit
            continue

        assignments = module.assignments.get(signal, [])
        variable = [entry for entry in assignments if not constant(entry[1])]
        if len(variable) > 1:
            raise CheckError(f"{module.name}: {signal} has {len(variable)} assignments")
        if variable:
            kind, expression = variable[0]
            if kind == "register":
                events.append(("register", frames, signal, bit))
            bits = expand(module, expression)
            width = module.width(signal)
            if len(bits) != width:
                raise CheckError(f"{module.name}: {signal} takes {len(bits)} bits for {width}")
            signal, bit = bits[width - 1 - bit]
            if signal is None:
                raise CheckError(f"{module.name}: fail bit tied to a constant")
            continue
        if assignments and all(kind == "register" for kind, _ in assignments):
            events.append(("register", frames, signal, bit))
            if module.name != COLLAR:
                raise CheckError(f"{module.name}: fail bit starts at register {signal} outside a collar")
            return events

        if module.ports.get(signal, (None,))[0] == "input" and len(frames) > 1:
            parent = modules[frames[-2][0]]
            instance = parent.instances[frames[-1][1]]
            if signal not in instance["pins"]:
                raise CheckError(f"{parent.name}: {frames[-1][1]}.{signal} is unconnected")
            bits = expand(parent, instance["pins"][signal])
            width = module.width(signal)
            if len(bits) != width:
                raise CheckError(f"{parent.name}: {frames[-1][1]}.{signal} takes {len(bits)} bits for {width}")
            signal, bit = bits[width - 1 - bit]
            frames = frames[:-1]
            if signal is None:
                raise CheckError(f"{parent.name}: fail bit tied to a constant")
            continue
        raise CheckError(f"{module.name}: cannot follow {signal} bit {bit}")
    raise CheckError(f"fail bit path longer than 200 steps at {signal}")


# register map in the RTL and the interface manual

def register_map(modules, rtl_files):
    """Return (registers module, read register signal, [(register, address, [(signal, flat bit)] by bit)])."""
    found = None
    for module in modules.values():
        rows = re.findall(r"\bADDR_(BIST_FAIL\d+)\s*\[[^\]]*\]\s*:\s*(\w+)\s*=\s*([^;]+);", module.body)
        if rows:
            if found:
                raise CheckError(f"BIST_FAIL read-back in both {found[0].name} and {module.name}")
            found = (module, rows)
    if found is None:
        raise CheckError("no BIST_FAIL read-back in the RTL")
    module, rows = found
    target = {row[1] for row in rows}
    if len(target) != 1:
        raise CheckError(f"{module.name}: BIST_FAIL read into {sorted(target)}")
    value = target.pop()
    captured = [signal for signal, entries in module.assignments.items()
                if any(kind == "register" and expression.strip() == value for kind, expression in entries)]
    if len(captured) != 1:
        raise CheckError(f"{module.name}: {value} is captured by {captured or 'no register'}")
    text = "".join(Path(path).read_text() for path in rtl_files)
    registers = []
    for register, _, expression in rows:
        match = re.search(rf"\bADDR_{register}\s*=\s*\d+'h([0-9a-fA-F]+)", text)
        if match is None:
            raise CheckError(f"no address of {register} in the RTL")
        bits = expand(module, expression)
        if len(bits) != REGISTER_BITS:
            raise CheckError(f"{module.name}: {register} reads {len(bits)} bits")
        registers.append((register, int(match.group(1), 16), list(reversed(bits))))
    return module, captured[0], registers


def manual_addresses(path):
    """Return {register: address} of the register map in the interface manual."""
    rows = []
    for line in Path(path).read_text().splitlines():
        if re.match(r"\s*\* - ", line):
            rows.append([line.split("* - ", 1)[1].strip()])
        elif re.match(r"\s+- ", line) and rows:
            rows[-1].append(line.strip()[2:].strip())
    addresses = {}
    for row in rows:
        if len(row) > 1 and re.fullmatch(r"0x[0-9A-Fa-f]+", row[0]):
            name = row[1].strip("`")
            addresses[name] = int(row[0], 16)
    return addresses


# netlist names

def split_frames(frames, levels):
    """Return (level, partition instance, instances inside the level) of an RTL path."""
    split = max(index for index, (name, _) in enumerate(frames) if name in levels or index == 0)
    return frames[split][0], frames[split][1] or "", [instance for _, instance in frames[split + 1:]]


def parse_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def declared(module, signal, bit):
    """Return the name of a flat bit as the netlists write it."""
    dims = module.dims(signal)
    if len(dims) > 1:
        raise CheckError(f"{module.name}: {signal} has more than one dimension")
    if not dims:
        return signal
    high, low = dims[0]
    return f"{signal}[{low + bit if high >= low else low - bit}]"


def netlist_name(frames, signal, bit, module, levels):
    """Return (level, partition instance, flat name) of a register in the netlists."""
    level, partition, inside = split_frames(frames, levels)
    return level, partition, ".".join(inside + [declared(module, signal, bit)])


def flop_index(netlist):
    index = {}
    for name in netlist.instances:
        if "$" in name:
            index.setdefault(name.split("$")[0], []).append(name)
    return index


def last_part(name):
    return re.sub(r"\[\d+\]$", "", name.split("$")[0].split(".")[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, metavar="LEVEL=PATH")
    parser.add_argument("--design", default="designs", help="folder of LEVEL.json with the RTL files")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    try:
        rows = build(args)
    except CheckError as error:
        print(f"mbist-list FAIL: {error}")
        return 1
    write(args, rows)
    counts = {}
    for row in rows:
        counts[row["partition"]] = counts.get(row["partition"], 0) + 1
    print("mbist-list: " + ", ".join(f"{count} in {name}" for name, count in counts.items()))
    print(f"mbist-list: {len(rows)} macros placed and traced, wrote {args.out}")
    return 0


def build(args):
    netlists = {}
    for entry in args.netlist:
        level, _, path = entry.partition("=")
        netlists[level] = Netlist(path, level)
    missing = [level for level in (TOP, *PARTITIONS) if level not in netlists]
    if missing:
        raise CheckError(f"no netlist of {', '.join(missing)}")
    level_macros = {level: config_macros(args.flow, level) for level in netlists}
    macros = sorted({macro for names in level_macros.values() for macro in names})
    library = cell_library(args.lef_dir, macros)
    lefs = read_lef([Path(args.lef_dir) / f"{macro}.lef" for macro in macros])
    for level in PARTITIONS:
        add_level(library, netlists[level])
    for netlist in netlists.values():
        netlist.connect(library)
    blocks = set(macros) | set(PARTITIONS)
    flops = {level: flop_index(netlist) for level, netlist in netlists.items()}

    design = json.loads((Path(args.design) / f"{TOP}.json").read_text())
    rtl_files = [Path(path) for path in design["files"]]
    modules = read_rtl(rtl_files, macros)
    registers_module, read_register, registers = register_map(modules, rtl_files)
    manual = manual_addresses(args.interface)

    # every macro in the netlists, by its path from the top
    top = netlists[TOP]
    in_netlists = {}
    for name, master in top.instances.items():
        if master in macros:
            in_netlists[name] = (TOP, "", name, master)
        elif master in PARTITIONS:
            for inside, inside_master in netlists[master].instances.items():
                if inside_master in macros:
                    in_netlists[f"{name}/{inside}"] = (master, name, inside, inside_master)
    if len(in_netlists) != MACRO_COUNT:
        raise CheckError(f"{len(in_netlists)} macros in the netlists, {MACRO_COUNT} expected")

    holders = [name for name, instance in modules[TOP].instances.items() if instance["type"] == registers_module.name]
    if len(holders) != 1:
        raise CheckError(f"{TOP} holds {len(holders)} instances of {registers_module.name}")
    holder = holders[0]
    read_flops = {}
    for name in top.instances:
        match = re.fullmatch(rf"{re.escape(holder)}\.{re.escape(read_register)}\[(\d+)\]\$.*", name)
        if match:
            read_flops[name] = int(match.group(1))
    if len(read_flops) != REGISTER_BITS:
        raise CheckError(f"{len(read_flops)} flops {holder}.{read_register}[*] in {top.path}, {REGISTER_BITS} expected")

    rows = []
    placed = set()
    for register_number, (register, address, bits) in enumerate(registers):
        if manual.get(register) != address:
            raise CheckError(f"{register} is at {address:#06x} in the RTL and {manual.get(register)} in {args.interface}")
        for register_bit, (signal, fail_bit) in enumerate(bits):
            if signal is None:
                continue
            if fail_bit != REGISTER_BITS * register_number + register_bit:
                raise CheckError(f"{register} bit {register_bit} reads {signal} bit {fail_bit}")
            frames = [(TOP, None), (registers_module.name, holder)]
            events = resolve(modules, frames, signal, fail_bit, set(PARTITIONS))
            row, top_register = place(events, modules, lefs, macros, netlists, library, blocks, flops, in_netlists)
            if row["instance"] in placed:
                raise CheckError(f"{row['instance']} reports on two fail bits")
            placed.add(row["instance"])
            check_read_back(top, library, blocks, flops[TOP], top_register, read_flops, register_bit)
            row.update({"fail_bit": fail_bit, "register": register, "address": f"0x{address:04X}",
                        "register_bit": register_bit})
            rows.append(row)
    unplaced = sorted(set(in_netlists) - placed)
    if unplaced:
        raise CheckError(f"{len(unplaced)} macros reach no fail bit, {unplaced[0]} among them")
    if len(rows) != MACRO_COUNT:
        raise CheckError(f"{len(rows)} fail bits, {MACRO_COUNT} expected")
    return sorted(rows, key=lambda row: row["fail_bit"])


def place(events, modules, lefs, macros, netlists, library, blocks, flops, in_netlists):
    """Give one fail bit's macro its row, and check the path in the netlists."""
    levels = set(PARTITIONS)
    leaf_frames = events[-1][1]
    wrapper = modules[leaf_frames[-2][0]]
    collar = wrapper.instances[leaf_frames[-1][1]]
    inside_macros = [(name, instance) for name, instance in wrapper.instances.items() if instance["type"] in macros]
    if len(inside_macros) != 1:
        raise CheckError(f"{wrapper.name} holds {len(inside_macros)} macros")
    macro_name, macro_instance = inside_macros[0]
    master = macro_instance["type"]
    level, partition, inside = split_frames(leaf_frames, levels)
    collar_name = ".".join(inside)
    macro_flat = ".".join(inside[:-1] + [macro_name])
    path = f"{partition}/{macro_flat}" if partition else macro_flat
    if path not in in_netlists:
        raise CheckError(f"{path} ({master}) of the RTL is not in the netlists")
    if in_netlists[path][3] != master:
        raise CheckError(f"{path} is {in_netlists[path][3]} in the netlist and {master} in the RTL")

    lef = lefs[master]
    address_bits = sum(1 for pin in lef["pins"] if re.fullmatch(r"r?addr_in\[\d+\]", pin))
    data_bits = sum(1 for pin in lef["pins"] if re.fullmatch(r"(rd_out|rdata_out)\[\d+\]", pin))
    words = 2 ** address_bits
    if address_bits == 0 or data_bits == 0 or lef["size"] is None:
        raise CheckError(f"LEF of {master} gives no address, data or size")
    for parameter, value in (("WORDS", words), ("WIDTH", data_bits)):
        given = collar["params"].get(parameter)
        if given is None or number(given) != value:
            raise CheckError(f"{wrapper.name}: collar {parameter} is {given}, the macro has {value}")

    # the path in the netlists, from the top's register down to the macro
    elements = []
    for kind, frames, signal, bit in events:
        module = modules[frames[-1][0]]
        if kind == "boundary":
            elements.append(("pin", frames[-1][0], frames[-1][1], declared(module, signal, bit)))
        else:
            element_level, element_partition, name = netlist_name(frames, signal, bit, module, levels)
            elements.append(("register", element_level, element_partition, name))
    for upper, lower in zip(elements, elements[1:]):
        check_step(upper, lower, netlists, library, blocks, flops)
    check_macro(elements[-1], in_netlists[path], netlists, library, blocks, flops, macros)
    return {"instance": path, "partition": level, "macro": master, "words": words, "bits": data_bits,
            "width": lef["size"][0], "height": lef["size"][1],
            "collar": f"{partition}/{collar_name}" if partition else collar_name}, elements[0]


def flop_of(element, flops):
    _, level, _, name = element
    found = flops[level].get(name, [])
    if len(found) != 1:
        raise CheckError(f"{len(found)} flops named {name} in the {level} netlist")
    return found[0]


def d_sources(netlist, library, blocks, flop):
    net = netlist.pin_nets[flop].get("D")
    if net is None:
        raise CheckError(f"{flop} has an open D pin")
    return sources(netlist, library, blocks, [net])


def check_step(upper, lower, netlists, library, blocks, flops):
    """The lower element of a fail bit's path must be the only one of its kind behind the upper."""
    if upper[0] == "register":
        netlist = netlists[upper[1]]
        cone = d_sources(netlist, library, blocks, flop_of(upper, flops))
        where = flop_of(upper, flops)
    else:
        netlist = netlists[upper[1]]
        cone = sources(netlist, library, blocks, [netlist.canonical(parse_bit(upper[3]))])
        where = f"port {upper[3]} of {upper[1]}"
    if lower[0] == "pin":
        expected = (lower[2], lower[3])
        bus = parse_bit(lower[3])[0]
        alike = {point for point in cone if point[0] and parse_bit(point[1])[0] == bus}
    else:
        flop = flop_of(lower, flops)
        alike = {point for point in cone if point[0] and "$" in point[0] and last_part(point[0]) == last_part(flop)}
        expected = next((point for point in alike if point[0] == flop), None)
    if expected not in alike or len(alike) != 1:
        names = sorted(f"{point[0]}/{point[1]}" for point in alike) or ["nothing of its kind"]
        raise CheckError(f"behind {where} the netlist has {', '.join(names[:3])}, the RTL expects {lower[3]}")


def check_macro(element, entry, netlists, library, blocks, flops, macros):
    """The collar's fail register must compare the read data of its own macro alone."""
    level, _, inside, _ = entry
    netlist = netlists[level]
    cone = d_sources(netlist, library, blocks, flop_of(element, flops))
    reached = {point[0] for point in cone if point[0] and netlist.instances[point[0]] in macros}
    if reached != {inside}:
        raise CheckError(f"the fail register {element[3]} compares data of {sorted(reached) or 'no macro'}, not {inside}")


def check_read_back(top, library, blocks, flops, element, read_flops, register_bit):
    """The top's fail register must reach the AXI read data at its register bit alone."""
    if element[0] != "register" or element[1] != TOP:
        raise CheckError(f"{element[3]} is no register of the top, so the read-back is not traced")
    flop = flop_of(element, {TOP: flops})
    nets = [net for pin, net in top.pin_nets[flop].items() if pin in ("Q", "QN")]
    reached = {read_flops[point[0]] for point in sinks(top, library, blocks, nets)
               if point[0] in read_flops and point[1] == "D"}
    if reached != {register_bit}:
        raise CheckError(f"{element[3]} reaches read data bits {sorted(reached)}, not bit {register_bit}")


def write(args, rows):
    columns = ["instance", "partition", "macro", "words", "bits", "width_um", "height_um", "collar",
               "fail_bit", "register", "address", "register_bit"]
    lines = ["# generated by flow/checks/mbist_list.py from the final netlists, the RTL and the macros' LEF, do not edit"]
    lines.append("\t".join(columns))
    for row in rows:
        values = [row["instance"], row["partition"], row["macro"], row["words"], row["bits"],
                  f"{row['width']:.3f}", f"{row['height']:.3f}", row["collar"], row["fail_bit"],
                  row["register"], row["address"], row["register_bit"]]
        lines.append("\t".join(str(value) for value in values))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
