#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

# scan bits of the partitions in the top, as the interface fixes them
PARTITIONS = {
    "parser_lane": [("u_lane0", 0), ("u_lane1", 16), ("u_lane2", 32), ("u_lane3", 48)],
    "parser_merge": [("u_merge", 64)],
}
TOP = "parser"
TOP_OWN_FIRST_BIT = 72
TOP_OWN_CHAINS = 8

# inputs held in shift, the rest are tied low
HELD = {"test_mode": "1'b1", "scan_en": "1'b1", "rst_n": "1'b1", "bist_mode": "1'b0"}
SPARE = "spare_"


OUTPUT_ROW = re.compile(r"\\?scan_out\\?\[\d+\\?\]")


class ChainError(Exception):
    pass


def read_chains(path):
    """Return {chain index: (length, parity, [instances])} of one chain list."""
    if not path.is_file():
        raise ChainError(f"no chains: chain list {path} does not exist")
    rows = []
    columns = None
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.reader(handle, delimiter="\t"), 1):
            if not row or not "".join(row).strip() or row[0].startswith("#"):
                continue
            if columns is None:
                names = [cell.strip().lower() for cell in row]
                columns = {}
                for key, words in (("instance", ("instance", "inst")),
                                   ("chain", ("chain",)),
                                   ("position", ("position", "pos", "index")),
                                   ("parity", ("inversion", "parity", "invert", "inverted"))):
                    found = [i for i, name in enumerate(names) if any(name.startswith(w) for w in words)]
                    if not found:
                        raise ChainError(f"{path}:{number}: no {key} column in header {row}")
                    columns[key] = found[0]
                continue
            try:
                instance = row[columns["instance"]].strip()
                chain_field = row[columns["chain"]].strip()
                position = int(row[columns["position"]])
                parity = int(row[columns["parity"]])
            except (IndexError, ValueError):
                raise ChainError(f"{path}:{number}: unparsed row {row}")
            digits = re.findall(r"\d+", chain_field)
            if not digits or parity not in (0, 1):
                raise ChainError(f"{path}:{number}: unparsed row {row}")
            rows.append((int(digits[-1]), position, parity, instance))
    if not rows:
        raise ChainError(f"no chains: chain list {path} has no rows")

    chains = {}
    for chain, position, parity, instance in rows:
        chains.setdefault(chain, []).append((position, parity, instance))
    seen = set()
    table = {}
    for chain, members in chains.items():
        members.sort()
        # the row named after the scan output closes the chain and gives
        # the inversion from scan_in to scan_out
        ends = [member for member in members if OUTPUT_ROW.fullmatch(member[2])]
        if len(ends) != 1 or ends[0] != members[-1]:
            raise ChainError(f"{path}: chain {chain} does not end in exactly one scan_out row")
        positions = [member[0] for member in members]
        first = positions[0]
        if first not in (0, 1) or positions != list(range(first, first + len(positions))):
            raise ChainError(f"{path}: chain {chain} positions are not contiguous from 0 or 1")
        for _, _, instance in members:
            if instance in seen:
                raise ChainError(f"{path}: {instance} is listed twice")
            seen.add(instance)
        flops = members[:-1]
        if not flops:
            raise ChainError(f"{path}: chain {chain} has no flop")
        table[chain] = (len(flops), members[-1][1], [member[2] for member in flops])
    return table


def read_ports(netlist, module):
    """Return [(direction, name, width)] of the module's ports."""
    ports = []
    text = []
    inside = False
    header_closed = False
    with open(netlist) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
            elif header_closed and line.strip() and not re.match(r"\s*(input|output|inout)\b", line):
                break
            if inside:
                text.append(line)
                header_closed = header_closed or ");" in line
    if not inside:
        raise ChainError(f"module {module} not found in {netlist}")
    for match in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);",
                             "".join(text)):
        direction, high, low, names = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        for name in names.split(","):
            ports.append((direction, name.strip(), width))
    if not ports:
        raise ChainError(f"no ports of {module} read from {netlist}")
    return ports


def unstitched_flops(netlist, module):
    """Return (scan flops, scan flops whose SI is their own D net, spare scan flops) of the module."""
    text = open(netlist).read()
    start = re.search(rf"^\s*module\s+{re.escape(module)}\b", text, re.M)
    if start is None:
        return 0, 0, 0
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, start.end())
    body = text[start.end():end.start() if end else len(text)]
    flops = 0
    unstitched = 0
    spares = 0
    for match in re.finditer(r"^\s*SDF\w+\s+(\S+)\s*\((.*?)\);", body, re.M | re.S):
        if match.group(1).lstrip("\\").startswith(SPARE):
            spares += 1
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(2)))
        flops += 1
        if pins.get("SI") is not None and pins.get("SI") == pins.get("D"):
            unstitched += 1
    return flops, unstitched, spares


