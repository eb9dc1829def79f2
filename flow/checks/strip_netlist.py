#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-output", action="append", default=[])
    parser.add_argument("--drop-cell", action="append", default=[])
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

    with open(args.out, "w") as handle:
        handle.write(text[:span[0]] + body + text[span[1]:])
    print(f"strip_netlist: {args.out}, outputs removed {' '.join(args.remove_output) or 'none'}, "
          f"{dropped} physical cells dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
