#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

# the specification's limits (section Spare cells)
SHARE_LOW = 1.0
SHARE_HIGH = 2.0
REACH = 30.0

PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_(g\d+)_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"^spare_(g\d+)_tie_(\d+)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class CheckError(Exception):
    pass


def read_sizes(lef_dir):
    """Return {master: (width, height)} of the kit's standard cells, in um."""
    paths = sorted(Path(lef_dir).glob("asap7sc7p5t_28_*_1x_*.lef"))
    if not paths:
        raise CheckError(f"no cell LEF in {lef_dir}")
    sizes = {}
    for path in paths:
        master = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def group_setting(path, name):
    """Masters in order of the group that a make file sets as NAME, or None."""
    text = path.read_text().replace("\\\n", " ")
    match = re.search(rf"^\s*export\s+{name}\s*[:?]?=\s*(.*)$", text, re.M)
    if match is None:
        return None
    words = match.group(1).split()
    if len(words) % 2:
        raise CheckError(f"{path}: {name} is not a list of masters and counts")
    masters = []
    for master, count in zip(words[0::2], words[1::2]):
        masters.extend([master] * int(count))
    return masters


def read_groups(flow, level):
    """The groups a level may hold: the settings' group, and the level's
    smaller group where its reach sets the count."""
    path = Path(flow) / "settings.mk"
    if not path.is_file():
        raise CheckError(f"no flow settings {path}")
    group = group_setting(path, "SPARE_GROUP")
    if group is None:
        raise CheckError(f"{path} sets no SPARE_GROUP")
    groups = [group]
    config = Path(flow) / level / "config.mk"
    if not config.is_file():
        raise CheckError(f"no flow settings {config}")
    smaller = group_setting(config, "SPARE_REACH_GROUP")
    if smaller is not None:
        groups.append(smaller)
    return groups


class Layout:
    """Components and the spares' connections of one DEF."""

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise CheckError(f"no DEF {path}")
        self.units = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self._read()

    def _read(self):
        section = None
        net = None
        in_pins = False
        with open(self.path) as handle:
            for line in handle:
                stripped = line.strip()
                if section is None:
                    if stripped.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(stripped.split()[3])
                    elif stripped.startswith("COMPONENTS "):
                        section = "components"
                    elif stripped.startswith("NETS "):
                        section = "nets"
                    continue
                if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                    section = None
                    continue
                if section == "components":
                    if not stripped.startswith("-"):
                        continue
                    match = COMPONENT.match(line)
                    if match is None:
                        if re.search(r"\+\s+UNPLACED", line):
                            raise CheckError(f"{self.path}: unplaced component: {stripped}")
                        raise CheckError(f"{self.path}: unparsed component line: {stripped}")
                    name, master, status, x, y, orient = match.groups()
                    self.components[name] = (master, int(x), int(y), orient, status)
                    continue
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    in_pins = True
                    text = stripped[2 + len(net) + 1:]
                else:
                    text = stripped
                if in_pins and net is not None:
                    head, plus, _ = text.partition("+")
                    head = head.split(";")[0]
                    pairs = PAIR.findall(head)
                    if pairs:
                        self.nets.setdefault(net, []).extend(pairs)
                    if plus or ";" in text:
                        in_pins = False
                if stripped.endswith(";"):
                    net = None
        if self.units is None or not self.components:
            raise CheckError(f"{self.path}: no units or no components")
        for net, pins in self.nets.items():
            for instance, pin in pins:
                if instance.startswith(PREFIX):
                    self.pins.setdefault(instance, {})[pin] = net

    def spares(self):
        return {name: entry for name, entry in self.components.items() if name.startswith(PREFIX)}


