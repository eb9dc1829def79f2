#!/usr/bin/env python3
"""Cells and power of routed levels by class, from whole sign-off runs.

Reads power/instances.tsv and report.json of each level's sign-off run
folder. The parser as the top's run sees it counts four lanes, the merge
and the top's own cells. Exits non-zero on a missing file, an instance
that fits no class or, with --base-mw, power outside the macros above that
figure plus the spare cells' leakage.
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

CLASSES = [
    "macros",
    "registers",
    "clock tree",
    "clock gates",
    "synthesized logic",
    "repair",
    "hold",
    "port buffers",
    "scan buffers",
    "spare",
]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PARTITIONS = {"parser_lane": 4, "parser_merge": 1}
REPAIR_PREFIXES = ("rebuffer", "remap", "split", "load_slew", "max_length",
                   "max_cap", "fanout", "wire", "gate_clone", "clone")
SPARE = "spare_"


def classify(name, master):
    if master.startswith("fake"):
        return "macros"
    # spare gates, flops and their tie cells, used by an ECO or not
    if name.startswith(SPARE):
        return "spare"
    if master.startswith("ICG"):
        return "clock gates"
    if re.match(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)", master):
        return "registers"
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock tree"
    if name.startswith("hold"):
        return "hold"
    if name.startswith(REPAIR_PREFIXES):
        return "repair"
    # the flow's port buffers, and those that the ECO puts back on an input
    if re.match(r"^(input|output)\d+$", name) or re.match(r"^port_restored\d+$", name):
        return "port buffers"
    if name.startswith(("scan_en_buffer", "scan_out_buffer")):
        return "scan buffers"
    # synthesis names its gates _N_, or after the register or module they
    # belong to, with a hierarchical prefix
    if re.match(r"^_\d+_(_\d+)?$", name) or "." in name or "$" in name:
        return "synthesized logic"
    return None


def read_level(folder):
    table = Path(folder) / "power" / "instances.tsv"
    report = Path(folder) / "report.json"
    for path in (table, report):
        if not path.is_file():
            sys.exit(f"power-classes: missing {path}")
    cells = {c: 0 for c in CLASSES}
    power = {c: 0.0 for c in CLASSES}
    physical = 0
    spare_leakage = 0.0
    partitions = {}
    unknown = []
    with open(table) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            name, master = row["instance"], row["cell"]
            if PHYSICAL.match(master):
                physical += 1
                continue
            if master in PARTITIONS:
                partitions[name] = master
                continue
            kind = classify(name, master)
            if kind is None:
                unknown.append(f"{name} {master}")
                continue
            cells[kind] += 1
            power[kind] += float(row["total_w"]) * 1e3
            if kind == "spare":
                spare_leakage += float(row["leakage_w"]) * 1e3
    if unknown:
        for line in unknown[:20]:
            print(f"power-classes: no class for {line}", file=sys.stderr)
        sys.exit(f"power-classes: {len(unknown)} instances of {table} fit no class")
    figures = json.load(open(report)).get("figures", {})
    if "power_mw" not in figures:
        sys.exit(f"power-classes: no power_mw in {report}")
    return {"cells": cells, "power": power, "physical": physical, "spare_leakage": spare_leakage,
            "partitions": partitions, "signoff_mw": figures["power_mw"]}


def add(total, level, count):
    for kind in CLASSES:
        total["cells"][kind] += level["cells"][kind] * count
        total["power"][kind] += level["power"][kind] * count
    total["spare_leakage"] += level["spare_leakage"] * count


def table_rows(name, level):
    cells = level["cells"]
    power = level["power"]
    rows = []
    for kind in CLASSES:
        rows.append((name, kind, cells[kind], power[kind]))
    outside = sum(power[k] for k in CLASSES if k != "macros")
    added = sum(cells[k] for k in ("repair", "hold"))
    rows.append((name, "all cells", sum(cells.values()), sum(power.values())))
    rows.append((name, "outside the macros", sum(cells.values()) - cells["macros"], outside))
    rows.append((name, "repair and hold", added, power["repair"] + power["hold"]))
    return rows


def outside(level):
    return sum(level["power"][kind] for kind in CLASSES if kind != "macros")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="LEVEL=FOLDER",
                        help="a level's sign-off run folder")
    parser.add_argument("--csv", help="write the table here as well")
    parser.add_argument("--base-mw", type=float,
                        help="the whole parser's power outside the macros may exceed this by the spares' leakage alone")
    args = parser.parse_args()

    levels = {}
    for item in args.run:
        level, _, folder = item.partition("=")
        levels[level] = read_level(folder)

    rows = []
    whole = None
    for level, data in levels.items():
        rows += table_rows(level, data)
    if "parser" in levels:
        top = levels["parser"]
        placed = set(top["partitions"].values())
        missing = [p for p in placed if p not in levels]
        if missing:
            sys.exit(f"power-classes: the top places {' '.join(missing)}, give its run too")
        whole = {"cells": {c: 0 for c in CLASSES}, "power": {c: 0.0 for c in CLASSES}, "spare_leakage": 0.0}
        add(whole, top, 1)
        for instance, master in sorted(top["partitions"].items()):
            add(whole, levels[master], 1)
        rows += table_rows("parser, whole", whole)

    width = max(len(r[0]) for r in rows)
    print(f"{'level':<{width}}  {'class':<20} {'cells':>8} {'power mW':>10}")
    for level, kind, count, mw in rows:
        print(f"{level:<{width}}  {kind:<20} {count:>8} {mw:>10.2f}")
    for level, data in levels.items():
        print(f"{level}: sign-off power_mw {data['signoff_mw']:.1f}, physical-only cells {data['physical']}, "
              f"{data['cells']['spare']} spare cells with {1e3 * data['spare_leakage']:.4f} uW of leakage")
    if whole is not None:
        print(f"parser, whole: {whole['cells']['spare']} spare cells with {1e3 * whole['spare_leakage']:.4f} uW of leakage")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            out = csv.writer(handle)
            out.writerow(["level", "class", "cells", "power_mw"])
            for level, kind, count, mw in rows:
                out.writerow([level, kind, count, f"{mw:.3f}"])

    if args.base_mw is not None:
        if whole is None:
            sys.exit("power-classes: --base-mw needs the top's run")
        limit = args.base_mw + whole["spare_leakage"]
        verdict = "PASS" if outside(whole) <= limit else "FAIL"
        print(f"power-classes: {verdict}, {outside(whole):.3f} mW outside the macros, at most {args.base_mw:.2f} mW "
              f"and the spares' leakage of {1e3 * whole['spare_leakage']:.4f} uW, {limit:.4f} mW")
        if verdict == "FAIL":
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
