#!/usr/bin/env python3
import argparse
import hashlib
import mmap
import re
import sys
from pathlib import Path

# the shared readers are imported without leaving a cache folder in the checkout
sys.dont_write_bytecode = True
from scan_list_check import CheckError, Netlist, count, read_lef

TOP = "parser"
PARTITIONS = ("parser_lane", "parser_merge")
FILES = ["{level}.gds", "{level}.lef", "{level}.slow.lib", "{level}.typical.lib", "{level}.fast.lib",
         "{level}.v", "{level}.equiv.v", "{level}.spef",
         "{level}_func.sdc", "{level}_mbist.sdc", "{level}_shift.sdc", "{level}_ports.sdc",
         "{level}_func_1g6.sdc", "{level}_mbist_1g6.sdc", "{level}_shift_1g6.sdc",
         "partition_budgets.rst", "{level}.chains.tsv", "MANIFEST.sha256"]
TOP_FILES = ["mbist_list.tsv", "chains.tsv"]
# clk's period in ps in the functional and memory-test constraints of each
# speed grade; scan shift runs at 100 MHz in both
GRADES = {"": 689.6, "_1g6": 625.0}
SHIFT_PERIOD_PS = 10000.0
LIBERTY_CORNERS = ("slow", "typical", "fast")
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = "spare_"


def gds_structures(path, names):
    """Return the names that the GDS defines as structures."""
    found = set()
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[:4] != b"\x00\x06\x00\x02":
            raise CheckError(f"{path.name} does not start with a GDS header")
        for name in names:
            text = name.encode() + (b"\0" if len(name) % 2 else b"")
            if data.find((len(text) + 4).to_bytes(2, "big") + b"\x06\x06" + text) >= 0:
                found.add(name)
    return found


def liberty_pins(path, level, corner):
    """Return the pin names of the level's cell in a Liberty file."""
    text = path.read_text()
    library = re.search(r'^\s*library\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if library is None or library.group(1) != f"{level}_{corner}":
        raise CheckError(f"{path.name} is no library {level}_{corner}")
    cell = re.search(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text, re.M)
    if cell is None or cell.group(1) != level:
        raise CheckError(f"{path.name} holds no cell {level}")
    return set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)', text[cell.end():], re.M))


