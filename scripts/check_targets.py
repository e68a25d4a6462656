#!/usr/bin/env python3
# ======================================================================
# check_targets.py: SLVT share and flat timing against the targets
# ======================================================================

import argparse
import re
import sys
from collections import Counter

from check_floorplan import read_pending

# ----------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------
SLVT_SHARE_PCT  = 32.0
INSERTION_PS    = 600.0
SKEW_PS         = 100.0
SETUP_CORNERS   = ("ss",)
HOLD_CORNERS    = ("ss", "ff")
MODES           = ("func", "shift")
CORNERS         = ("ss", "ff")

# Cells that carry no logic do not count towards the share
PHYSICAL_ONLY   = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL        = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------
# Flat timing summaries
# ----------------------------------------------------------------------
NUMBER = r"(-?\d+(?:\.\d+)?)"
FIELDS = {
    "partitions":            re.compile(r"^partitions\s+(\d+)\s+(\S+)$"),
    "setup_wns_ps":          re.compile(r"^setup_wns_ps\s+" + NUMBER + r"$"),
    "setup_tns_ps":          re.compile(r"^setup_tns_ps\s+" + NUMBER + r"$"),
    "hold_wns_ps":           re.compile(r"^hold_wns_ps\s+" + NUMBER + r"$"),
    "hold_tns_ps":           re.compile(r"^hold_tns_ps\s+" + NUMBER + r"$"),
    "unannotated_nets":      re.compile(r"^unannotated_nets\s+(\d+)$"),
    "sinks":                 re.compile(r"^sinks\s+(\d+) flops (\d+) memory_pins$"),
    "insertion_max_ps":      re.compile(r"^insertion_max_ps\s+" + NUMBER + r"$"),
    "skew_ps":               re.compile(r"^skew_ps\s+" + NUMBER + r"$"),
    "ocv_spread_ps":         re.compile(r"^ocv_spread_ps\s+" + NUMBER + r"$"),
    "edge_register_mean_ps": re.compile(r"^edge_register_mean_ps\s+" + NUMBER + r" (\d+)$"),
    "edge_clk_ps":           re.compile(r"^edge_clk_ps\s+" + NUMBER + r"$"),
    "edge_clk_offset_ps":    re.compile(r"^edge_clk_offset_ps\s+" + NUMBER + r"$"),
}
LATENCY = re.compile(r"^latency_(\w+)\s+" + NUMBER + r" " + NUMBER + r" (\S+) (\S+)$")

# Port budgets across the partitions' boundary: each group's late and
# early figure against the budget that the partition's SDC gives it.
# Case analysis leaves only the test controls untimed.
BOUNDARY = re.compile(r"^boundary_(\w+)\s+(late .*) (early .*)$")
BOUNDARY_SIDE = re.compile(r"^(late|early) (?:(untimed)|(-?\d+(?:\.\d+)?) of (-?\d+(?:\.\d+)?) (holds|fails) by "
                           r"(-?\d+(?:\.\d+)?) \(([^\s()]+)\) (?:room|need) .*)$")
BOUNDARY_GROUPS = ("edge_inputs", "edge_outputs", "control_inputs", "control_outputs",
                   "scan_inputs", "test_controls", "scan_outputs")
UNTIMED_GROUPS = ("test_controls",)
HEADER  = re.compile(r"^flat_timing mode (\w+) corner (\w+) parasitics (extracted|estimated)$")

# The top chain's step from its last core_clk flop to its first apb_clk
# flop, in shift only, where the two clocks are related: setup and hold
# slack, or untimed where no constrained path reaches the step.
CHAIN_STEP = re.compile(r"^chain_step\s+setup (untimed|-?\d+(?:\.\d+)?) hold (untimed|-?\d+(?:\.\d+)?) (\S+) (\S+)$")
CHAIN_STEP_MODES = ("shift",)


