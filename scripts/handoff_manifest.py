#!/usr/bin/env python3
# ======================================================================
# handoff_manifest.py: hand-off records, checks and manifest
# ======================================================================

import argparse
import collections
import hashlib
import json
import os
import subprocess
import sys


HASHES = {}


def sha256(path):
    key = os.path.abspath(path)
    if key not in HASHES:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        HASHES[key] = digest.hexdigest()
    return HASHES[key]


def relative(path):
    return os.path.relpath(os.path.abspath(path))


# ----------------------------------------------------------------------
# Record of one file: what it was written from
# ----------------------------------------------------------------------
# Each input is LABEL=PATH, or LABEL=PATH=FILE where FILE is the hand-off
# file that the input must be.
def record(args):
    entry = {
        "file": args.file,
        "level": args.level,
        "target": relative(args.target),
        "sha256": sha256(args.target),
        "layout": None,
        "inputs": [],
    }
    if args.layout:
        entry["layout"] = {"path": relative(args.layout), "sha256": sha256(args.layout)}
    for spec in args.input:
        parts = spec.split("=")
        if len(parts) not in (2, 3):
            sys.exit(f"FAIL: input {spec} is not LABEL=PATH or LABEL=PATH=FILE")
        label, path = parts[0], parts[1]
        entry["inputs"].append({
            "label": label,
            "path": relative(path),
            "sha256": sha256(path),
            "handoff": parts[2] if len(parts) == 3 else None,
        })
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(entry, handle, indent=1)
        handle.write("\n")


# ----------------------------------------------------------------------
# GDS against the DEF of the same layout
# ----------------------------------------------------------------------
def def_contents(path):
    units = None
    die = None
    masters = collections.Counter()
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and words[0] == "-" and len(words) >= 3:
                masters[words[2]] += 1
    if units is None or die is None or not masters:
        return None
    return tuple(value / units for value in die), masters


def check_gds(gds, def_path, level, name):
    faults = []
    try:
        import klayout.db as layout_db
    except ImportError:
        return [f"{name}: the klayout module is missing, so the GDS cannot be read"]
    contents = def_contents(def_path)
    if contents is None:
        return [f"{def_path}: no units, die area or components found"]
    die, masters = contents

    layout = layout_db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return [f"{name}: top cells {', '.join(tops) or 'none'}, not {level} alone"]
    top = layout.top_cell()
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[layout.cell(instance.cell_index).name] += instance.size()

    box = top.bbox()
    scale = layout.dbu
    gds_die = (box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)
    if any(abs(a - b) > 0.001 for a, b in zip(gds_die, die)):
        faults.append(f"{name}: outline {gds_die} um, the DEF's die {die} um")
    differing = [f"{master} {placed.get(master, 0)} in the GDS, {count} in the DEF"
                 for master, count in sorted(masters.items()) if placed.get(master, 0) != count]
    if differing:
        faults.append(f"{name}: {len(differing)} cells placed in other numbers than in the DEF, "
                      f"first {differing[0]}")
    return faults


# ----------------------------------------------------------------------
# Check of the whole hand-off, then the manifest
# ----------------------------------------------------------------------
def commit_text():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        return None, f"git gives no commit: {error}"
    return (f"{head} (dirty: the working tree differs from it)" if changes else head), None


