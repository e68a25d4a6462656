#!/usr/bin/env python3
# ======================================================================
# budget_table.py: partition port budgets table from flat timing
# ======================================================================

import argparse
import os
import re
import sys

# ----------------------------------------------------------------------
# Budget groups of the partition and the runs that the table needs
# ----------------------------------------------------------------------
GROUPS = (
    ("edge_inputs",     "Edge inputs"),
    ("edge_outputs",    "Edge outputs"),
    ("control_inputs",  "Control inputs"),
    ("control_outputs", "Control outputs"),
    ("scan_inputs",     "Scan inputs"),
    ("test_controls",   "Test controls"),
    ("scan_outputs",    "Scan outputs"),
)
MODES   = ("func", "shift")
CORNERS = ("ss", "ff")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------
# Boundary lines of one summary
# ----------------------------------------------------------------------
# One line for each group, as flat timing writes it:
#   boundary_GROUP  late L of B holds|fails by M (PIN) room R (PIN)
#                   early E of B holds|fails by M (PIN) need N (PIN)
# where either side may read "late untimed" or "early untimed".
NUMBER = r"-?\d+(?:\.\d+)?"
PIN    = r"[^\s()]+"


def side_pattern(side, word):
    return (rf"{side} (?:untimed|(?P<{side}>{NUMBER}) of (?P<{side}_budget>{NUMBER}) "
            rf"(?P<{side}_verdict>holds|fails) by (?P<{side}_margin>{NUMBER}) \((?P<{side}_pin>{PIN})\) "
            rf"{word} (?:untimed|(?P<{side}_inside>{NUMBER}) \((?P<{side}_inside_pin>{PIN})\)))")


BOUNDARY = re.compile(rf"^boundary_(?P<group>\w+)\s+{side_pattern('late', 'room')} {side_pattern('early', 'need')}$")
HEADER   = re.compile(r"^flat_timing mode (\w+) corner (\w+) parasitics (extracted|estimated)$")


def read_boundary(path):
    if not os.path.isfile(path):
        raise Failure(f"no summary {path}")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    header = HEADER.match(lines[0]) if lines else None
    if not header:
        raise Failure(f"{path}: first line not understood: {lines[0] if lines else '(empty file)'}")
    groups = {}
    for line in lines[1:]:
        if not line.startswith("boundary_"):
            continue
        match = BOUNDARY.match(line)
        if not match:
            raise Failure(f"{path}: boundary line not understood: {line}")
        figures = match.groupdict()
        group = figures["group"]
        if group in groups:
            raise Failure(f"{path}: group {group} given twice")
        for side in ("late", "early"):
            if figures[side] is None:
                continue
            outside, budget = float(figures[side]), float(figures[f"{side}_budget"])
            margin = budget - outside if side == "late" else outside - budget
            stated = float(figures[f"{side}_margin"]) * (1 if figures[f"{side}_verdict"] == "holds" else -1)
            if abs(margin - stated) > 0.06:
                raise Failure(f"{path}: {group} {side}: {stated:+.1f} stated, {margin:+.1f} from its figures")
        groups[group] = figures
    missing = [group for group, _ in GROUPS if group not in groups]
    if missing:
        raise Failure(f"{path}: no boundary line for {', '.join(missing)}")
    unknown = [group for group in groups if group not in dict(GROUPS)]
    if unknown:
        raise Failure(f"{path}: groups {', '.join(unknown)} are not in the table")
    return header.group(1), header.group(2), header.group(3), groups


# ----------------------------------------------------------------------
# Slack of each side against the budget, worst over both corners
# ----------------------------------------------------------------------
# Top late: budget less the time that the top takes. Partition late: the
# largest budget that its paths allow (room) less the budget. Top early:
# the least time that the top takes less the budget. Partition early:
# the budget less the smallest budget that its hold paths allow (need).
def side_slacks(figures, side):
    if figures[side] is None:
        return None
    budget = float(figures[f"{side}_budget"])
    outside = float(figures[side])
    top = budget - outside if side == "late" else outside - budget
    partition = None
    if figures[f"{side}_inside"] is not None:
        inside = float(figures[f"{side}_inside"])
        partition = (inside - budget if side == "late" else budget - inside, figures[f"{side}_inside_pin"])
    return budget, (top, figures[f"{side}_pin"]), partition


def worst(entries):
    timed = [entry for entry in entries if entry[0] is not None]
    return min(timed, key=lambda entry: entry[0][0]) if timed else None


def mode_row(runs, mode, group):
    row = {}
    for side in ("late", "early"):
        budgets = set()
        tops, partitions = [], []
        for corner in CORNERS:
            slacks = side_slacks(runs[(mode, corner)][group], side)
            if slacks is None:
                continue
            budget, top, partition = slacks
            budgets.add(budget)
            tops.append((top, corner))
            partitions.append((partition, corner))
        if len(budgets) > 1:
            raise Failure(f"{group} in {mode}: {side} budgets differ between corners ({sorted(budgets)})")
        row[side] = (budgets.pop() if budgets else None, worst(tops), worst(partitions))
    return row


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------
def budget_text(value):
    return "untimed" if value is None else f"{value:g}"


def slack_text(entry):
    if entry is None:
        return "untimed"
    (slack, pin), corner = entry
    return f"{slack:+.1f} ({pin}, {corner.upper()})"


def table(runs, sources):
    heads = ("Pins", "Mode", "Late budget", "Top, late", "Partition, late",
             "Early budget", "Top, early", "Partition, early")
    rows = []
    for group, label in GROUPS:
        for mode in MODES:
            row = mode_row(runs, mode, group)
            late_budget, late_top, late_partition = row["late"]
            early_budget, early_top, early_partition = row["early"]
            rows.append((label, mode, budget_text(late_budget), slack_text(late_top), slack_text(late_partition),
                         budget_text(early_budget), slack_text(early_top), slack_text(early_partition)))
    widths = [max(len(text) for text in column) for column in zip(heads, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()

    text = [f".. Generated by scripts/budget_table.py from {', '.join(sources)}.", "",
            ".. table:: Partition port budgets and the slack of each side, in ps", "",
            rule, line(heads), rule]
    text += [line(row) for row in rows]
    text += [rule, ""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Table of the partition's port budgets from flat timing summaries")
    parser.add_argument("summaries", nargs="+", help="flat timing summaries, one for each mode and corner")
    parser.add_argument("--output", help="file for the table; standard output if not given")
    parser.add_argument("--trial", action="store_true", help="accept estimated parasitics")
    args = parser.parse_args()

    try:
        runs = {}
        for path in args.summaries:
            mode, corner, parasitics, groups = read_boundary(path)
            if parasitics != "extracted" and not args.trial:
                raise Failure(f"{path}: parasitics are {parasitics}")
            if (mode, corner) in runs:
                raise Failure(f"two summaries for mode {mode} at {corner}")
            runs[(mode, corner)] = groups
        for mode in MODES:
            for corner in CORNERS:
                if (mode, corner) not in runs:
                    raise Failure(f"no flat timing summary of mode {mode} at {corner}")
        text = table(runs, [os.path.basename(path) for path in args.summaries])
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1

    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
