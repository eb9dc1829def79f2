#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import fnmatch
import os
import re
import statistics
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TCL = os.path.join(ROOT, "flow", "scripts", "repair_classes.tcl")

STAGES = [
    "1_synth", "2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell",
    "2_4_floorplan_pdn", "3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp",
    "3_4_place_resized", "3_5_place_dp", "3_6_place_repair_timing", "3_7_scan",
    "4_1_cts", "5_1_grt", "5_2_route", "5_3_fillcell", "5_4_eco", "6_1_fill", "6_final",
]

# The kinds follow what each stage's log reports: repair_design counts slew,
# capacitance and fanout violations, repair_timing counts setup and hold
# endpoints, and the flow's own scripts name their cells.
PREFIXES = [
    (r"hold", "hold"),
    (r"rebuffer", "setup, rebuffering"),
    (r"split", "setup, load splitting"),
    (r"clone", "setup, gate cloning"),
    (r"remap", "setup, logic rebuilt"),
    (r"load_slew", "slew"),
    (r"max_cap", "capacitance"),
    (r"fanout", "fanout"),
    (r"wire", "wire length"),
    (r"max_length", "wire length"),
    (r"input", "port buffering"),
    (r"output", "port buffering"),
    (r"port_restored", "port buffering"),
    (r"clkbuf_memory", "clock tree, memory leaf"),
    (r"clkbuf_delay", "clock tree, balance delay"),
    (r"clkbuf_tap", "clock tree, trunk"),
    (r"clk(buf|load|inv)|delaybuf", "clock tree"),
    (r"scan_en_buffer", "scan enable tree"),
    (r"scan_out_buffer", "scan output buffering"),
]

PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL"}
# spare cells and their tie cells, placed under this name prefix
SPARE = "spare_"


