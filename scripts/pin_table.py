#!/usr/bin/env python3
# ======================================================================
# pin_table.py: pin, macro and bump tables from DEF or LEF
# ======================================================================

import argparse
import re
import sys
from collections import OrderedDict

# Bus bits are shown west to east, so [0..127] means ascending
BUS = re.compile(r"^(.+)\[(\d+)\]$")
PORT_PIN = re.compile(r"^(ing|gnt|egr)(\d)_")


class Failure(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.shapes = []

    def box(self):
        return (min(shape[1] for shape in self.shapes), min(shape[2] for shape in self.shapes),
                max(shape[3] for shape in self.shapes), max(shape[4] for shape in self.shapes))

    def layers(self):
        return sorted({shape[0] for shape in self.shapes})


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------
def read_lef(path):
    macros = OrderedDict()
    macro = None
    pin = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"name": words[1], "size": None, "pins": OrderedDict()}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = Pin(words[1])
                macro["pins"][pin.name] = pin
            elif key == "OBS":
                in_obs = True
            elif key == "END" and len(words) > 1 and pin is not None and words[1] == pin.name:
                pin = None
            elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
                macro = None
                in_obs = False
            elif in_obs:
                continue
            elif key == "USE" and pin is not None:
                pin.use = words[1]
            elif key == "LAYER" and pin is not None:
                layer = words[1]
            elif key == "RECT" and pin is not None:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                pin.shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    for name, entry in macros.items():
        if entry["size"] is None:
            raise Failure(f"{path}: macro {name} has no SIZE")
        for pin in entry["pins"].values():
            if not pin.shapes:
                raise Failure(f"{path}: pin {pin.name} of {name} has no shape")
    return macros


# ----------------------------------------------------------------------
# DEF: outline, rows, fixed macros and pins
# ----------------------------------------------------------------------
def section(text, name):
    match = re.search(r"^%s\s+(\d+)\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise Failure(f"no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path, masters):
    head = []
    components = []
    in_components = False
    done = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
                done.add("COMPONENTS")
            elif in_components:
                words = line.split()
                if len(words) > 2 and words[0] == "-" and words[2] in masters:
                    components.append(words)
            else:
                head.append(line)
                if line.startswith("END PINS"):
                    done.add("PINS")
            if len(done) == 2:
                break
    text = "".join(head)

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    layout = {"die": tuple(int(value) / scale for value in die.groups())}

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise Failure(f"{path}: no ROW")
    heights = sorted({int(row[1]) for row in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
    layout["rows"] = (min(int(row[0]) for row in rows) / scale,
                      min(int(row[1]) for row in rows) / scale,
                      max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows) / scale,
                      (max(int(row[1]) for row in rows) + row_height) / scale)

    macros = []
    for words in components:
        match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
        if not match:
            raise Failure(f"{path}: macro {words[1]} is not placed")
        width, height = masters[words[2]]["size"]
        if match.group(4) not in ("N", "S", "FN", "FS"):
            raise Failure(f"{path}: macro {words[1]} is turned ({match.group(4)})")
        x, y = int(match.group(2)) / scale, int(match.group(3)) / scale
        macros.append((words[1], words[2], x, y, x + width, y + height, match.group(4)))

    count, body = section(text, "PINS")
    pins = OrderedDict()
    for statement in body.split(";"):
        tokens = statement.replace("(", " ").replace(")", " ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise Failure(f"{path}: pin statement not understood: {statement.strip()[:60]}")
        pin = Pin(tokens[1])
        pending = []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "USE":
                pin.use = tokens[index + 1]
            elif token == "LAYER":
                layer = tokens[index + 1]
                index += 2
                if tokens[index] == "MASK" or tokens[index] == "SPACING" or tokens[index] == "DESIGNRULEWIDTH":
                    index += 2
                corners = [int(value) for value in tokens[index:index + 4]]
                pending.append((layer, corners))
                index += 3
            elif token in ("FIXED", "PLACED", "COVER"):
                x, y, orient = int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 3]
                if orient != "N":
                    raise Failure(f"{path}: pin {pin.name} has orientation {orient}")
                for layer, (x1, y1, x2, y2) in pending:
                    pin.shapes.append((layer, (x + min(x1, x2)) / scale, (y + min(y1, y2)) / scale,
                                       (x + max(x1, x2)) / scale, (y + max(y1, y2)) / scale))
                pending = []
                index += 3
            index += 1
        if pending or not pin.shapes:
            raise Failure(f"{path}: pin {pin.name} is not placed")
        pins[pin.name] = pin
    if len(pins) != count:
        raise Failure(f"{path}: PINS gives {count} pins, {len(pins)} read")
    layout["pins"] = pins
    layout["macros"] = macros
    return layout


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------
def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def table(title, header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule]
    lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in cells[1:]:
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def side_of(pin, outline):
    x1, y1, x2, y2 = pin.box()
    west, south, east, north = outline
    tolerance = 1e-6
    if y1 <= south + tolerance:
        return "south"
    if y2 >= north - tolerance:
        return "north"
    if x1 <= west + tolerance:
        return "west"
    if x2 >= east - tolerance:
        return "east"
    return "area"


def centre_x(pin):
    x1, _, x2, _ = pin.box()
    return (x1 + x2) / 2.0


def runs_of(pins):
    runs = []
    for pin in pins:
        match = BUS.match(pin.name)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin.name, None)
        last = runs[-1] if runs else None
        if (last and last["base"] == base and bit is not None and last["bits"]
                and abs(bit - last["bits"][-1]) == 1
                and (len(last["bits"]) < 2 or bit - last["bits"][-1] == last["bits"][-1] - last["bits"][-2])):
            last["bits"].append(bit)
            last["pins"].append(pin)
        else:
            runs.append({"base": base, "bits": [] if bit is None else [bit], "pins": [pin]})
    return runs


