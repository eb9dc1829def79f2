#!/usr/bin/env python3
"""Write a level's design file for another speed grade: clk's period and
target, and every bench run with the bench's clock at that period."""

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

with open(args.source) as handle:
    design = json.load(handle)

clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit(f"{args.source}: expected one clock on port clk, found {len(clocks)}")
clocks[0]["period_ns"] = args.period_ns
clocks[0]["target_ns"] = args.period_ns

plusargs = design["bench"]["plusargs"]
if not plusargs or any("+period_ns=" in run for run in plusargs):
    sys.exit(f"{args.source}: no bench runs, or a run that sets its own period")
design["bench"]["plusargs"] = [f"{run} +period_ns={args.period_ns:g}" for run in plusargs]

with open(args.target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