def read_summary(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if not lines:
        raise Failure(f"{path} is empty")
    header = HEADER.match(lines[0])
    if not header:
        raise Failure(f"{path}: first line not understood: {lines[0]}")
    summary = {"mode": header.group(1), "corner": header.group(2), "parasitics": header.group(3),
               "latency": {}, "boundary": {}, "path": path}
    for line in lines[1:]:
        match = BOUNDARY.match(line)
        if match:
            group = match.group(1)
            if group in summary["boundary"]:
                raise Failure(f"{path}: boundary of {group} given twice")
            sides = []
            for text in match.group(2, 3):
                side = BOUNDARY_SIDE.match(text)
                if not side:
                    raise Failure(f"{path}: unparsed boundary line: {line}")
                sides.append(side.groups())
            summary["boundary"][group] = sides
            continue
        match = CHAIN_STEP.match(line)
        if match:
            if "chain_step" in summary:
                raise Failure(f"{path}: chain_step given twice")
            summary["chain_step"] = match.groups()
            continue
        if line.startswith("chain_step"):
            raise Failure(f"{path}: unparsed line: {line}")
        match = LATENCY.match(line)
        if match:
            summary["latency"][match.group(1)] = (float(match.group(2)), float(match.group(3)),
                                                  match.group(4), match.group(5))
            continue
        for key, pattern in FIELDS.items():
            match = pattern.match(line)
            if match:
                if key in summary:
                    raise Failure(f"{path}: {key} given twice")
                summary[key] = match.groups()
                break
        else:
            raise Failure(f"{path}: unparsed line: {line}")
    missing = [key for key in FIELDS if key not in summary]
    if missing:
        raise Failure(f"{path}: no {', '.join(missing)}")
    return summary


# ----------------------------------------------------------------------
# Netlists: cells by Vt flavour, blocks counted once per instance
# ----------------------------------------------------------------------
def read_cells(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.S)
    modules = {}
    for found in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, flags=re.S):
        cells = Counter()
        for statement in found.group(2).split(";"):
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "module"):
                cells[match.group(1)] += 1
        modules[found.group(1)] = cells
    if not modules:
        raise Failure(f"{path}: no module found")
    return modules


def flavour_counts(modules, name, seen=()):
    if name in seen:
        raise Failure(f"module {name} contains itself")
    counts = Counter()
    for cell, number in modules[name].items():
        kit = KIT_CELL.match(cell)
        if kit:
            if not PHYSICAL_ONLY.match(kit.group(1)):
                counts[kit.group(2)] += number
        elif cell in modules:
            for flavour, inner in flavour_counts(modules, cell, seen + (name,)).items():
                counts[flavour] += inner * number
    return counts


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
# A figure's miss that the list of open items names under the key
# CONFIGURATION-targets-ITEM stays printed but does not fail the run; a
# row of the configuration that covers no miss fails instead. Only a
# figure against its limit has an item: a summary that is missing,
# untimed or unparsed always fails.
class Report:
    def __init__(self, configuration=None, pending=None):
        self.failed = 0
        self.passed = 0
        self.prefix = f"{configuration}-targets-" if configuration else None
        self.pending = pending or {}
        self.opened = set()

    def judge(self, good, text, item=None):
        key = self.prefix + item if self.prefix and item else None
        if good:
            self.passed += 1
            print(f"pass: {text}")
        elif key in self.pending:
            self.opened.add(key)
            print(f"OPEN: {text} [open: {self.pending[key]}]")
        else:
            self.failed += 1
            print(f"FAIL: {text}")

    def unused_rows(self):
        if not self.prefix:
            return
        for key in sorted(self.pending):
            if key.startswith(self.prefix) and key not in self.opened:
                self.failed += 1
                print(f"FAIL: the open item {key} covers no miss; remove its row")