def describe(level, layout, sizes, allowed):
    """Check one level; return its facts, inventory rows and problems."""
    problems = []
    scale = 1.0 / layout.units
    groups = {}
    spare_area = 0.0
    by_master = Counter()
    rows = []
    for name, (master, x, y, orient, status) in sorted(layout.spares().items()):
        match = SPARE_NAME.match(name)
        if match is None:
            problems.append(f"spare instance {name} does not follow spare_gNNN_KIND_N")
            continue
        if master not in sizes:
            problems.append(f"spare {name} has master {master}, which is no kit cell")
            continue
        width, height = sizes[master]
        group_name = match.group(1)
        left, bottom = x * scale, y * scale
        entry = groups.setdefault(group_name, {"cells": [], "box": [math.inf, math.inf, -math.inf, -math.inf]})
        entry["cells"].append((left, name, master))
        box = entry["box"]
        box[0], box[1] = min(box[0], left), min(box[1], bottom)
        box[2], box[3] = max(box[2], left + width), max(box[3], bottom + height)
        spare_area += width * height
        by_master[master] += 1
        pins = layout.pins.get(name, {})
        ties = {net for net in pins.values() if TIE_NET.match(net) and TIE_NET.match(net).group(1) == group_name}
        if master.startswith("TIE"):
            loads = layout.nets.get(next(iter(pins.values()), ""), [])
            outside = [pin for pin in loads if not pin[0].startswith(f"spare_{group_name}_")]
            state = "used" if outside else "tie"
        else:
            state = "free" if pins and set(pins.values()) <= ties and len(ties) == 1 else "used"
            if not pins:
                state = "used"
        rows.append((name, group_name, master, f"{left:.3f}", f"{bottom:.3f}", orient, status, state))

    for group_name, entry in sorted(groups.items()):
        masters = [master for _, _, master in sorted(entry["cells"])]
        if masters not in allowed:
            problems.append(f"group {group_name} holds {' '.join(masters)}, not a group of the settings")
        box = entry["box"]
        if box[3] - box[1] > sizes[masters[0]][1] + 1e-6 or abs((box[2] - box[0]) - sum(sizes[m][0] for m in masters)) > 1e-6:
            problems.append(f"group {group_name} does not abut in one row")
        entry["centre"] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    # the level's own standard cells, with fillers, decaps and taps left out
    cell_area = 0.0
    farthest = (0.0, None, None)
    centres = [(entry["centre"], name) for name, entry in sorted(groups.items())]
    for name, (master, x, y, orient, status) in layout.components.items():
        if name.startswith(PREFIX) or PHYSICAL.match(master):
            continue
        if master not in sizes:
            if KIT_CELL.search(master):
                raise CheckError(f"{level}: no LEF size of {master}")
            continue
        width, height = sizes[master]
        cell_area += width * height
        if not centres:
            continue
        cx, cy = x * scale + width / 2, y * scale + height / 2
        nearest = min((math.hypot(cx - gx, cy - gy), group_name) for (gx, gy), group_name in centres)
        if nearest[0] > farthest[0]:
            farthest = (nearest[0], name, nearest[1])

    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    if not groups:
        problems.append("no spare groups")
    else:
        if not SHARE_LOW <= share <= SHARE_HIGH:
            problems.append(f"spare area {share:.2f}% of the standard cells, outside {SHARE_LOW:g}% to {SHARE_HIGH:g}%")
        if farthest[0] > REACH:
            problems.append(f"{farthest[1]} lies {farthest[0]:.1f} um from the nearest group, over {REACH:g} um")
    facts = {"groups": groups, "by_master": by_master, "spare_area": spare_area, "cell_area": cell_area,
             "share": share, "farthest": farthest, "states": Counter(row[7] for row in rows)}
    return facts, rows, problems