def run_name(run):
    if not run["bits"]:
        return f"``{run['base']}``"
    if len(run["bits"]) == 1:
        return f"``{run['base']}[{run['bits'][0]}]``"
    return f"``{run['base']}[{run['bits'][0]}..{run['bits'][-1]}]``"


def run_row(run, group=None):
    layers = sorted({layer for pin in run["pins"] for layer in pin.layers()})
    row = [] if group is None else [group]
    return row + [run_name(run), len(run["pins"]), "/".join(layers),
                  number(centre_x(run["pins"][0])), number(centre_x(run["pins"][-1]))]


def shape_size(shape):
    return f"{number(shape[3] - shape[1])} x {number(shape[4] - shape[2])}"


def spread(values):
    if len(values) == 1:
        return values[0]
    return f"{values[0]} to {values[-1]} ({len(values)})"


def supply_rows(pins, kind):
    rows = []
    for pin in pins.values():
        if pin.use not in ("POWER", "GROUND"):
            continue
        sizes = OrderedDict()
        for shape in pin.shapes:
            key = (shape[0], shape_size(shape))
            sizes.setdefault(key, []).append(shape)
        for (layer, size), shapes in sizes.items():
            xs = sorted({number((shape[1] + shape[3]) / 2.0) for shape in shapes}, key=float)
            ys = sorted({number((shape[2] + shape[4]) / 2.0) for shape in shapes}, key=float)
            rows.append([f"``{pin.name}``", layer, len(shapes), size, spread(xs), spread(ys)])
    if not rows:
        raise Failure(f"no supply pins in the {kind}")
    return rows


