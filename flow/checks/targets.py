#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import Counter
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
SPARE = "spare_"


def count_cells(def_path):
    """Standard cells of a DEF by Vt, the masters that are not standard cells, and the spare cells apart."""
    by_vt = Counter()
    others = Counter()
    spares = 0
    inside = False
    pending = ""
    with open(def_path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                inside = stripped.startswith("COMPONENTS ")
                continue
            if stripped.startswith("END COMPONENTS"):
                return by_vt, others, spares
            pending += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = pending.split()
            pending = ""
            if len(words) < 3 or words[0] != "-":
                raise ValueError(f"{def_path}: unparsed component {' '.join(words)[:80]}")
            master = words[2]
            if PHYSICAL.match(master):
                continue
            if words[1].startswith(SPARE):
                spares += 1
                continue
            match = VT.search(master)
            if match:
                by_vt[match.group(1)] += 1
            else:
                others[master] += 1
    raise ValueError(f"{def_path}: no complete COMPONENTS section")


def rail_drops(report):
    """IR drop in percent by supply net, from signoff's report."""
    figures = report.get("figures", {})
    rails = {}
    for name, value in figures.items():
        match = re.fullmatch(r"ir_drop_pct_(\w+)", name)
        if match:
            rails[match.group(1)] = float(value)
    if not rails:
        for item in report.get("checks", {}).get("ir", {}).get("items", []):
            found = re.search(r"(\d+(\.\d+)?)\s*%", item.get("text", ""))
            if found and item.get("name"):
                rails[item["name"].split("/")[-1]] = float(found.group(1))
    return rails


SLEW_HEADER = ["pin", "kind", "clocks", "rise_ps", "fall_ps"]
SLEW_LISTED = 40
SLEW_KINDS = {"source", "port", "buffer", "inverter", "gate", "logic", "register", "macro", "data"}


def clock_slew_limit(plan_value, sdc_dir, failures):
    """The plan's clock-path slew limit, tightened by any set_max_transition -clock_path of the SDCs."""
    try:
        limit = float(plan_value)
    except ValueError:
        failures.append(f"clock-pin slew: no limit from the clock-tree plan (given '{plan_value}')")
        return None, ""
    sources = [f"{limit:g} ps given"]
    for sdc in sorted(sdc_dir.glob("*.sdc")):
        for number, line in enumerate(sdc.read_text().splitlines(), 1):
            code = line.split("#", 1)[0]
            if not (re.search(r"\bset_max_transition\b", code) and "-clock_path" in code):
                continue
            value = re.search(r"\bset_max_transition\s+(?:-\S+\s+)*?([0-9]+(?:\.[0-9]*)?)\b", code)
            if not value:
                failures.append(f"clock-pin slew: limit in {sdc}:{number} not understood")
                continue
            limit = min(limit, float(value.group(1)))
            sources.append(f"{sdc}:{number}")
    if len(sources) == 1:
        sources.append(f"no SDC in {sdc_dir} sets set_max_transition -clock_path")
    return limit, ", ".join(sources)


def read_slew_table(path):
    """Pins of a clock network with their kind, clocks and the larger of rise and fall slew in ps."""
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != SLEW_HEADER:
        raise ValueError(f"{path} does not start with the header {' '.join(SLEW_HEADER)}")
    pins = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(SLEW_HEADER) or fields[1] not in SLEW_KINDS or not fields[2]:
                raise ValueError
            rise, fall = float(fields[3]), float(fields[4])
            if not (math.isfinite(rise) and math.isfinite(fall)):
                raise ValueError
        except ValueError:
            raise ValueError(f"{path}:{number}: line not understood: {line[:80]}") from None
        if min(rise, fall) <= 0:
            raise ValueError(f"{path}:{number}: no slew read at {fields[0]}")
        pins.append((fields[0], fields[1], fields[2], max(rise, fall)))
    if not any(kind in ("register", "macro") for _, kind, _, _ in pins):
        raise ValueError(f"{path} holds no clock pin of a register or macro")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", action="append", required=True, help="LEVEL=DEF=final|placed")
    parser.add_argument("--instance", action="append", required=True, help="INSTANCE=LEVEL in the top")
    parser.add_argument("--report", action="append", required=True, help="LEVEL=report.json")
    parser.add_argument("--top", required=True)
    parser.add_argument("--slvt-pct", type=float, required=True)
    parser.add_argument("--ir-top-pct", type=float, required=True)
    parser.add_argument("--ir-partition-pct", type=float, required=True)
    parser.add_argument("--ir-sum-pct", type=float, required=True)
    parser.add_argument("--sdc-dir", required=True, type=Path)
    parser.add_argument("--cts-log", required=True, type=Path, help="the top's clock tree log")
    parser.add_argument("--spread-ps", type=float, required=True)
    parser.add_argument("--clock-slew-limit-ps", required=True, help="the clock-tree plan's limit")
    parser.add_argument("--clock-slew", action="append", required=True, help="LEVEL=MODE=CORNER=TSV")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    failures = []
    lines = []

    def say(text):
        lines.append(text)
        print(text)

    # SLVT share
    layouts = {}
    for entry in args.layout:
        level, path, kind = entry.split("=")
        layouts[level] = (Path(path), kind)
    instances = dict(entry.split("=") for entry in args.instance)
    counts = {}
    spare_counts = {}
    say("SLVT share of the standard cells (taps, fillers, decaps and spare cells left out)")
    say(f"{'level':14} {'layout':7} {'cells':>8} {'SLVT':>7} {'share %':>8} {'spares':>7}  file")
    for level, (path, kind) in layouts.items():
        try:
            by_vt, others, spares = count_cells(path)
        except (OSError, ValueError) as error:
            failures.append(f"SLVT {level}: {error}")
            continue
        total = sum(by_vt.values())
        if total == 0:
            failures.append(f"SLVT {level}: no standard cells in {path}")
            continue
        counts[level] = by_vt
        spare_counts[level] = spares
        share = 100.0 * by_vt["SL"] / total
        say(f"{level:14} {kind:7} {total:>8} {by_vt['SL']:>7} {share:>8.2f} {spares:>7}  {path}")
        if share > args.slvt_pct:
            failures.append(f"SLVT {level}: {share:.2f}% of cells, more than {args.slvt_pct}%")
        if kind != "final":
            say(f"  note: {level} is not routed yet, so its {kind} layout was counted")
    if args.top in counts and all(level in counts for level in instances.values()):
        overall = Counter(counts[args.top])
        spares = spare_counts[args.top]
        for level in instances.values():
            overall.update(counts[level])
            spares += spare_counts[level]
        total = sum(overall.values())
        share = 100.0 * overall["SL"] / total
        say(f"{'overall':14} {'':7} {total:>8} {overall['SL']:>7} {share:>8.2f} {spares:>7}  "
            f"top and {len(instances)} partition copies")
        if share > args.slvt_pct:
            failures.append(f"SLVT overall: {share:.2f}% of cells, more than {args.slvt_pct}%")
    else:
        failures.append("SLVT overall: a level's count is missing")

    # IR drop split
    say("")
    say(f"IR drop by level and rail: top at most {args.ir_top_pct}%, each partition at most "
        f"{args.ir_partition_pct}%, top and partition together at most {args.ir_sum_pct}%")
    drops = {}
    for entry in args.report:
        level, path = entry.split("=")
        path = Path(path)
        if not path.is_file():
            failures.append(f"IR {level}: no sign-off report {path}")
            continue
        try:
            report = json.loads(path.read_text())
        except ValueError as error:
            failures.append(f"IR {level}: {path} unreadable ({error})")
            continue
        rails = rail_drops(report)
        worst = report.get("figures", {}).get("ir_drop_pct")
        if not rails and worst is None:
            failures.append(f"IR {level}: {path} has no ir_drop_pct")
            continue
        if not rails:
            rails = {"every rail": float(worst)}
            say(f"  note: {path} gives no drop by rail, so its worst drop stands for every rail")
        drops[level] = rails
        limit = args.ir_top_pct if level == args.top else args.ir_partition_pct
        for rail, value in sorted(rails.items()):
            say(f"{level:14} {rail:10} {value:7.3f} %  limit {limit} %  ({path}, verdict {report.get('verdict')})")
            if value > limit:
                failures.append(f"IR {level} {rail}: {value:.3f}% over {limit}%")
    if args.top in drops:
        for level in sorted(set(instances.values())):
            if level not in drops:
                continue
            for rail, top_value in sorted(drops[args.top].items()):
                partition_value = drops[level].get(rail, drops[level].get("every rail"))
                if partition_value is None:
                    failures.append(f"IR sum {rail}: {level} gives no drop on this rail")
                    continue
                total = top_value + partition_value
                say(f"{'top + ' + level:24} {rail:10} {total:7.3f} %  limit {args.ir_sum_pct} %")
                if total > args.ir_sum_pct:
                    failures.append(f"IR sum {args.top} and {level} on {rail}: {total:.3f}% over {args.ir_sum_pct}%")

    # insertion delay and skew across the levels: the top's trunk balances
    # each partition's clock pin against that partition's own tree
    say("")
    say(f"clock insertion across levels: register groups within {args.spread_ps} ps at the slow corner")
    rounds = []
    if args.cts_log.is_file():
        pattern = re.compile(r"^cts: (?:round \d+|after \d+ trims), register groups at (.*), spread ([0-9.]+) ps(?:, [0-9.]+ ps a delay buffer)?$")
        for line in args.cts_log.read_text().splitlines():
            match = pattern.match(line)
            if match:
                rounds.append((match.group(1), float(match.group(2))))
    if not rounds:
        failures.append(f"insertion: no balance report in {args.cts_log}")
    else:
        groups, spread = rounds[-1]
        say(f"  {groups}; spread {spread:.1f} ps ({args.cts_log})")
        if spread > args.spread_ps:
            failures.append(f"insertion: register groups spread {spread:.1f} ps, over {args.spread_ps} ps")
    for entry in args.report:
        level, path = entry.split("=")
        path = Path(path)
        if path.is_file():
            figures = json.loads(path.read_text()).get("figures", {})
            latency = figures.get("clock_latency_ns")
            skew = figures.get("clock_skew_ns")
            if latency is None or skew is None:
                failures.append(f"insertion {level}: {path} has no clock_latency_ns or clock_skew_ns")
            else:
                say(f"  {level:14} own registers: latency {1000 * latency:.1f} ps, skew {1000 * skew:.1f} ps ({path})")

    # clock-pin slew at every pin of each level's clock network
    say("")
    limit, sources = clock_slew_limit(args.clock_slew_limit_ps, args.sdc_dir, failures)
    if limit is not None:
        say(f"clock-pin slew: every pin of each level's clock network at most {limit:g} ps ({sources})")
        say(f"{'level':14} {'mode':6} {'corner':6} {'pins':>6} {'no clock':>8} {'worst ps':>9} {'over':>5}  worst pin")
        over_pins = {}
        for entry in args.clock_slew:
            level, mode, corner, path = entry.split("=", 3)
            path = Path(path)
            label = f"{level} {mode} {corner}"
            log = path.with_suffix(".log")
            if not path.is_file():
                failures.append(f"clock-pin slew {label}: no table {path} (log {log})")
                continue
            try:
                pins = read_slew_table(path)
            except ValueError as error:
                failures.append(f"clock-pin slew {label}: {error}")
                continue
            worst = max(pins, key=lambda pin: pin[3])
            over = [pin for pin in pins if pin[3] > limit]
            unclocked = sum(1 for pin in pins if pin[2] == "-")
            say(f"{level:14} {mode:6} {corner:6} {len(pins):>6} {unclocked:>8} {worst[3]:>9.1f} {len(over):>5}  "
                f"{worst[0]} ({worst[1]})")
            if over:
                failures.append(f"clock-pin slew {label}: {len(over)} pins over {limit:g} ps, worst {worst[3]:.1f} ps "
                                f"at {worst[0]}")
            for name, kind, _, slew in over:
                key = (level, corner, name, kind)
                slew_before, modes = over_pins.get(key, (0.0, []))
                over_pins[key] = (max(slew_before, slew), modes + [mode])
        if over_pins:
            listed = sorted(over_pins.items(), key=lambda item: -item[1][0])
            say(f"  pins over {limit:g} ps, by level and corner, worst first:")
            for (level, corner, name, kind), (slew, modes) in listed[:SLEW_LISTED]:
                say(f"  {slew:6.1f} ps  {level} {corner} {name} ({kind}; {', '.join(modes)})")
            if len(listed) > SLEW_LISTED:
                say(f"  and {len(listed) - SLEW_LISTED} more")

    say("")
    for text in failures:
        say(f"FAIL: {text}")
    say(f"targets-check: {'FAIL, ' + str(len(failures)) + ' findings' if failures else 'PASS'}")
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "targets.txt").write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