def level_chains(level, lists):
    """Return {scan bit: (length, parity, source)} for the level's scan_in bits."""
    table = {}
    if level != TOP:
        for chain, (length, parity, _) in read_chains(lists / f"{level}.chains.tsv").items():
            table[chain] = (length, parity, f"{level} chain {chain}")
        return table

    own = read_chains(lists / f"{TOP}.chains.tsv")
    inside = {chain: entry for chain, entry in own.items()
              if any(entry[2][0].startswith(instance + "/") or entry[2][0].startswith(instance + ".")
                     for instances in PARTITIONS.values() for instance, _ in instances)}
    # the top's own chains may be numbered from 0 in its list
    own_only = [chain for chain in own if chain not in inside]
    shift = TOP_OWN_FIRST_BIT if own_only and max(own_only) < TOP_OWN_CHAINS else 0
    for chain, (length, parity, _) in own.items():
        bit = chain if chain in inside else chain + shift
        table[bit] = (length, parity, f"{TOP} chain {chain}")
    if not inside:
        for partition, instances in PARTITIONS.items():
            chains = read_chains(lists / f"{partition}.chains.tsv")
            for instance, first in instances:
                for chain, (length, parity, _) in chains.items():
                    table[first + chain] = (length, parity, f"{instance} ({partition}) chain {chain}")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, type=Path, help="folder of LEVEL.chains.tsv")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        chains = level_chains(args.level, args.chains)
        ports = read_ports(args.netlist, args.level)
    except (ChainError, OSError) as error:
        print(f"SCAN FAIL {args.level}: {error}")
        return 1

    widths = {name: width for _, name, width in ports}
    for name in ("scan_in", "scan_out", "clk", "test_mode", "scan_en"):
        if name not in widths:
            print(f"SCAN FAIL {args.level}: {args.netlist} has no port {name}")
            return 1
    scan_width = widths["scan_in"]
    missing = [bit for bit in range(scan_width) if bit not in chains]
    extra = [bit for bit in chains if bit >= scan_width]
    if missing or extra:
        print(f"SCAN FAIL {args.level}: scan bits without a chain {missing}, chains beyond scan_in {extra}")
        return 1

    # a flop whose SI still shares its D net was swapped but never stitched
    flops, unstitched, spares = unstitched_flops(args.netlist, args.level)
    if unstitched:
        print(f"scan bench {args.level}: {unstitched} of {flops} scan flops in {args.netlist} take SI from their own D net")
    print(f"scan bench {args.level}: {spares} spare scan flops in {args.netlist}, not counted as unstitched")

    bits = sorted(chains)
    lines = [
        f"// generated by flow/checks/scan_bench.py from {args.chains} and {args.netlist}, do not edit",
        f'localparam string LEVEL = "{args.level}";',
        f"localparam int SCAN_WIDTH = {scan_width};",
        f"localparam int CHAINS = {len(bits)};",
        "localparam int CHAIN_BIT [CHAINS] = '{" + ", ".join(str(bit) for bit in bits) + "};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(chains[bit][0]) for bit in bits) + "};",
        "localparam bit CHAIN_PARITY [CHAINS] = '{" + ", ".join(str(chains[bit][1]) for bit in bits) + "};",
        "",
        "logic [SCAN_WIDTH-1:0] scan_in;",
        "wire [SCAN_WIDTH-1:0] scan_out;",
        "",
    ]
    connections = []
    for direction, name, width in ports:
        if name in ("clk", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({HELD.get(name, f'{width}' + chr(39) + 'd0')})")
        else:
            connections.append(f".{name}()")
    lines.append(f"{args.level} dut (")
    lines.append(",\n".join(f"  {connection}" for connection in connections))
    lines.append(");")
    lines.append("")
    for bit in bits:
        lines.append(f"// scan bit {bit}: {chains[bit][2]}, {chains[bit][0]} flops, parity {chains[bit][1]}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    total = sum(chains[bit][0] for bit in bits)
    print(f"scan bench {args.level}: {len(bits)} chains, {total} flops, longest {max(chains[bit][0] for bit in bits)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
