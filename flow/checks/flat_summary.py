#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

# corner names that signoff may give the slow and the fast corner
CORNER_NAMES = {"slow": ("SS", "slow", "WC", "ss"), "fast": ("FF", "fast", "BC", "ff")}


def read_pending(path, key):
    """Keys of the project's own rows that belong to this check."""
    keys = []
    if not path.is_file():
        return keys
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#") and ":" not in words[0] and words[0].split("/")[0] == key:
            keys.append(words[0])
    return keys


def pending(keys, item):
    return [key for key in keys if fnmatch.fnmatchcase(item, key) or item.startswith(key + "/") or key == item]


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        name, _, value = line.partition("\t")
        try:
            figures[name] = float(value)
        except ValueError:
            raise ValueError(f"{path}:{number}: unparsed line {line!r}")
    return figures


def hierarchical(report, kind, mode, corner):
    """The top's own slack of signoff's whole run, in ns, or None."""
    figures = report.get("figures", {})
    for name in CORNER_NAMES[corner]:
        value = figures.get(f"{kind}_slack_{mode}_{name}_ns")
        if value is not None:
            return float(value)
    items = report.get("checks", {}).get("slack", {}).get("items", [])
    for item in items:
        for name in CORNER_NAMES[corner]:
            if item.get("name") == f"{kind}/{mode}/{name}":
                found = re.search(r"-?\d+(\.\d+)?", item.get("text", ""))
                if found:
                    return float(found.group(0))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--hierarchical", required=True, type=Path)
    parser.add_argument("--pending", required=True, type=Path)
    parser.add_argument("--key", required=True)
    args = parser.parse_args()

    failures = []
    waived = []
    notes = []
    keys = read_pending(args.pending, args.key)

    inputs = args.runs / "inputs.tsv"
    if inputs.is_file():
        print("inputs:")
        for line in inputs.read_text().splitlines():
            print("  " + line.replace("\t", "  "))
    else:
        failures.append(f"{inputs} is missing")

    report = None
    if args.hierarchical.is_file():
        report = json.loads(args.hierarchical.read_text())
        print(f"hierarchical figures from {args.hierarchical} (verdict {report.get('verdict')})")
    else:
        failures.append(f"no hierarchical report {args.hierarchical}: the top has no whole sign-off run")

    levels = ["top"] + args.instances
    rows = []
    clocks = []
    for mode in args.modes:
        for corner in args.corners:
            run = args.runs / f"{mode}_{corner}"
            name = f"{mode}/{corner}"
            exit_file = run / "exit.txt"
            exit_code = exit_file.read_text().strip() if exit_file.is_file() else "none"
            if exit_code != "0":
                failures.append(f"{name}: timing session exit {exit_code}, see {run / 'timing.log'}")
            try:
                figures = read_figures(run / "figures.tsv")
            except (OSError, ValueError) as error:
                failures.append(f"{name}: no figures ({error})")
                figures = {}

            expected = len(args.instances) + 1
            if figures.get("parasitics_read") != expected:
                failures.append(f"{name}: parasitics read for {figures.get('parasitics_read', 0):.0f} of {expected} "
                                "netlists, so wires are not timed")
            if figures.get("unannotated_drivers") != 0:
                count = figures.get("unannotated_drivers")
                failures.append(f"{name}: {'an unknown number of' if count is None else int(count)} drivers "
                                "without parasitics")
            if figures.get("unloaded_unannotated_drivers"):
                notes.append(f"{name}: {int(figures['unloaded_unannotated_drivers'])} drivers without a load "
                             "carry no parasitics")
            if figures.get("partially_annotated_drivers") is None:
                failures.append(f"{name}: no count of partially annotated drivers")
            elif figures["partially_annotated_drivers"] > 0:
                notes.append(f"{name}: {int(figures['partially_annotated_drivers'])} drivers partially annotated")

            for kind in ("setup", "hold"):
                wns = figures.get(f"{kind}_wns_ns")
                tns = figures.get(f"{kind}_tns_ns")
                top = hierarchical(report, kind, mode, corner) if report else None
                rows.append((kind, mode, corner, wns, tns, top))
                if wns is None or tns is None:
                    failures.append(f"{name}: {kind} WNS or TNS missing")
                elif wns < 0:
                    item = f"{args.key}/{kind}/{mode}/{corner}"
                    text = f"{name}: {kind} WNS {wns:.4f} ns, TNS {tns:.4f} ns"
                    if pending(keys, item):
                        waived.append(f"{text} (pending as {', '.join(pending(keys, item))})")
                    else:
                        failures.append(text)
                if report and top is None:
                    failures.append(f"{name}: the hierarchical {kind} slack is missing from {args.hierarchical}")

            for level in levels:
                entry = [figures.get(f"clock_{field}_{level}_ns") for field in ("latency_min", "latency_mean",
                                                                              "latency_max", "skew")]
                clocks.append((mode, corner, level, figures.get(f"clock_registers_{level}"), *entry))
                if None in entry:
                    failures.append(f"{name}: clock insertion figures of {level} missing")
            if figures.get("clock_skew_all_ns") is None:
                failures.append(f"{name}: skew across the levels missing")
            clocks.append((mode, corner, "all levels", None, None, None, None, figures.get("clock_skew_all_ns")))

    def show(value):
        return "missing" if value is None else f"{value:.4f}"

    print()
    print(f"{'check':6} {'mode':6} {'corner':6} {'flat WNS ns':>12} {'flat TNS ns':>13} {'top WNS ns':>11}")
    for kind, mode, corner, wns, tns, top in rows:
        print(f"{kind:6} {mode:6} {corner:6} {show(wns):>12} {show(tns):>13} {show(top):>11}")
    if report:
        figures = report.get("figures", {})
        print(f"top's own clock (hierarchical): latency {figures.get('clock_latency_ns', 'missing')} ns, "
              f"skew {figures.get('clock_skew_ns', 'missing')} ns")

    print()
    print("clock insertion delay at the registers, late rising arrival")
    print(f"{'mode':6} {'corner':6} {'level':10} {'registers':>9} {'min ns':>8} {'mean ns':>8} {'max ns':>8} {'skew ns':>8}")
    for mode, corner, level, count, low, mean, high, skew in clocks:
        count_text = "" if count is None else str(int(count))
        low_text = "" if level == "all levels" else show(low)
        mean_text = "" if level == "all levels" else show(mean)
        high_text = "" if level == "all levels" else show(high)
        print(f"{mode:6} {corner:6} {level:10} {count_text:>9} {low_text:>8} {mean_text:>8} {high_text:>8} {show(skew):>8}")

    print()
    for text in notes:
        print(f"note: {text}")
    for text in waived:
        print(f"pending: {text}")
    for text in failures:
        print(f"FAIL: {text}")
    if failures:
        print(f"flat-timing: FAIL, {len(failures)} findings")
        return 1
    print("flat-timing: PASS" + (f" with {len(waived)} pending" if waived else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
