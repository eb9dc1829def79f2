#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# the shared readers are imported without leaving a cache folder in the checkout
sys.dont_write_bytecode = True
from scan_list_check import CheckError, cell_library

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
WIRE = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;\s*$")


def module_span(text, module):
    start = re.search(rf"^\s*module\s+{re.escape(module)}\s*\(", text, re.M)
    if start is None:
        return None
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, start.end())
    if end is None:
        return None
    return start.start(), end.end()


def remove_output(body, port):
    """Turn the output PORT of one module into a wire, or return None."""
    header_end = body.index(");") + 2
    head, rest = body[:header_end], body[header_end:]
    names = re.search(r"\((.*)\)\s*;\s*$", head, re.S)
    listed = [name.strip() for name in names.group(1).split(",")]
    if port not in listed:
        return None
    listed.remove(port)
    head = head[:names.start(1)] + ",\n    ".join(listed) + head[names.end(1):]
    rest, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                          rf"\1wire\2{port};", rest, count=1, flags=re.M)
    if count != 1:
        return None
    return head + rest


def drop_cells(body, patterns):
    """Remove instances of cells without signal pins, such as fill and taps."""
    kept = []
    dropped = 0
    for statement in re.split(r"(?<=;)", body):
        words = statement.split()
        if len(words) >= 2 and any(fnmatch.fnmatchcase(words[0], pattern) for pattern in patterns):
            pins = re.search(r"\((.*)\)\s*;\s*$", statement, re.S)
            if pins is not None and not pins.group(1).strip():
                dropped += 1
                continue
        kept.append(statement)
    return "".join(kept), dropped


def names(text):
    return set(NAME.findall(text))


def drop_spares(body, prefix, library):
    """Remove unused spare cells, their tie cells and the wires that only they use.

    A spare whose output is read by a cell that stays, or by a port, is used:
    it stays, and so does every spare that feeds it. Return (body, dropped,
    wires, used) with the names of the spares that stay.
    """
    statements = re.split(r"(?<=;)", body)
    spares = {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if match is None or match.group(1) in KEYWORDS or not match.group(2).lstrip("\\").startswith(prefix):
            continue
        master, name = match.group(1), match.group(2).lstrip("\\")
        if master not in library:
            raise CheckError(f"spare cell {name} is of {master}, which has no pin directions")
        pins = PIN.findall(match.group(3))
        outputs = set()
        inputs = set()
        for pin, net in pins:
            if not net:
                continue
            direction = library[master].get(pin)
            if direction is None:
                raise CheckError(f"spare cell {name} has pin {pin}, which {master} lacks")
            (outputs if direction == "output" else inputs).update(names(net))
        spares[index] = (name, outputs, inputs)

    # every name that the rest of the module reads, but its wire declarations
    readers = set()
    for index, statement in enumerate(statements):
        if index in spares or WIRE.match(statement):
            continue
        readers.update(names(statement))

    # used spares, from the logic that stays back through spares feeding them
    used = {index for index, (_, outputs, _) in spares.items() if outputs & readers}
    while True:
        read = set().union(*(spares[index][2] for index in used)) if used else set()
        grown = used | {index for index, (_, outputs, _) in spares.items() if outputs & read}
        if grown == used:
            break
        used = grown
    for index in used:
        readers.update(spares[index][1] | spares[index][2])

    spare_nets = set().union(*(outputs | inputs for _, outputs, inputs in spares.values())) if spares else set()
    kept = []
    wires = 0
    for index, statement in enumerate(statements):
        if index in spares and index not in used:
            continue
        wire = WIRE.match(statement)
        if wire and wire.group(1) in spare_nets and wire.group(1) not in readers:
            wires += 1
            continue
        kept.append(statement)
    return "".join(kept), len(spares) - len(used), wires, sorted(spares[index][0] for index in used)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-output", action="append", default=[])
    parser.add_argument("--drop-cell", action="append", default=[])
    parser.add_argument("--spare-prefix", help="take off the unused spare cells of this name prefix")
    parser.add_argument("--lef-dir", help="the kit's cell LEF, for the spare cells' pin directions")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    span = module_span(text, args.top)
    if span is None:
        print(f"strip_netlist: module {args.top} not found in {args.netlist}")
        return 1
    body = text[span[0]:span[1]]

    for port in args.remove_output:
        changed = remove_output(body, port)
        if changed is None:
            print(f"strip_netlist: {args.top} in {args.netlist} has no output {port}")
            return 1
        body = changed

    dropped = 0
    if args.drop_cell:
        body, dropped = drop_cells(body, args.drop_cell)

    spares = "no spare prefix given"
    if args.spare_prefix:
        try:
            if not args.lef_dir:
                raise CheckError("--spare-prefix needs --lef-dir")
            body, cells, wires, used = drop_spares(body, args.spare_prefix, cell_library(args.lef_dir))
        except CheckError as error:
            print(f"strip_netlist: {args.top} in {args.netlist}: {error}")
            return 1
        spares = (f"{cells} unused spare cells ({args.spare_prefix}*) and {wires} of their wires taken off, "
                  f"{len(used)} used spares kept{': ' + ' '.join(used) if used else ''}")

    with open(args.out, "w") as handle:
        handle.write(text[:span[0]] + body + text[span[1]:])
    print(f"strip_netlist: {args.out}, outputs removed {' '.join(args.remove_output) or 'none'}, "
          f"{dropped} physical cells dropped, {spares}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
