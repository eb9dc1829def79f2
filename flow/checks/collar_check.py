#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


class CheckError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    if path.suffix == ".gz":
        with gzip.open(path, "rt", errors="replace") as handle:
            return handle.read()
    return path.read_text(errors="replace")


# liberty

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;\n]*?)\s*;')
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clocks = set()
        self.functions = {}
        self.state = None
        self.next_state = None
        self.sequential = False
        self.memory = False
        self.macro = False


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    text = re.sub(r"\b(?:values|index_\d)\s*\([^)]*\)\s*;", " ", text)
    types = {}
    stack = []
    cell = None
    pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, key, value = match.groups()
        if group:
            argument = argument.strip().strip('"')
            stack.append((group, argument))
            if group == "cell":
                cell = Cell(argument)
            elif group in ("pin", "bus") and cell is not None and stack[-2][0] == "cell":
                pin = {"kind": group, "name": argument}
            elif group in SEQUENTIAL_GROUPS and cell is not None:
                cell.sequential = True
                if group == "ff":
                    cell.state = [name.strip() for name in argument.split(",")]
            elif group == "memory" and cell is not None:
                cell.memory = True
            elif group == "type":
                types[argument] = {}
            continue

        if close:
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            group, argument = stack.pop()
            if group == "cell" and cell is not None:
                cells[cell.name] = cell
                cell = None
            elif pin is not None and group == pin["kind"] and argument == pin["name"]:
                direction = pin.get("direction")
                if direction in ("input", "output", "inout"):
                    bits = None
                    if pin["kind"] == "bus":
                        span = types.get(pin.get("bus_type"), {})
                        if "bit_from" not in span or "bit_to" not in span:
                            raise CheckError(f"{path}: bus {pin['name']} of {cell.name} has no known bus_type")
                        step = -1 if span["bit_from"] > span["bit_to"] else 1
                        bits = list(range(span["bit_from"], span["bit_to"] + step, step))
                    cell.pins[pin["name"]] = (direction, bits)
                    if pin.get("clock") == "true":
                        cell.clocks.add(pin["name"])
                    if "function" in pin:
                        cell.functions[pin["name"]] = pin["function"]
                elif direction != "internal":
                    raise CheckError(f"{path}: pin {pin['name']} of {cell.name} has no direction")
                pin = None
            continue

        value = value.strip().strip('"')
        where = stack[-1] if stack else (None, None)
        if where[0] == "type" and key in ("bit_from", "bit_to"):
            types[where[1]][key] = int(value)
        elif cell is None:
            continue
        elif pin is not None and where == (pin["kind"], pin["name"]):
            if key in ("direction", "bus_type", "clock", "function"):
                pin[key] = value
        elif where[0] == "ff" and key == "next_state":
            cell.next_state = value
        elif where[0] == "cell" and key == "is_macro_cell":
            cell.macro = value == "true"
    if stack:
        raise CheckError(f"{path}: unbalanced braces at the end")


# Boolean functions are evaluated over every assignment of the free inputs at
# once. Each free input is an integer whose bit k is its value in assignment k.

def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError(f"unparsed function {text}")
    names = []
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"unparsed function {text}")
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            result = either()
            if take() != ")":
                raise CheckError(f"unbalanced function {text}")
        elif token == "!":
            result = f"(FULL^{primary()})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "FULL"
        elif re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            if token not in names:
                names.append(token)
            result = f"V[{names.index(token)}]"
        else:
            raise CheckError(f"unparsed function {text}")
        while peek() == "'":
            take()
            result = f"(FULL^{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result}^{primary()})"
        return result

    def both():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result}&{exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result}|{both()})"
        return result

    body = either()
    if position != len(tokens):
        raise CheckError(f"unparsed function {text}")
    return names, eval(f"lambda V, FULL: {body}")


def evaluate(function, values):
    """(constant value or None, free inputs that the value depends on)."""
    names, code = function
    free = [name for name in names if values.get(name) is None]
    size = 1 << len(free)
    full = (1 << size) - 1
    patterns = {}
    for index, name in enumerate(free):
        pattern = 0
        for assignment in range(size):
            if assignment >> index & 1:
                pattern |= 1 << assignment
        patterns[name] = pattern
    arguments = [patterns[name] if name in patterns else (full if values[name] else 0) for name in names]
    result = code(arguments, full) & full
    if result in (0, full):
        return (1 if result else 0), set()
    depends = set()
    for index, name in enumerate(free):
        if (result & ~patterns[name] & full) != (result & patterns[name]) >> (1 << index):
            depends.add(name)
    return None, depends


