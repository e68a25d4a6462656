#!/usr/bin/env python3
# ======================================================================
# check_abstract.py: a block's Liberty view against its layout
# ======================================================================

import argparse
import re
import sys

FIGURES = {
    "required": ("hold required rise", "setup required rise", "hold required fall", "setup required fall"),
    "arrival": ("clock-to-output rise early", "clock-to-output rise late",
                "clock-to-output fall early", "clock-to-output fall late"),
}


def fail(text):
    print(f"FAIL: {text}")


# ----------------------------------------------------------------------
# Wrapper of the view, with the ports of the block's netlist
# ----------------------------------------------------------------------
def write_wrapper(netlist, cell, top, out):
    declaration = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^\s;]+)\s*;")
    ports = []
    in_module = False
    with open(netlist) as handle:
        for line in handle:
            if line.startswith(f"module {cell} ") or line.startswith(f"module {cell}("):
                in_module = True
                continue
            if not in_module:
                continue
            if line.startswith("endmodule"):
                break
            found = declaration.match(line)
            if found:
                direction, width, name = found.groups()
                ports.append((direction, (width or "").strip(), name))
    if not ports:
        sys.exit(f"FAIL: no ports of module {cell} in {netlist}")

    with open(out, "w") as handle:
        handle.write(f"// Wrapper of the {cell} view, written by check_abstract.py from {netlist}\n")
        handle.write(f"module {top} ({', '.join(name for _, _, name in ports)});\n")
        for direction, width, name in ports:
            handle.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
        handle.write(f"  {cell} view (\n    {connections});\n")
        handle.write("endmodule\n")
    print(f"check_abstract: wrapper of {len(ports)} ports in {out}")


# ----------------------------------------------------------------------
# Tables of port times
# ----------------------------------------------------------------------
def read_table(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6 or fields[0] not in FIGURES:
                sys.exit(f"FAIL: {path} line {number} not understood: {line.strip()}")
            values = [None if value == "-" else float(value) for value in fields[2:]]
            table[fields[1]] = (fields[0], values)
    if not table:
        sys.exit(f"FAIL: {path} lists no port")
    return table


def compare(args):
    layout = read_table(args.layout)
    view = read_table(args.view)
    faults = []
    worst = None
    compared = 0
    untimed = 0

    for port in sorted(set(layout) | set(view)):
        if port not in view:
            faults.append(f"{port} is a port of the layout and not of the view")
            continue
        if port not in layout:
            faults.append(f"{port} is a port of the view and not of the layout")
            continue
        kind, layout_values = layout[port]
        view_kind, view_values = view[port]
        if kind != view_kind:
            faults.append(f"{port} is an {'input' if kind == 'required' else 'output'} of the layout only")
            continue
        for figure, ours, theirs in zip(FIGURES[kind], layout_values, view_values):
            if ours is None and theirs is None:
                untimed += 1
                continue
            if ours is None or theirs is None:
                side = "layout" if theirs is None else "view"
                faults.append(f"{port} {figure} is timed in the {side} alone")
                continue
            compared += 1
            difference = theirs - ours
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, port, figure, theirs, ours)
            if abs(difference) > args.tolerance:
                faults.append(f"{port} {figure}: view {theirs:.1f}, layout {ours:.1f}, "
                              f"difference {difference:+.1f} ps beyond {args.tolerance:g} ps")

    if worst is None:
        faults.append("no figure is timed on both sides")
        summary = "no figure compared"
    else:
        difference, port, figure, theirs, ours = worst
        summary = (f"worst difference {difference:+.1f} ps at {port} {figure} "
                   f"(view {theirs:.1f}, layout {ours:.1f})")
    print(f"{args.corner}: {summary}; {compared} figures of {len(layout)} ports compared, "
          f"{untimed} untimed on both sides, tolerance {args.tolerance:g} ps")
    for text in faults[:args.show]:
        fail(f"{args.corner}: {text}")
    if len(faults) > args.show:
        fail(f"{args.corner}: {len(faults) - args.show} more")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--cell", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--out", required=True)

    check = commands.add_parser("compare")
    check.add_argument("--corner", required=True)
    check.add_argument("--layout", required=True)
    check.add_argument("--view", required=True)
    check.add_argument("--tolerance", type=float, required=True, help="ps")
    check.add_argument("--show", type=int, default=20)

    args = parser.parse_args()
    if args.command == "wrapper":
        write_wrapper(args.netlist, args.cell, args.top, args.out)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