def settings_value(path, name):
    pattern = re.compile(r"^\s*export\s+" + name + r"\s*[?:]?=\s*(.*)$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                return match.group(1).split()
    return []


def dont_use_patterns():
    patterns = set()
    with open(os.path.join(ROOT, "tools", "tools.mk")) as handle:
        for line in handle:
            match = re.match(r"^SYNTH_DONT_USE\s*\?=\s*(.*)$", line)
            if match:
                patterns.update(match.group(1).split())
    platform = os.path.join(flow_home(), "platforms", "asap7", "config.mk")
    with open(platform) as handle:
        for line in handle:
            match = re.match(r"^export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$", line)
            if match:
                patterns.update(match.group(1).split())
    return sorted(patterns)


def flow_home():
    return os.environ.get("FLOW_HOME", "/opt/orfs/flow")


def libraries(level, build, corner):
    lib_dir = os.path.join(flow_home(), "platforms", "asap7", "lib", "NLDM")
    code = {"slow": "SS", "fast": "FF"}[corner]
    settings = os.path.join(ROOT, "flow", "settings.mk")
    vts = settings_value(settings, "ASAP7_USE_VT") or ["RVT"]
    files = []
    for vt in vts:
        files += [
            f"asap7sc7p5t_AO_{vt}_{code}_nldm_211120.lib.gz",
            f"asap7sc7p5t_INVBUF_{vt}_{code}_nldm_220122.lib.gz",
            f"asap7sc7p5t_OA_{vt}_{code}_nldm_211120.lib.gz",
            f"asap7sc7p5t_SIMPLE_{vt}_{code}_nldm_211120.lib.gz",
            f"asap7sc7p5t_SEQ_{vt}_{code}_nldm_220123.lib",
        ]
    config = os.path.join(ROOT, "flow", level, "config.mk")
    files += [f"{macro}.lib" for macro in settings_value(config, "MACROS")]
    paths = [os.path.join(lib_dir, name) for name in files]
    for partition in settings_value(config, "PARTITIONS"):
        paths.append(os.path.join(build, partition, "views", f"{partition}.{corner}.lib"))
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        sys.exit(f"repair classes: missing libraries {' '.join(missing)}")
    return paths


def run_session(tool, threads, environment, log):
    command = [tool, "-exit", "-no_init", "-threads", str(threads), TCL]
    with open(log, "w") as handle:
        status = subprocess.run(command, env={**os.environ, **environment},
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"repair classes: session failed with exit {status}, see {log}")


def read_instances(path):
    instances = {}
    with open(path) as handle:
        for line in handle:
            name, master, kind = line.rstrip("\n").split("\t")
            instances[name] = (master, kind)
    return instances


def read_slacks(path):
    slacks = {}
    pattern = re.compile(r"^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+) \((MET|VIOLATED)\)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in slacks:
                slacks[match.group(1)] = float(match.group(2))
    return slacks


def prefix_kind(name):
    for pattern, kind in PREFIXES:
        if re.match(pattern, name):
            return re.match(r"[A-Za-z]+(?:_(?:slew|cap|length|memory|delay|tap|en|out|buffer)+)*", name).group(0), kind
    if re.match(r"^_\d+_", name) or "$" in name or "." in name:
        return "(netlist name)", "other, synthesis-style name"
    return re.match(r"[A-Za-z]*", name).group(0) or name[:8], "other"


def stage_of(name, present, stages):
    inserted = stages[0]
    for index, stage in enumerate(stages):
        if name not in present[stage]:
            inserted = stages[index + 1] if index + 1 < len(stages) else stage
    return inserted


def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    line = "  ".join(f"{{:<{width}}}" if i == 0 else f"{{:>{width}}}" for i, width in enumerate(widths))
    print(line.format(*header))
    for row in rows:
        print(line.format(*row))


def summary(values):
    if not values:
        return "-", "-"
    return f"{min(values):.1f}", f"{statistics.median(values):.1f}"


def classify(level, args, tool):
    build = args.build
    results = os.path.join(build, level, "results")
    work = os.path.join(args.work, level)
    stages = [stage for stage in STAGES if os.path.exists(os.path.join(results, stage + ".odb"))]
    if "1_synth" not in stages or "6_final" not in stages:
        sys.exit(f"repair classes: {level} lacks 1_synth.odb or 6_final.odb in {results}")

    # one session per stage database, the final one with timing
    jobs = []
    for stage in stages:
        out = os.path.join(work, stage)
        os.makedirs(out, exist_ok=True)
        if args.reuse and os.path.exists(os.path.join(out, "instances.tsv")) and (
                stage != "6_final" or os.path.exists(os.path.join(out, "hold_fast.rpt"))):
            continue
        environment = {"CLASSES_OUT": out, "CLASSES_DB": os.path.join(results, stage + ".odb"),
                       "CLASSES_TASK": "names"}
        if stage == "6_final":
            environment.update({
                "CLASSES_TASK": "trace",
                "CLASSES_SDC": os.path.join(ROOT, "flow", "sdc", f"{level}_flow.sdc"),
                "CLASSES_SPEF": os.path.join(results, "6_final.spef"),
                "CLASSES_LIBS_SLOW": " ".join(libraries(level, build, "slow")),
                "CLASSES_LIBS_FAST": " ".join(libraries(level, build, "fast")),
            })
        jobs.append((environment, os.path.join(out, "session.log")))
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        list(pool.map(lambda job: run_session(tool, args.threads, *job), jobs))

    present = {stage: read_instances(os.path.join(work, stage, "instances.tsv")) for stage in stages}
    final = present["6_final"]
    synth = present["1_synth"]
    patterns = dont_use_patterns()

    def dont_use(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)

    added = {name: value for name, value in final.items()
             if name not in synth and value[1] not in PHYSICAL_TYPES and not name.startswith(SPARE)}
    physical = sum(1 for name, value in final.items() if name not in synth and value[1] in PHYSICAL_TYPES)
    spares = {name: value for name, value in final.items() if name.startswith(SPARE)}

    print(f"\n=== {level}: {len(added)} cells added after synthesis "
          f"({physical} fill, tap and end cells not counted, {len(spares)} spare cells apart)")

    # spare cells by master, never counted as repair
    if spares:
        by_master = collections.Counter(master for master, _ in spares.values())
        rows = sorted(by_master.items()) + [("total", len(spares))]
        table("spare cells by master", ["master", "count"], rows)

    # added cells by name prefix and stage
    groups = collections.Counter()
    group_dont_use = collections.Counter()
    stage_of_cell = {}
    kind_of_cell = {}
    for name, (master, _) in added.items():
        prefix, kind = prefix_kind(name)
        stage = stage_of(name, present, stages)
        stage_of_cell[name] = stage
        kind_of_cell[name] = kind
        groups[(kind, prefix, stage)] += 1
        if dont_use(master):
            group_dont_use[(kind, prefix, stage)] += 1
    rows = [(kind, prefix, stage, count, group_dont_use[(kind, prefix, stage)])
            for (kind, prefix, stage), count in sorted(groups.items(), key=lambda item: (item[0][0], stages.index(item[0][2])))]
    rows.append(("total", "", "", len(added), sum(group_dont_use.values())))
    table("added cells by kind, name prefix and inserting stage (dont-use: final master matches the flow's dont-use list)",
          ["kind", "prefix", "stage", "count", "dont-use"], rows)

    # dont-use masters of every cell, stage by stage
    rows = []
    previous = None
    for stage in stages:
        cells = present[stage]
        count = sum(1 for master, kind in cells.values() if kind not in PHYSICAL_TYPES and dont_use(master))
        new_cells = sum(1 for name, (master, kind) in cells.items()
                        if kind not in PHYSICAL_TYPES and dont_use(master)
                        and (previous is None or name not in present[previous] or not dont_use(present[previous][name][0])))
        rows.append((stage, sum(1 for value in cells.values() if value[1] not in PHYSICAL_TYPES), count, new_cells))
        previous = stage
    table("dont-use masters among all logic cells per stage (new: cells added or resized to such a master at that stage)",
          ["stage", "cells", "dont-use", "new"], rows)
    final_masters = collections.Counter(master for name, (master, kind) in final.items()
                                        if kind not in PHYSICAL_TYPES and dont_use(master))
    print("dont-use masters in the final database: " +
          ", ".join(f"{master} {count}" for master, count in final_masters.most_common(8)))

    # hold buffers by the endpoints and starts they serve
    trace = os.path.join(work, "6_final")
    slacks = {corner: read_slacks(os.path.join(trace, f"hold_{corner}.rpt")) for corner in ("fast", "slow")}
    buffers = collections.defaultdict(list)
    starts = {}
    delays = {}
    clocks = {}
    with open(os.path.join(trace, "hold_buffers.tsv")) as handle:
        for line in handle:
            name, master, start, start_kind, start_clock, pin, kind, sink_clock, depth, delay = \
                line.rstrip("\n").split("\t")
            pin = pin.replace("\\", "")
            buffers[name].append((pin, kind))
            starts[name] = start_kind
            delays[name] = float(delay)
            clocks[pin] = (start_kind, start_clock, sink_clock)
    sink_rows = collections.Counter()
    sink_pins = collections.defaultdict(set)
    padding = collections.Counter()
    buffer_rows = collections.Counter()
    buffer_dont_use = collections.Counter()
    for name, sinks in buffers.items():
        kinds = sorted({kind for _, kind in sinks})
        label = kinds[0] if len(kinds) == 1 else "mixed: " + " + ".join(kinds)
        key = (label, starts[name], stage_of_cell.get(name, "?"))
        buffer_rows[key] += 1
        if dont_use(final[name][0]):
            buffer_dont_use[key] += 1
        for pin, kind in set(sinks):
            sink_pins[kind].add(pin)
            padding[pin] += delays[name]
    rows = [(label, start, stage, count, buffer_dont_use[(label, start, stage)])
            for (label, start, stage), count in sorted(buffer_rows.items(), key=lambda item: -item[1])]
    table("hold buffers by the loads they serve (through buffers and inverters), start and inserting stage",
          ["loads", "start", "stage", "buffers", "dont-use"], rows)

    # The slack before repair is estimated as the final fast slack less the
    # delay of the hold buffers in front of the pin; the buffers' load on the
    # driver is ignored.
    margin = float(settings_value(os.path.join(ROOT, "flow", "settings.mk"), "HOLD_SLACK_MARGIN")[0])
    rows = []
    for kind, pins in sorted(sink_pins.items(), key=lambda item: -len(item[1])):
        fast = [slacks["fast"][pin] for pin in pins if pin in slacks["fast"]]
        slow = [slacks["slow"][pin] for pin in pins if pin in slacks["slow"]]
        both = [pin for pin in pins if pin in slacks["fast"] and pin in slacks["slow"]]
        fast_binding = sum(1 for pin in both if slacks["fast"][pin] <= slacks["slow"][pin])
        before = [slacks["fast"][pin] - padding[pin] for pin in pins if pin in slacks["fast"]]
        violated = sum(1 for value in before if value < 0)
        margin_only = sum(1 for value in before if 0 <= value < margin)
        rows.append((kind, len(pins), len(both), fast_binding, len(both) - fast_binding,
                     *summary(fast), *summary(slow), *summary(before), violated, margin_only))
    table("hold endpoints behind hold buffers, hold slack in ps with the flow's constraints and scan_en free "
          "(binds: corner with the smaller slack; before: fast slack less the hold buffers' delay)",
          ["load kind", "pins", "timed", "fast binds", "slow binds", "fast min", "fast median",
           "slow min", "slow median", "before min", "before median", "before < 0", f"0..{margin:g} margin"],
          rows)

    # register to register scan shift: same clock leaf or not
    def tree(net):
        match = re.match(r"clknet_leaf_\d+_(.*)$", net)
        return match.group(1) if match else net
    relation = collections.Counter()
    for pin in sink_pins.get("flop_si", ()):
        start_kind, start_clock, sink_clock = clocks[pin]
        if start_kind != "flop":
            relation["start not a register"] += 1
        elif start_clock == sink_clock:
            relation["same leaf net"] += 1
        elif tree(start_clock) == tree(sink_clock):
            relation["other leaf, same gated clock"] += 1
        else:
            relation["other gated clock or root"] += 1
    table("scan inputs behind hold buffers by the clock nets of the two registers",
          ["relation", "pins"], sorted(relation.items(), key=lambda item: -item[1]))
    print(f"full example paths: {os.path.join(trace, 'examples.rpt')}")


def main():
    parser = argparse.ArgumentParser(description="classify the cells that layout added after synthesis")
    parser.add_argument("levels", nargs="*", default=["parser_lane", "parser_merge"])
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--work", default=None)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="keep the dumps of an earlier run")
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)
    args.work = os.path.abspath(args.work or os.path.join(args.build, "repair_classes"))
    tool = os.environ.get("OPENROAD_EXE")
    if not tool:
        sys.exit("repair classes: OPENROAD_EXE names no layout tool")
    for level in args.levels:
        classify(level, args, tool)


if __name__ == "__main__":
    main()