def compare(level, earlier, layout):
    """Differences of the spares' masters, places and connections between two DEFs."""
    problems = []
    before, after = earlier.spares(), layout.spares()
    for name in sorted(set(before) - set(after)):
        problems.append(f"{name} removed since {earlier.path.name}")
    for name in sorted(set(after) - set(before)):
        problems.append(f"{name} added since {earlier.path.name}")
    for name in sorted(set(before) & set(after)):
        master, x, y, orient, _ = before[name]
        new_master, new_x, new_y, new_orient, _ = after[name]
        if master != new_master:
            problems.append(f"{name} {master} became {new_master}")
        if (x, y, orient) != (new_x, new_y, new_orient):
            problems.append(f"{name} moved from ({x} {y}) {orient} to ({new_x} {new_y}) {new_orient}")
        if earlier.pins.get(name, {}) != layout.pins.get(name, {}):
            problems.append(f"{name} connections changed: {earlier.pins.get(name)} to {layout.pins.get(name)}")
    for net in sorted(net for net in earlier.nets if TIE_NET.match(net)):
        if sorted(earlier.nets[net]) != sorted(layout.nets.get(net, [])):
            problems.append(f"tie net {net} changed")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", action="append", required=True, metavar="LEVEL=PATH")
    parser.add_argument("--since", action="append", default=[], metavar="LEVEL=PATH",
                        help="an earlier DEF of the level, whose spares must be the same")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--flow", default="flow", help="folder of the flow's settings")
    parser.add_argument("--inventory", type=Path, help="write LEVEL.tsv of every spare cell to this folder")
    args = parser.parse_args()

    status = 0
    try:
        sizes = read_sizes(args.lef_dir)
        groups = {entry.partition("=")[0]: read_groups(args.flow, entry.partition("=")[0]) for entry in args.defs}
    except CheckError as error:
        print(f"spare-report FAIL: {error}")
        return 1
    missing = sorted({master for level_groups in groups.values() for group in level_groups
                      for master in group if master not in sizes})
    if missing:
        print(f"spare-report FAIL: no LEF of {' '.join(missing)}")
        return 1
    since = dict(entry.partition("=")[::2] for entry in args.since)

    for entry in args.defs:
        level, _, path = entry.partition("=")
        try:
            layout = Layout(path)
            facts, rows, problems = describe(level, layout, sizes, groups[level])
            if level in since:
                problems += compare(level, Layout(since[level]), layout)
        except CheckError as error:
            print(f"spare-report {level}: FAIL, {error}")
            status = 1
            continue

        print(f"== {level} ({path})")
        if facts["groups"]:
            print(f"{len(facts['groups'])} groups, {sum(facts['by_master'].values())} spare cells: "
                  + ", ".join(f"{count} {state}" for state, count in sorted(facts["states"].items())))
            print("master\tcount")
            for master, count in sorted(facts["by_master"].items()):
                print(f"{master}\t{count}")
            print("group\tx\ty\tcells\tfree")
            for name, entry in sorted(facts["groups"].items()):
                free = sum(1 for row in rows if row[1] == name and row[7] == "free")
                x, y = entry["centre"]
                print(f"{name}\t{x:.3f}\t{y:.3f}\t{len(entry['cells'])}\t{free}")
        print(f"spare area {facts['spare_area']:.1f} um2, {facts['share']:.2f}% of {facts['cell_area']:.1f} um2 "
              "of standard cells (spares, fillers, decaps and taps not counted)")
        distance, cell, nearest = facts["farthest"]
        if cell:
            print(f"farthest cell from a group centre: {cell}, {distance:.1f} um from {nearest}")
        if level in since:
            print(f"spares compared with {since[level]}")
        for problem in problems:
            print(f"FAIL {level}: {problem}")
        print(f"spare-report {level}: {'FAIL' if problems else 'PASS'}")
        if problems:
            status = 1

        if args.inventory:
            args.inventory.mkdir(parents=True, exist_ok=True)
            with open(args.inventory / f"{level}.tsv", "w") as handle:
                handle.write(f"# generated by flow/checks/spare_report.py from the routed {level} "
                             f"({Path(path).name}), do not edit\n")
                handle.write("instance\tgroup\tmaster\tx\ty\torientation\tstatus\tstate\n")
                for row in rows:
                    handle.write("\t".join(row) + "\n")
    print(f"spare-report: {'FAIL' if status else 'PASS'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
