#!/usr/bin/env python3
"""Fail when a final netlist holds a master of the flow's dont-use list.

The clock gates that the RTL places through its clock-gate wrapper are the
only cells of the list that may stand, and only under the wrapper's
instance name.
"""

import argparse
import collections
import fnmatch
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
WRAPPER_CELL = re.compile(r"(^|\.)u_cell$")
SPARE = "spare_"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patterns", required=True, help="the flow's dont-use list")
    parser.add_argument("--wrapper-masters", default="ICG*",
                        help="masters that the clock-gate wrapper places")
    parser.add_argument("--netlist", action="append", required=True, metavar="LEVEL=FILE")
    args = parser.parse_args()

    patterns = args.patterns.split()
    wrapper = args.wrapper_masters.split()
    if not patterns:
        sys.exit("dont-use-check: empty dont-use list")
    status = 0
    for item in args.netlist:
        level, _, path = item.partition("=")
        path = Path(path)
        if not path.is_file():
            print(f"dont-use-check {level}: FAIL, no netlist {path}")
            status = 1
            continue
        cells = 0
        spares = 0
        barred = collections.Counter()
        barred_spares = collections.Counter()
        examples = {}
        for line in path.open():
            match = CELL.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, name = match.group(1), match.group(2).lstrip("\\")
            cells += 1
            spare = name.startswith(SPARE)
            spares += spare
            if not any(fnmatch.fnmatchcase(master, p) for p in patterns):
                continue
            if WRAPPER_CELL.search(name) and any(fnmatch.fnmatchcase(master, p) for p in wrapper):
                continue
            barred[master] += 1
            barred_spares[master] += spare
            examples.setdefault(master, name)
        if cells == 0:
            print(f"dont-use-check {level}: FAIL, no cells read from {path}")
            status = 1
        elif barred:
            total = sum(barred.values())
            print(f"dont-use-check {level}: FAIL, {total} of {cells} cells are dont-use masters, "
                  f"{sum(barred_spares.values())} of them among the {spares} spare cells")
            for master, count in barred.most_common():
                print(f"  {count:6d} {master} (e.g. {examples[master]}), {barred_spares[master]} spare")
            status = 1
        else:
            print(f"dont-use-check {level}: pass, {cells} cells, none of a dont-use master")
            print(f"dont-use-check {level}: {spares} of them spare cells")
    return status


if __name__ == "__main__":
    sys.exit(main())