def check(args):
    faults = []
    expected = [line.split() for line in args.files]
    names = [name for name, _ in expected]
    levels = {name: level for name, level in expected}
    hashes = {}

    for name in names:
        path = os.path.join(args.handoff, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{name} is missing")
        else:
            hashes[name] = sha256(path)
    for folder, _, files in os.walk(args.handoff):
        for base in files:
            name = os.path.relpath(os.path.join(folder, base), args.handoff)
            if name not in levels and name != "MANIFEST.txt":
                faults.append(f"{name} is in the hand-off but no rule writes it")

    layouts = {}
    for level in sorted(set(levels.values())):
        database = f"{level}/{level}.odb"
        if database in hashes:
            layouts[level] = hashes[database]
        elif level != "-":
            faults.append(f"{level} has no database, so its views cannot be judged")

    records = {}
    for name in names:
        if name not in hashes:
            continue
        path = os.path.join(args.records, name + ".json")
        if not os.path.isfile(path):
            faults.append(f"{name} has no record of what it was written from")
            continue
        with open(path) as handle:
            entry = json.load(handle)
        records[name] = entry
        if entry["sha256"] != hashes[name]:
            faults.append(f"{name} is not the file that {entry['target']} wrote")
        layout = entry.get("layout")
        level = levels[name]
        if layout and level in layouts and layout["sha256"] != layouts[level]:
            faults.append(f"{name} was written from {layout['path']} ({layout['sha256'][:12]}), "
                          f"another layout than {level}.odb ({layouts[level][:12]})")
        read = entry["inputs"] + ([dict(layout, label="layout", handoff=None)] if layout else [])
        for item in read:
            if item["handoff"]:
                if hashes.get(item["handoff"]) != item["sha256"]:
                    faults.append(f"{name} read a {item['label']} other than the {item['handoff']} handed off")
            elif os.path.isfile(item["path"]) and sha256(item["path"]) != item["sha256"]:
                faults.append(f"{name} read {item['path']}, which has changed since")
            elif not os.path.isfile(item["path"]):
                faults.append(f"{name} read {item['path']}, which is gone")

    for level in layouts:
        gds = f"{level}/{level}.gds"
        layout_def = f"{level}/{level}.def"
        if gds in hashes and layout_def in hashes:
            faults.extend(check_gds(os.path.join(args.handoff, gds),
                                    os.path.join(args.handoff, layout_def), level, gds))

    commit, error = commit_text()
    if error:
        faults.append(error)

    manifest = os.path.join(args.handoff, "MANIFEST.txt")
    if os.path.exists(manifest):
        os.remove(manifest)
    if faults:
        for text in faults:
            print(f"FAIL: {text}")
        print(f"handoff: {len(faults)} faults, no manifest written")
        return 1

    width = max(len(name) for name in names)
    target_width = max(len(records[name]["target"]) for name in names)
    with open(manifest, "w") as handle:
        handle.write("# MANIFEST.txt: Duvetyn-ES hand-off, written by scripts/handoff_manifest.py\n")
        handle.write(f"commit  {commit}\n")
        for level, digest in layouts.items():
            handle.write(f"layout  {level:<11} {digest}\n")
        handle.write("\n")
        handle.write("# A GDS is the flow's merge, judged against the DEF of its level by its cells and\n"
                     "# outline, so its layout is that of the DEF. The PLL's files are committed ones.\n")
        handle.write(f"# {'file':<{width - 2}}  {'sha256':<64}  {'target':<{target_width}}  layout\n")
        for name in names:
            entry = records[name]
            if entry["layout"]:
                layout = entry["layout"]["sha256"]
            else:
                layout = layouts.get(levels[name], "-")
            handle.write(f"{name:<{width}}  {hashes[name]}  {entry['target']:<{target_width}}  {layout}\n")
    print(f"handoff: {len(names)} files checked, manifest {manifest}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    write = commands.add_parser("record")
    write.add_argument("--file", required=True, help="name in the hand-off")
    write.add_argument("--level", required=True)
    write.add_argument("--target", required=True)
    write.add_argument("--layout")
    write.add_argument("--input", action="append", default=[])
    write.add_argument("--out", required=True)

    judge = commands.add_parser("check")
    judge.add_argument("--handoff", required=True)
    judge.add_argument("--records", required=True)
    judge.add_argument("--files", type=argparse.FileType(), required=True,
                       help="one line a file: name in the hand-off, then its level or -")

    args = parser.parse_args()
    if args.command == "record":
        record(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