def check_flat(report, paths, trial, partitions):
    estimated = False
    summaries = {}
    for path in paths:
        summary = read_summary(path)
        key = (summary["mode"], summary["corner"])
        if key in summaries:
            raise Failure(f"two summaries for mode {key[0]} at {key[1]}: {summaries[key]['path']} and {path}")
        summaries[key] = summary
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in summaries:
                raise Failure(f"no flat timing of mode {mode} at {corner}")

    for (mode, corner), summary in sorted(summaries.items()):
        label = f"{mode} {corner}"
        item = f"{mode}-{corner}-"
        if summary["parasitics"] != "extracted":
            estimated = True
            if not trial:
                report.judge(False, f"{label}: parasitics are estimated, so no target is measured")
                continue
            label += " estimated"
        count, names = int(summary["partitions"][0]), summary["partitions"][1]
        report.judge(count == partitions, f"{label}: {count} partitions timed ({names}), {partitions} expected")
        unannotated = int(summary["unannotated_nets"][0])
        report.judge(unannotated == 0, f"{label}: {unannotated} loaded nets without parasitics")
        flops, memory_pins = (int(value) for value in summary["sinks"])
        report.judge(flops > 0 and memory_pins > 0, f"{label}: {flops} flops and {memory_pins} memory clock pins")

        setup = float(summary["setup_wns_ps"][0])
        hold = float(summary["hold_wns_ps"][0])
        if corner in SETUP_CORNERS:
            report.judge(setup >= 0.0, f"{label}: setup WNS {setup:.1f} ps", item + "setup")
        else:
            print(f"note: {label}: setup WNS {setup:.1f} ps, no target at this corner")
        if corner in HOLD_CORNERS:
            report.judge(hold >= 0.0, f"{label}: hold WNS {hold:.1f} ps", item + "hold")

        if mode in CHAIN_STEP_MODES:
            if "chain_step" not in summary:
                report.judge(False, f"{label}: no figures of the top chain's step from core_clk to apb_clk")
            else:
                step_setup, step_hold, step_from, step_to = summary["chain_step"]
                for kind, figure, corners in (("setup", step_setup, SETUP_CORNERS), ("hold", step_hold, HOLD_CORNERS)):
                    if figure == "untimed":
                        report.judge(False, f"{label}: chain step {step_from} to {step_to} {kind} untimed")
                    elif corner in corners:
                        report.judge(float(figure) >= 0.0,
                                     f"{label}: chain step {step_from} to {step_to} {kind} slack {float(figure):.1f} ps",
                                     item + f"step-{kind}")
                    else:
                        print(f"note: {label}: chain step {kind} slack {float(figure):.1f} ps, no target at this corner")
        elif "chain_step" in summary:
            report.judge(False, f"{label}: chain step figures in a mode whose clocks are asynchronous")

        insertion = float(summary["insertion_max_ps"][0])
        report.judge(insertion <= INSERTION_PS, f"{label}: insertion delay {insertion:.1f} ps, limit {INSERTION_PS:.0f}",
                     item + "insertion")
        skew = float(summary["skew_ps"][0])
        spread = float(summary["ocv_spread_ps"][0])
        report.judge(skew <= SKEW_PS, f"{label}: skew {skew:.1f} ps over both levels, limit {SKEW_PS:.0f} "
                                      f"({spread:.1f} ps from earliest early to latest late)", item + "skew")
        offset = float(summary["edge_clk_offset_ps"][0])
        mean = float(summary["edge_register_mean_ps"][0])
        report.judge(abs(offset) <= SKEW_PS, f"{label}: edge_clk {offset:+.1f} ps from the edge registers' "
                                             f"mean of {mean:.1f} ps, limit {SKEW_PS:.0f}", item + "edge_clk")
        for group in BOUNDARY_GROUPS:
            if group not in summary["boundary"]:
                report.judge(False, f"{label}: no boundary figures of {group}")
                continue
            for side, untimed, outside, budget, verdict, margin, pin in summary["boundary"][group]:
                if untimed:
                    report.judge(group in UNTIMED_GROUPS, f"{label}: boundary {group} {side} untimed")
                    continue
                report.judge(verdict == "holds", f"{label}: boundary {group} {side} {outside} of {budget} ps "
                                                 f"{verdict} by {margin} ({pin})", item + f"boundary-{group}-{side}")
        for group, (low, high, low_pin, high_pin) in sorted(summary["latency"].items()):
            print(f"note: {label}: {group:<9} {low:6.1f} to {high:6.1f} ps ({low_pin} to {high_pin})")
    return estimated


def check_slvt(report, paths):
    modules = {}
    for path in paths:
        for name, cells in read_cells(path).items():
            if name in modules:
                raise Failure(f"module {name} is defined twice")
            modules[name] = cells
    used = {cell for cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Failure(f"the netlists hold {len(tops)} top modules: {tops}")
    for name in sorted(modules):
        counts = flavour_counts(modules, name)
        total = sum(counts.values())
        if total == 0:
            raise Failure(f"module {name} holds no cell of the kit")
        share = 100.0 * counts["SL"] / total
        note = f"{name}: {counts['SL']} SLVT of {total} cells, {share:.1f}% (LVT {counts['L']}, RVT {counts['R']})"
        if name == tops[0]:
            report.judge(share <= SLVT_SHARE_PCT, f"SLVT share of the whole design, {note}, limit {SLVT_SHARE_PCT:.0f}%",
                         "slvt")
        else:
            print(f"note: {note}")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Holds the SLVT share and flat timing to the targets.")
    parser.add_argument("--flat", action="append", default=[], help="summary of flat_timing.tcl, one per mode and corner")
    parser.add_argument("--netlist", action="append", default=[], help="netlists of every level, for the SLVT share")
    parser.add_argument("--partitions", type=int, default=8, help="partition instances that flat timing must cover")
    parser.add_argument("--trial", action="store_true", help="judge figures from estimated parasitics too")
    parser.add_argument("--configuration", help="sign-off configuration judged, whose open items apply")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    args = parser.parse_args()
    if not args.flat or not args.netlist:
        raise Failure("both --flat and --netlist are needed")

    report = Report(args.configuration, read_pending(args.pending) if args.configuration else None)
    check_slvt(report, args.netlist)
    estimated = check_flat(report, args.flat, args.trial, args.partitions)
    report.unused_rows()
    counts = f"{report.passed} passed, {report.failed} failed"
    if report.opened:
        counts += f", {len(report.opened)} open in {args.pending}"
    if estimated:
        print(f"check_targets: {counts}, on estimated parasitics: a trial, not a result")
        return 1
    print(f"check_targets: {counts}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError) as failure:
        print(f"FAIL: {failure}")
        sys.exit(1)