# ----------------------------------------------------------------------
# Top level from its DEF
# ----------------------------------------------------------------------
def top_tables(def_path, lef_paths):
    masters = {}
    for path in lef_paths:
        masters.update(read_lef(path))
    layout = read_def(def_path, masters)
    x1, y1, x2, y2 = layout["die"]
    width, height = x2 - x1, y2 - y1
    output = []

    # Outline and macros
    rows = [["die", number(x1), number(y1), number(x2), number(y2), f"{number(width)} x {number(height)}"]]
    rx1, ry1, rx2, ry2 = layout["rows"]
    rows.append(["standard-cell rows", number(rx1), number(ry1), number(rx2), number(ry2),
                 f"{number(rx2 - rx1)} x {number(ry2 - ry1)}"])
    for name, master, mx1, my1, mx2, my2, orient in sorted(layout["macros"], key=lambda entry: entry[2]):
        rows.append([f"``{name}`` (``{master}``, {orient})", number(mx1), number(my1), number(mx2), number(my2),
                     f"{number(mx2 - mx1)} x {number(my2 - my1)}"])
    output.append(table("Outline of the top", ["Item", "x1 (um)", "y1 (um)", "x2 (um)", "y2 (um)", "Size (um)"], rows))

    ports = sorted((entry for entry in layout["macros"] if entry[1] == "es_port"), key=lambda entry: entry[2])
    if len(ports) > 1:
        rows = []
        for west, east in zip(ports, ports[1:]):
            rows.append([f"``{west[0]}`` to ``{east[0]}``", number(east[2] - west[4])])
        output.append(table("Gaps between partitions", ["Between", "Gap (um)"], rows))

    # Edge groups in order along the edge
    signals = [pin for pin in layout["pins"].values() if pin.use not in ("POWER", "GROUND")]
    groups = OrderedDict()
    area = []
    for pin in sorted(signals, key=centre_x):
        side = side_of(pin, layout["die"])
        if side == "area":
            area.append(pin)
            continue
        match = PORT_PIN.match(pin.name)
        key = (f"port {match.group(2)}" if match else "shared", side)
        if key in groups and list(groups)[-1] != key:
            raise Failure(f"pin group {key[0]} is split along the {side} edge at {pin.name}")
        groups.setdefault(key, []).append(pin)

    rows = []
    for (group, side), pins in groups.items():
        layers = sorted({layer for pin in pins for layer in pin.layers()})
        rows.append([group, side, len(pins), "/".join(layers), number(centre_x(pins[0])), number(centre_x(pins[-1]))])
    for pin in area:
        rows.append([f"``{pin.name}``", "area", 1, "/".join(pin.layers()), number(centre_x(pin)), number(centre_x(pin))])
    output.append(table("Pin groups of the top, west to east",
                        ["Group", "Side", "Pins", "Layers", "First x (um)", "Last x (um)"], rows))

    # Field order inside the port groups, which must agree
    orders = {}
    for (group, side), pins in groups.items():
        if group.startswith("port"):
            orders[group] = [(PORT_PIN.sub(r"\1<p>_", run["base"]), run["bits"], len(run["pins"]))
                             for run in runs_of(pins)]
    candidates = list(orders.values())
    reference = max(candidates, key=candidates.count) if candidates else None
    for group, order in orders.items():
        if order != reference:
            raise Failure(f"{group} orders its pins differently from the other ports")
    if reference:
        rows = []
        first = next(key for key in groups if key[0].startswith("port"))
        for run in runs_of(groups[first]):
            run = dict(run, base=PORT_PIN.sub(r"\1<p>_", run["base"]))
            layers = sorted({layer for pin in run["pins"] for layer in pin.layers()})
            rows.append([run_name(run), len(run["pins"]), "/".join(layers)])
        output.append(table("Pins of every port group, west to east", ["Pins", "Count", "Layers"], rows))

    shared = [pins for (group, side), pins in groups.items() if group == "shared"]
    if shared:
        rows = [run_row(run) for run in runs_of(shared[0])]
        output.append(table("Pins of the shared group, west to east",
                            ["Pins", "Count", "Layers", "First x (um)", "Last x (um)"], rows))

    for pin in area:
        px1, py1, px2, py2 = pin.box()
        output.append(table(f"Area pin {pin.name}", ["Pin", "Layer", "x1 (um)", "y1 (um)", "x2 (um)", "y2 (um)"],
                            [[f"``{pin.name}``", "/".join(pin.layers()), number(px1), number(py1),
                              number(px2), number(py2)]]))

    output.append(table("Supply pins of the top",
                        ["Net", "Layer", "Shapes", "Shape (um)", "Centre x (um)", "Centre y (um)"],
                        supply_rows(layout["pins"], "top")))
    return output


# ----------------------------------------------------------------------
# Macro from its abstract
# ----------------------------------------------------------------------
def macro_tables(lef_path, name):
    macros = read_lef(lef_path)
    if name is None:
        if len(macros) != 1:
            raise Failure(f"{lef_path} holds {len(macros)} macros: name one")
        name = next(iter(macros))
    if name not in macros:
        raise Failure(f"{lef_path} has no macro {name}")
    macro = macros[name]
    width, height = macro["size"]
    output = []

    signals = [pin for pin in macro["pins"].values() if pin.use not in ("POWER", "GROUND")]
    sides = {side_of(pin, (0.0, 0.0, width, height)) for pin in signals}
    if len(sides) != 1:
        raise Failure(f"pins of {name} lie on several sides: {', '.join(sorted(sides))}")
    side = sides.pop()
    rows = [run_row(run, side) for run in runs_of(sorted(signals, key=centre_x))]
    output.append(table(f"Pins of {name}, west to east",
                        ["Side", "Pins", "Count", "Layers", "First x (um)", "Last x (um)"], rows))
    output.append(table(f"Supply pins of {name}",
                        ["Net", "Layer", "Shapes", "Shape (um)", "Centre x (um)", "Centre y (um)"],
                        supply_rows(macro["pins"], name)))
    return output


def main():
    parser = argparse.ArgumentParser(description="Prints reStructuredText tables of a layout's pins.")
    parser.add_argument("layout", help="a top-level DEF, or a LEF abstract")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of a macro placed in the DEF (repeat for each)")
    parser.add_argument("--macro", help="macro of the LEF to tabulate")
    arguments = parser.parse_args()
    try:
        if arguments.layout.endswith(".def"):
            if not arguments.lef:
                raise Failure("a DEF needs the LEF of its macros (--lef)")
            output = top_tables(arguments.layout, arguments.lef)
        elif arguments.layout.endswith(".lef"):
            output = macro_tables(arguments.layout, arguments.macro)
        else:
            raise Failure(f"{arguments.layout} is neither .def nor .lef")
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1
    print("\n".join(output), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