def check_level(folder, level, problems):
    """Check one level's hand-off folder; append to PROBLEMS."""
    def fail(message):
        problems.append(f"{level}: {message}")
        print(f"handoff-check FAIL {level}: {message}")

    expected = [name.format(level=level) for name in FILES + (TOP_FILES if level == TOP else [])]
    present = {}
    for name in expected:
        path = folder / name
        if not path.is_file():
            fail(f"missing {path}")
        elif path.stat().st_size == 0:
            fail(f"empty {path}")
        else:
            present[name] = path

    manifest = present.get("MANIFEST.sha256")
    if manifest:
        listed = {}
        for line in manifest.read_text().splitlines():
            match = re.fullmatch(r"([0-9a-f]{64})\s+\*?(\S+)", line.strip())
            if match is None:
                fail(f"unparsed manifest line {line!r}")
                continue
            listed[match.group(2)] = match.group(1)
        for path in sorted(folder.iterdir()):
            if path.name == "MANIFEST.sha256" or not path.is_file():
                continue
            digest = hashlib.sha256()
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 24), b""):
                    digest.update(block)
            if path.name not in listed:
                fail(f"{path.name} is not in the manifest")
            elif listed[path.name] != digest.hexdigest():
                fail(f"{path.name} does not match its manifest hash")

    netlist_file = present.get(f"{level}.v")
    if netlist_file is None:
        fail("no netlist, so LEF, Liberty and the proven netlist are not compared with it")
        return
    try:
        netlist = Netlist(netlist_file, level)
        ports = netlist.port_bits()
    except CheckError as error:
        fail(str(error))
        return

    lef_file = present.get(f"{level}.lef")
    if lef_file:
        macros = read_lef([lef_file])
        macro = macros.get(level)
        if macro is None:
            fail(f"{lef_file.name} holds no macro {level}")
        else:
            signal = {pin: entry for pin, entry in macro["pins"].items() if entry[1] not in ("POWER", "GROUND")}
            only_lef = sorted(set(signal) - set(ports))
            only_netlist = sorted(set(ports) - set(signal))
            if only_lef:
                fail(f"{count(len(only_lef), 'LEF pin')} with no netlist port: {', '.join(only_lef[:5])}")
            if only_netlist:
                fail(f"{count(len(only_netlist), 'netlist port')} with no LEF pin: {', '.join(only_netlist[:5])}")
            turned = sorted(pin for pin in set(signal) & set(ports) if signal[pin][0] != ports[pin])
            if turned:
                fail(f"{count(len(turned), 'pin')} with another direction in the LEF: {', '.join(turned[:5])}")
            supplies = []
            for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
                entry = macro["pins"].get(supply)
                if entry is None or entry[1] != use or not entry[2]:
                    fail(f"{lef_file.name} has no {use.lower()} pin {supply} on a layer")
                else:
                    supplies.append(f"{supply} on {' '.join(sorted(entry[2]))}")
            if not only_lef and not only_netlist and not turned:
                print(f"handoff-check {level}: LEF and netlist agree on {len(signal)} pins, supply {', '.join(supplies)}")
            if not macro["obstruction"]:
                fail(f"{lef_file.name} has no obstructions")
            if macro["class"] != "BLOCK" or macro["size"] is None:
                fail(f"{lef_file.name} is no block with a size")

    for corner in LIBERTY_CORNERS:
        liberty = present.get(f"{level}.{corner}.lib")
        if liberty is None:
            continue
        try:
            pins = liberty_pins(liberty, level, corner)
        except CheckError as error:
            fail(str(error))
            continue
        if pins != set(ports):
            fail(f"{liberty.name} pins differ from the netlist ports: "
                 f"{', '.join(sorted(pins ^ set(ports))[:5])}")

    proven = present.get(f"{level}.equiv.v")
    if proven:
        try:
            equal = same_logic(netlist, Netlist(proven, level))
        except CheckError as error:
            equal = str(error)
        if equal is not True:
            fail(f"{proven.name} is not {netlist_file.name} less scan_out, physical cells and unused spares, so the "
                 f"equivalence proof read another build ({equal})")

    spef = present.get(f"{level}.spef")
    if spef:
        with open(spef) as handle:
            head = handle.read(4096)
        if not re.search(rf'^\*DESIGN\s+"{level}"', head, re.M):
            fail(f"{spef.name} is not extracted from {level}")

    for suffix, core_period in GRADES.items():
        for mode in ("func", "mbist", "shift"):
            sdc = present.get(f"{level}_{mode}{suffix}.sdc")
            if not sdc:
                continue
            text = sdc.read_text()
            if not re.search(rf"^current_design\s+{level}\s*$", text, re.M):
                fail(f"{sdc.name} is not written for {level}")
            wanted = SHIFT_PERIOD_PS if mode == "shift" else core_period
            clock = re.search(r"^create_clock\b.*?-name\s+clk\b.*?-period\s+([0-9.]+)", text, re.M) \
                or re.search(r"^create_clock\b.*?-period\s+([0-9.]+).*?-name\s+clk\b", text, re.M)
            if clock is None:
                fail(f"{sdc.name} creates no clock clk with a period")
            elif abs(float(clock.group(1)) - wanted) > 0.05:
                fail(f"{sdc.name} gives clk a period of {clock.group(1)} ps, not {wanted} ps")

    gds = present.get(f"{level}.gds")
    if gds:
        wanted = [level] + (list(PARTITIONS) if level == TOP else [])
        try:
            found = gds_structures(gds, wanted)
        except CheckError as error:
            fail(str(error))
        else:
            for name in wanted:
                if name not in found:
                    fail(f"{gds.name} has no structure {name}")


def same_logic(final, proven):
    """True when PROVEN is FINAL with scan_out as a wire and without physical cells and spares, else the first difference."""
    ports = {name: kind for name, kind in final.ports.items() if name != "scan_out"}
    if proven.ports != ports:
        return "ports differ"
    # the strip keeps used spares, whose connections must then match too
    kept = {name for name, master in final.instances.items()
            if not (PHYSICAL_CELLS.match(master) and not final.connections[name])
            and (not name.startswith(SPARE) or name in proven.instances)}
    if set(proven.instances) != kept:
        difference = sorted(set(proven.instances) ^ kept)
        return f"{len(difference)} instances differ, {difference[0]} among them"
    for name in kept:
        if proven.instances[name] != final.instances[name] or proven.connections[name] != final.connections[name]:
            return f"{name} differs"
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, type=Path, help="folder of LEVEL/ hand-off folders")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    problems = []
    for level in args.levels:
        folder = args.handoff / level
        if not folder.is_dir():
            problems.append(f"{level}: no folder {folder}")
            print(f"handoff-check FAIL {level}: no folder {folder}")
            continue
        check_level(folder, level, problems)
        if not any(problem.startswith(f"{level}:") for problem in problems):
            print(f"handoff-check {level}: PASS, {folder}")
    if problems:
        print(f"handoff-check: FAIL, {count(len(problems), 'problem')}")
        return 1
    print("handoff-check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