# netlist

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=]|\S")


def read_netlist(path, top):
    """Return ({port bit: direction}, [(master, instance, {pin: [net bits]})], {net: alias})."""
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    tokens = NETLIST_TOKEN.findall(re.sub(r"//[^\n]*", " ", text))
    ports = {}
    widths = {}
    instances = []
    aliases = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: unexpected end")
        position += 1
        if expected is not None and tokens[position - 1] != expected:
            raise CheckError(f"{path}: expected {expected!r}, found {tokens[position - 1]!r}")
        return tokens[position - 1]

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def bits_of(name, high=None, low=None):
        if high is None:
            if name not in widths:
                return [name]
            high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def span():
        take("[")
        high = int(take())
        low = high
        if tokens[position] == ":":
            take(":")
            low = int(take())
        take("]")
        return high, low

    def expression():
        token = take()
        if token == "{":
            bits = expression()
            while take() == ",":
                bits += expression()
            if tokens[position - 1] != "}":
                raise CheckError(f"{path}: unparsed concatenation near {tokens[position - 1]!r}")
            return bits
        constant = re.fullmatch(r"(\d+)'[bB]([01_]+)", token)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(2).replace("_", "").rjust(width, "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        if re.fullmatch(r"\d+'\w+", token):
            raise CheckError(f"{path}: unsupported constant {token}")
        name = name_of(token)
        if tokens[position] == "[":
            return bits_of(name, *span())
        return bits_of(name)

    while position < len(tokens) and tokens[position] != "module":
        position += 1
    take("module")
    if name_of(take()) != top:
        raise CheckError(f"{path}: the first module is not {top}")
    while take() != ";":
        pass

    while True:
        token = take()
        if token == "endmodule":
            break

        if token in ("input", "output", "inout", "wire"):
            declared = span() if tokens[position] == "[" else None
            while True:
                name = name_of(take())
                if declared:
                    widths[name] = declared
                if token != "wire":
                    for bit in bits_of(name):
                        ports[bit] = token
                if take() == ";":
                    break
                if tokens[position - 1] != ",":
                    raise CheckError(f"{path}: unparsed declaration of {name}")
            continue

        if token == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of unequal widths to {left[0]}")
            aliases.update(zip(left, right))
            continue

        master = name_of(token)
        instance = name_of(take())
        take("(")
        pins = {}
        while tokens[position] == ".":
            take(".")
            pin = name_of(take())
            take("(")
            pins[pin] = [] if tokens[position] == ")" else expression()
            take(")")
            if tokens[position] == ",":
                take(",")
        take(")")
        take(";")
        instances.append((master, instance, pins))
    return ports, instances, aliases


# constraints

def read_case_analysis(path, cases, skipped):
    """Collect {port pattern: value} from the file and from the files it sources beside itself."""
    path = Path(path)
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if line.startswith("set_case_analysis"):
            match = re.fullmatch(r"set_case_analysis\s+([01])\s+\[get_ports\s+(\{[^}]*\}|\S+)\s*\]", line)
            if match:
                for pattern in match.group(2).strip("{}").split():
                    cases[pattern] = int(match.group(1))
            elif re.fullmatch(r"set_case_analysis\s+[01]\s+\[get_pins\s.*\]", line):
                skipped.append(f"{path.name}:{number}: {line}")
            else:
                raise CheckError(f"{path}:{number}: unparsed case analysis {line}")
        elif line.startswith("source"):
            match = re.fullmatch(r"source\s+\[file join \[file dirname \[info script\]\] (\S+)\]", line)
            if match:
                read_case_analysis(path.parent / match.group(1), cases, skipped)
            else:
                skipped.append(f"{path.name}:{number}: {line}")


# design

class Design:
    def __init__(self, ports, instances, aliases, cells, cases, collar):
        self.ports = ports
        self.masters = []
        self.names = []
        self.inputs = []
        self.outputs = []
        self.drivers = {}
        self.loads = defaultdict(list)
        self.compiled = {}

        def resolve(net):
            while net in aliases:
                net = aliases[net]
            return net

        missing = Counter()
        for master, instance, pins in instances:
            cell = cells.get(master)
            if cell is None:
                missing[master] += 1
                continue
            index = len(self.masters)
            self.masters.append(cell)
            self.names.append(instance)
            self.inputs.append({})
            self.outputs.append({})
            for pin, nets in pins.items():
                if pin not in cell.pins:
                    raise CheckError(f"{instance}: {master} has no pin {pin}")
                direction, bits = cell.pins[pin]
                labels = [pin] if bits is None else [f"{pin}[{bit}]" for bit in bits]
                if nets and len(nets) != len(labels):
                    raise CheckError(f"{instance}: {len(nets)} nets on the {len(labels)} bits of {pin}")
                for label, net in zip(labels, map(resolve, nets)):
                    if direction == "output":
                        if net in self.drivers:
                            raise CheckError(f"net {net} has two drivers")
                        self.outputs[index][label] = net
                        self.drivers[net] = index
                    else:
                        self.inputs[index][label] = net
                        self.loads[net].append((index, label))
        if missing:
            raise CheckError("masters without a Liberty view: "
                             + ", ".join(f"{name} ({count})" for name, count in missing.most_common(8)))
        for port, direction in ports.items():
            if direction == "input":
                self.drivers.setdefault(port, None)

        # constants of the mode
        self.constant = {"1'b0": 0, "1'b1": 1}
        self.test_ports = set()
        for pattern, value in cases.items():
            matched = [port for port, direction in ports.items() if direction == "input"
                       and (fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(port.split("[")[0], pattern))]
            if not matched:
                raise CheckError(f"case analysis on {pattern} matches no input port")
            for port in matched:
                self.constant[port] = value
                self.test_ports.add(port)
        queue = [index for index in range(len(self.masters)) if not self.inputs[index]]
        for net in self.constant:
            queue += [index for index, _ in self.loads[net]]
        while queue:
            for net, value in self.settle(queue.pop()).items():
                if net not in self.constant:
                    self.constant[net] = value
                    queue += [index for index, _ in self.loads[net]]

        # The held ports and the collars' registers are test controls, and so
        # is every net that the mode fixes through them, register outputs too.
        self.collar_registers = {index for index, cell in enumerate(self.masters)
                                 if cell.sequential and collar in self.names[index].split(".")}
        test_nets = set(self.test_ports)
        for index in self.collar_registers:
            test_nets.update(self.outputs[index].values())
        self.test_cells = set()
        queue = list(test_nets)
        while queue:
            net = queue.pop()
            for index, pin in self.loads[net]:
                if pin in self.masters[index].clocks or index in self.test_cells:
                    continue
                if self.combinational(index):
                    self.test_cells.add(index)
                    targets = self.outputs[index].values()
                elif self.masters[index].sequential:
                    targets = [net for net in self.outputs[index].values() if net in self.constant]
                else:
                    continue
                for target in targets:
                    if target not in test_nets:
                        test_nets.add(target)
                        queue.append(target)
        self.controls = {net for net in test_nets if net in self.constant}
        for index in self.collar_registers:
            self.controls.update(self.outputs[index].values())

        self.gated = {index for index in self.test_cells
                      if any(net in self.controls for net in self.inputs[index].values())}
        self.passing = {index for index in self.gated if len(self.live_inputs(index)) == 1}

    def function(self, index, pin):
        cell = self.masters[index]
        key = (cell.name, pin)
        if key not in self.compiled:
            text = cell.next_state if pin == "next_state" else cell.functions.get(pin)
            self.compiled[key] = compile_function(text) if text else None
        return self.compiled[key]

    def combinational(self, index):
        cell = self.masters[index]
        return not (cell.sequential or cell.memory or cell.macro)

    def values(self, index):
        return {pin: self.constant.get(net) for pin, net in self.inputs[index].items()}

    def settle(self, index):
        """Outputs of a cell that the constants fix."""
        cell = self.masters[index]
        if self.combinational(index):
            values = self.values(index)
        elif cell.state and cell.next_state and len(cell.state) == 2:
            state, _ = evaluate(self.function(index, "next_state"), self.values(index))
            if state is None:
                return {}
            values = {cell.state[0]: state, cell.state[1]: 1 - state}
        else:
            return {}
        found = {}
        for pin, net in self.outputs[index].items():
            function = self.function(index, pin)
            if function is None:
                raise CheckError(f"{self.names[index]}: output {pin} of {cell.name} has no function")
            value, _ = evaluate(function, values)
            if value is not None:
                found[net] = value
        return found

    def live_inputs(self, index):
        """Input pins that still steer the cell's outputs, or a register's next state, in the mode."""
        cell = self.masters[index]
        values = self.values(index)
        if not self.combinational(index):
            if not cell.next_state:
                return [pin for pin in self.inputs[index] if pin not in cell.clocks]
            return sorted(evaluate(self.function(index, "next_state"), values)[1])
        if all(value is None for value in values.values()):
            return list(self.inputs[index])
        live = set()
        for pin in self.outputs[index]:
            live |= evaluate(self.function(index, pin), values)[1]
        return [pin for pin in self.inputs[index] if pin in live]

    def is_source(self, net):
        if net in self.constant or net not in self.drivers:
            return False
        index = self.drivers[net]
        return index is None or (not self.combinational(index) and index not in self.collar_registers)


# A gated cell has an input on a test control. It is a collar level when,
# with the controls at their functional values, it passes exactly one input
# through, as the collar's mux or an AND or OR gate in its place does. Where
# synthesis folded a control into a gate that still combines two or more
# functional inputs, the gate is counted as merged and not as a level,
# because the functional logic needs that gate anyway. Buffers and inverters
# without a control input are not counted, since the layout adds them on any
# long net.
#
# On the worst functional path from a register, macro or port to a macro
# input, following only the inputs that still steer each cell in the mode, at
# most one collar level is allowed. On the way from a read-data pin to the
# registers, macros and ports that take the data in the mode, no gated cell
# is allowed, merged or not. The collars' compare registers are not takers.

def input_levels(design, net, memo, guard):
    """(collar levels, gated cells, path) of the worst functional path to a net, or None."""
    if net in memo:
        return memo[net]
    if design.is_source(net):
        memo[net] = (0, 0, [])
        return memo[net]
    index = design.drivers.get(net)
    if net in design.constant or index is None or not design.combinational(index):
        memo[net] = None
        return None
    if net in guard:
        raise CheckError(f"combinational loop through {net}")
    guard.add(net)
    best = None
    for pin in design.live_inputs(index):
        found = input_levels(design, design.inputs[index][pin], memo, guard)
        if found is None:
            continue
        levels, gated, path = found
        if index in design.gated:
            levels, gated, path = levels + (index in design.passing), gated + 1, path + [index]
        if best is None or (levels, gated) > best[:2]:
            best = (levels, gated, path)
    guard.discard(net)
    memo[net] = best
    return best


def read_levels(design, net, memo):
    """(gated cells, path) of the worst way from a net to a functional taker, or None."""
    if net in memo:
        return memo[net]
    memo[net] = None
    best = (0, []) if design.ports.get(net) == "output" else None
    for index, pin in design.loads[net]:
        if pin not in design.live_inputs(index):
            continue
        if not design.combinational(index):
            found = None if index in design.collar_registers else (0, [])
        else:
            found = None
            for output in design.outputs[index].values():
                after = read_levels(design, output, memo)
                if after is not None and (found is None or after[0] > found[0]):
                    found = after
            if found is not None and index in design.gated:
                found = (found[0] + 1, [index] + found[1])
        if found is not None and (best is None or found[0] > best[0]):
            best = found
    memo[net] = best
    return best


def describe(design, path):
    return " > ".join(f"{design.names[index]} ({design.masters[index].name}"
                      f"{'' if index in design.passing else ', merged'})" for index in path) or "no gated cell"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True, help="the level's functional-mode constraints")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--collar", default="u_collar", help="instance name of the collars")
    parser.add_argument("--max-levels", type=int, default=1)
    args = parser.parse_args()
    level = args.level

    try:
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells)
        cases = {}
        skipped = []
        read_case_analysis(args.sdc, cases, skipped)
        if not cases:
            raise CheckError(f"{args.sdc} holds no port at a constant")
        design = Design(*read_netlist(args.netlist, level), cells, cases, args.collar)
    except (CheckError, OSError, SyntaxError) as error:
        print(f"COLLAR FAIL {level}: {error}")
        return 1

    macros = [index for index, cell in enumerate(design.masters) if cell.memory]
    print(f"collar check {level}: {args.netlist}")
    print(f"  {len(design.masters)} cells, {len(macros)} macros, {len(design.collar_registers)} collar registers, "
          f"{len(design.gated)} gated cells of which {len(design.passing)} pass one input")
    print(f"  held by {args.sdc}: " + ", ".join(f"{name} {value}" for name, value in sorted(cases.items())))
    for line in skipped:
        print(f"  not read: {line}")
    failures = []
    if not macros:
        failures.append("no memory macro in the netlist")
    if not design.collar_registers:
        failures.append(f"no register named {args.collar}")

    input_memo = {}
    read_memo = {}
    levels_seen = Counter()
    gated_seen = Counter()
    reads_seen = Counter()
    constant_pins = 0
    unused_reads = 0
    over = defaultdict(list)
    worst = (-1, "", [])
    try:
        for index in macros:
            cell = design.masters[index]
            name = design.names[index]
            gated_inputs = 0
            for pin, net in design.inputs[index].items():
                if pin in cell.clocks:
                    continue
                found = input_levels(design, net, input_memo, set())
                if found is None:
                    if net not in design.constant:
                        failures.append(f"{name}/{pin}: no functional data reaches the pin")
                    constant_pins += 1
                    continue
                levels, gated, path = found
                levels_seen[levels] += 1
                gated_seen[gated] += 1
                gated_inputs += gated > 0
                if levels > worst[0]:
                    worst = (levels, f"{name}/{pin}", path)
                if levels > args.max_levels:
                    over[(cell.name, pin.split("[")[0])].append((levels, f"{name}/{pin}", path))
            if gated_inputs == 0:
                failures.append(f"{name}: no collar found on any input")
            for pin, net in design.outputs[index].items():
                found = read_levels(design, net, read_memo)
                if found is None:
                    unused_reads += 1
                    continue
                reads_seen[found[0]] += 1
                if found[0] > 0:
                    failures.append(f"{name}/{pin}: {found[0]} gated cells on read data: {describe(design, found[1])}")
    except (CheckError, RecursionError) as error:
        print(f"COLLAR FAIL {level}: {error}")
        return 1

    inputs_checked = sum(levels_seen.values())
    reads_checked = sum(reads_seen.values())
    if inputs_checked == 0 or reads_checked == 0:
        failures.append("no macro pin checked")
    print(f"  macro inputs: {inputs_checked} checked, {constant_pins} constant in the mode")
    print(f"    pins by collar levels {dict(sorted(levels_seen.items()))}, by gated cells {dict(sorted(gated_seen.items()))}")
    if worst[1]:
        print(f"    worst {worst[0]} at {worst[1]}: {describe(design, worst[2])}")
    print(f"  read data: {reads_checked} checked, {unused_reads} taken by the collar alone, "
          f"pins by gated cells {dict(sorted(reads_seen.items()))}")
    for (master, pin), pins in sorted(over.items()):
        levels, where, path = max(pins, key=lambda item: item[0])
        failures.append(f"{master} {pin}: {len(pins)} over the limit, "
                        f"worst {levels} collar levels at {where}: {describe(design, path)}")
    print(f"FIGURE collar_inputs_checked {inputs_checked}")
    print(f"FIGURE collar_worst_input_levels {max(levels_seen, default=0)}")
    print(f"FIGURE collar_inputs_over {sum(len(pins) for pins in over.values())}")
    print(f"FIGURE collar_reads_checked {reads_checked}")
    print(f"FIGURE collar_worst_read_cells {max(reads_seen, default=0)}")
    for failure in failures[:40]:
        print(f"  {failure}")
    if len(failures) > 40:
        print(f"  and {len(failures) - 40} more")
    if failures:
        print(f"COLLAR FAIL {level}: {len(failures)} findings against at most {args.max_levels} collar level "
              f"on a macro input and none on read data")
        return 1
    print(f"COLLAR PASS {level}: at most {worst[0]} collar level on {inputs_checked} macro inputs, "
          f"none on {reads_checked} read-data pins")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())
