#!/usr/bin/env python3
# ======================================================================
# path_groups.py: one line a group from path_groups.tcl's report
# ======================================================================
# For the worst setup path of each group: slack, start and end, the
# cells on the path (logic depth), the time in cells and in wires, and
# the largest fanout. A group without a path, or a path whose lines are
# not understood, is a failure.

import re
import sys

CELL_PIN = re.compile(r"^\s*(?:(\d+)\s+)?(-?\d+\.\d)\s+(-?\d+\.\d)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")


def parse(path):
    groups, current = [], None
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("GROUP "):
            current = {"name": line.split()[1], "lines": []}
            groups.append(current)
        elif current is not None:
            current["lines"].append(line)
    return groups


def summarise(group):
    text = group["lines"]
    start = next((l.split(": ", 1)[1] for l in text if l.startswith("Startpoint:")), None)
    end = next((l.split(": ", 1)[1] for l in text if l.startswith("Endpoint:")), None)
    slack = next((float(l.split()[0]) for l in text if l.strip().endswith(("slack (MET)", "slack (VIOLATED)"))), None)
    if start is None or end is None or slack is None:
        raise SystemExit(f"path_groups: group {group['name']}: no path in the report")
    cells, cell_ps, wire_ps, fanout, memory_ps = 0, 0.0, 0.0, 0, 0.0
    in_data = False
    for line in text:
        if "data arrival time" in line:
            break
        match = CELL_PIN.match(line)
        if not match:
            continue
        fan, delay, pin, kind = match.group(1), float(match.group(2)), match.group(5), match.group(6)
        if not in_data:
            in_data = True          # the launch pin carries the clock network delay
            continue
        if fan is not None:
            fanout = max(fanout, int(fan))
        if kind.startswith("fakeregfile") and fan is not None:
            memory_ps += delay
        elif fan is not None:
            cells += 1
            cell_ps += delay
        else:
            wire_ps += delay
    return (f"{group['name']:<22} {slack:8.1f} {cells:4d} {cell_ps:7.1f} {wire_ps:6.1f} {memory_ps:6.1f} {fanout:4d}  "
            f"{start.split(' (')[0]} -> {end.split(' (')[0]}")


def main():
    print(f"{'group':<22} {'slack':>8} {'cells':>4} {'cell_ps':>7} {'wire':>6} {'macro':>6} {'fan':>4}  path")
    for group in parse(sys.argv[1]):
        print(summarise(group))


if __name__ == "__main__":
    main()
