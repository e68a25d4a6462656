#!/usr/bin/env python3
# ======================================================================
# check_floorplan.py: placed layout against floorplan and scan targets
# ======================================================================

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from collections import defaultdict

ORIENTS = {
    "N": "R0", "S": "R180", "W": "R90", "E": "R270",
    "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90",
}


# ----------------------------------------------------------------------
# LEF: sizes, pin directions and pin sides of the masters
# ----------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.directions = {}
        self.signal_boxes = []


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        use = ""
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    master.kind = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    use = "SIGNAL"
                elif words[0] == "DIRECTION" and pin:
                    master.directions[pin] = words[1]
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "RECT" and pin and use in ("SIGNAL", "CLOCK"):
                    master.signal_boxes.append([float(value) for value in words[1:5]])
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


# ----------------------------------------------------------------------
# DEF: outline, rows, components, pins, nets and supply wiring
# ----------------------------------------------------------------------
class Layout:
    def __init__(self):
        self.units = 1000.0
        self.design = ""
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.supply_layers = set()
        self.signal_layers = set()
        self.blockages = []
        self.wires = []


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def points(words):
    values = []
    for index, word in enumerate(words):
        if word == "(":
            values.append((words[index + 1], words[index + 2]))
    return values


def read_def(path, keep_wires):
    layout = Layout()
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#.*$", "", text, flags=re.M)
    # Section ends carry no semicolon of their own
    text = re.sub(r"^(\s*END\s+\S+)\s*$", r"\1 ;", text, flags=re.M)
    section = None
    for words in statements(text):
        head = words[0]
        if head == "END" and len(words) > 1 and section == words[1]:
            section = None
            continue
        if section is None:
            if head == "DESIGN":
                layout.design = words[1]
            elif head == "UNITS":
                layout.units = float(words[3])
            elif head == "DIEAREA":
                (x0, y0), (x1, y1) = points(words)[:2]
                layout.die = [float(v) / layout.units for v in (x0, y0, x1, y1)]
            elif head == "ROW":
                x, y = float(words[3]), float(words[4])
                count, step = int(words[7]), float(words[11])
                layout.rows.append((x, y, x + count * step))
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = head
            continue
        if head != "-":
            continue
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            status, place, orient = "UNPLACED", None, "N"
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    status = word
                    place = (float(words[index + 2]), float(words[index + 3]))
                    orient = words[index + 5]
            layout.components[name] = (master, status, place, orient)
        elif section == "PINS":
            pin = {"name": words[1], "use": "SIGNAL", "layers": [], "place": None}
            for index, word in enumerate(words):
                if word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[index + 1])
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["place"] = (float(words[index + 2]), float(words[index + 3]))
            layout.pins[words[1]] = pin
        elif section == "NETS":
            name = words[1]
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            layout.nets[name] = connections
            for index, word in enumerate(words):
                if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words):
                    layer = words[index + 1]
                    layout.signal_layers.add(layer)
                    if keep_wires:
                        end = index + 2
                        while end < len(words) and words[end] not in ("NEW", "+", ";"):
                            end += 1
                        layout.wires += segments(layer, points(words[index + 2:end]), layout.units)
        elif section == "BLOCKAGES":
            kind = words[1]
            layer = words[2] if kind == "LAYER" else "PLACEMENT"
            # A soft or partial placement blockage still lets cells in
            if kind == "PLACEMENT" and ("SOFT" in words or "PARTIAL" in words):
                continue
            corners = points(words)
            if len(corners) >= 2:
                (x0, y0), (x1, y1) = corners[:2]
                layout.blockages.append((layer, [float(v) / layout.units for v in (x0, y0, x1, y1)]))
        elif section == "SPECIALNETS":
            for index, word in enumerate(words):
                if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words):
                    layout.supply_layers.add(words[index + 1])
    for name in list(layout.components):
        master, status, place, orient = layout.components[name]
        if place:
            place = (place[0] / layout.units, place[1] / layout.units)
        layout.components[name] = (master, status, place, orient)
    for pin in layout.pins.values():
        if pin["place"]:
            pin["place"] = (pin["place"][0] / layout.units, pin["place"][1] / layout.units)
    layout.rows = [tuple(v / layout.units for v in row) for row in layout.rows]
    return layout


# Straight pieces of a routed path; a star repeats the last coordinate
def segments(layer, corners, units):
    pieces = []
    last = None
    for x, y in corners:
        x = last[0] if x == "*" else float(x) / units
        y = last[1] if y == "*" else float(y) / units
        if last is not None:
            pieces.append((layer, min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
        last = (x, y)
    if last is not None and not pieces:
        pieces.append((layer, last[0], last[1], last[0], last[1]))
    return pieces


# ----------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------
def read_pending(path):
    """Rows of the list of open items whose key has no colon: this project's own."""
    rows = {}
    if not os.path.isfile(path):
        return rows
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if not words or words[0].startswith("#") or ":" in words[0]:
                continue
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


# A grade's settings include the level's own with a line of the form
# 'include $(dir $(DESIGN_CONFIG))config.mk', which is read in its place
def read_config(path, settings=None):
    settings = {} if settings is None else settings
    with open(path) as config:
        for line in config:
            included = re.match(r"\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)\s*$", line)
            if included:
                read_config(os.path.join(os.path.dirname(path), included.group(1)), settings)
                continue
            if re.match(r"\s*-?include\s", line):
                raise SystemExit(f"check_floorplan: {path}: include not understood: {line.strip()}")
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def expand(path):
    return os.path.expandvars(path)


# Whether a box, or a wire of no width, reaches into a zone
def overlaps(box, zone, margin=1e-6):
    return (box[0] - margin < zone[2] and zone[0] < box[2] + margin and
            box[1] - margin < zone[3] and zone[1] < box[3] + margin)


# Whether rectangles cover a zone, judged on a 0.1 um grid of points
def covered(zone, rects, step=0.1):
    columns = max(1, int((zone[2] - zone[0]) / step))
    rows = max(1, int((zone[3] - zone[1]) / step))
    for i in range(columns):
        x = zone[0] + (i + 0.5) * (zone[2] - zone[0]) / columns
        inside = [r for r in rects if r[0] <= x <= r[2]]
        for j in range(rows):
            y = zone[1] + (j + 0.5) * (zone[3] - zone[1]) / rows
            if not any(r[1] <= y <= r[3] for r in inside):
                return False
    return True


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 0


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
class Checker:
    def __init__(self, layout, masters, targets, settings, stage):
        self.layout = layout
        self.masters = masters
        self.targets = targets
        self.settings = settings
        self.stage = stage
        self.faults = []
        self.notes = []

    def fault(self, text, key=None):
        self.faults.append((key, text))

    def box(self, name):
        master_name, status, place, orient = self.layout.components[name]
        master = self.masters[master_name]
        width, height = master.width, master.height
        if ORIENTS.get(orient, "R0") in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        return (place[0], place[1], place[0] + width, place[1] + height)

    def core(self):
        values = self.settings.get("CORE_AREA", "").split()
        if len(values) == 4:
            return tuple(float(value) for value in values)
        self.fault("the flow's settings give no CORE_AREA")
        return tuple(self.layout.die)

    # Utilization: cells, taps and macros over the core
    def utilization(self):
        outline = self.targets.get("outline")
        if not outline:
            return
        area = 0.0
        for name, (master_name, status, place, orient) in self.layout.components.items():
            master = self.masters.get(master_name)
            if master is None:
                self.fault(f"component {name} uses {master_name}, which no LEF defines")
                continue
            if master_name.startswith(("FILLER", "DECAP")):
                continue
            area += master.width * master.height
        x0, y0, x1, y1 = self.core()
        percent = 100.0 * area / ((x1 - x0) * (y1 - y0))
        target, tolerance = outline["utilization_pct"], outline["tolerance_pct"]

        # The clock tree and hold repair add cells after placement, which
        # the route stage allows above the band alone
        growth = outline.get("route_growth_pct", 0.0) if self.stage == "route" else 0.0
        allowance = f" and {growth} for the clock tree and hold repair" if growth else ""
        self.notes.append(f"utilization {percent:.1f}% (target {target} +/- {tolerance}{allowance})")
        if percent < target - tolerance or percent > target + tolerance + growth:
            self.fault(f"utilization {percent:.1f}% is outside {target} +/- {tolerance}%{allowance}",
                       f"{self.layout.design}-utilization-{self.stage}")
        if "aspect" in outline:
            dx0, dy0, dx1, dy1 = self.layout.die
            aspect = (dx1 - dx0) / (dy1 - dy0)
            self.notes.append(f"aspect {aspect:.3f}")
            if abs(aspect - outline["aspect"]) > outline.get("aspect_tolerance", 0.01):
                self.fault(f"die aspect {aspect:.3f} is not {outline['aspect']}")

    # Routing layers: the flow's settings and every shape in the DEF
    def layers(self):
        layers = self.targets.get("layers")
        if not layers:
            return
        limit = layer_number(layers["max_routing"])
        setting = self.settings.get("MAX_ROUTING_LAYER", "")
        if layer_number(setting) != limit:
            self.fault(f"MAX_ROUTING_LAYER is '{setting}', the target is {layers['max_routing']}")
        for layer in sorted(self.layout.signal_layers):
            if layer_number(layer) > limit:
                self.fault(f"signal wiring on {layer}, above {layers['max_routing']}")
        supply_limit = layer_number(layers["max_supply"])
        for layer in sorted(self.layout.supply_layers):
            if layer_number(layer) > supply_limit:
                self.fault(f"supply wiring on {layer}, above {layers['max_supply']}")
        supply_pins = [p for p in self.layout.pins.values() if p["use"] in ("POWER", "GROUND")]
        if not supply_pins:
            self.fault("the layout has no supply pins")
        for pin in supply_pins:
            wrong = sorted(set(pin["layers"]) - set(layers["supply_pins"]))
            if wrong or not pin["layers"]:
                self.fault(f"supply pin {pin['name']} on {wrong or 'no layer'}, not {layers['supply_pins']}")
        for pin in self.layout.pins.values():
            for layer in pin["layers"]:
                if pin["use"] not in ("POWER", "GROUND") and layer_number(layer) > limit:
                    self.fault(f"pin {pin['name']} on {layer}, above {layers['max_routing']}")

    def placed(self, name):
        if name not in self.layout.components:
            self.fault(f"no instance {name}")
            return False
        if self.layout.components[name][2] is None:
            self.fault(f"{name} is not placed")
            return False
        return True

    # Side towards which a master's signal pins lie, after orientation
    def pin_side(self, name):
        master_name, status, place, orient = self.layout.components[name]
        master = self.masters[master_name]
        if not master.signal_boxes:
            return None
        cx = sum((b[0] + b[2]) / 2 for b in master.signal_boxes) / len(master.signal_boxes)
        cy = sum((b[1] + b[3]) / 2 for b in master.signal_boxes) / len(master.signal_boxes)
        dx, dy = cx - master.width / 2, cy - master.height / 2
        side = ("east" if dx > 0 else "west") if abs(dx) >= abs(dy) else ("north" if dy > 0 else "south")
        turn = ORIENTS.get(orient, "R0")
        flips = {
            "R0": {}, "MY": {"east": "west", "west": "east"}, "MX": {"north": "south", "south": "north"},
            "R180": {"east": "west", "west": "east", "north": "south", "south": "north"},
        }
        if turn not in flips:
            return f"turned {turn}"
        return flips[turn].get(side, side)

    # Memory or partition columns: edge, order, gaps, orientation, pins
    def columns(self):
        core = self.core()
        for column in self.targets.get("column", []):
            names = column["names"]
            if not all(self.placed(name) for name in names):
                continue
            boxes = [self.box(name) for name in names]
            for name, box in zip(names, boxes):
                orient = ORIENTS.get(self.layout.components[name][3], "?")
                if "orient" in column and orient != column["orient"]:
                    self.fault(f"{name} is {orient}, not {column['orient']}")
                if "pins_face" in column and self.pin_side(name) != column["pins_face"]:
                    self.fault(f"pins of {name} face {self.pin_side(name)}, not {column['pins_face']}")
                edge = column.get("edge")
                if edge == "west" and abs(box[0] - core[0]) > 0.001:
                    self.fault(f"{name} is {box[0] - core[0]:.3f} um off the west core edge")
                if edge == "east" and abs(box[2] - core[2]) > 0.001:
                    self.fault(f"{name} is {core[2] - box[2]:.3f} um off the east core edge")
                if box[0] < core[0] - 1e-6 or box[2] > core[2] + 1e-6 or box[1] < core[1] - 1e-6 or box[3] > core[3] + 1e-6:
                    self.fault(f"{name} lies outside the core")
            for (lower, low), (upper, high) in zip(zip(names, boxes), list(zip(names, boxes))[1:]):
                gap = high[1] - low[3]
                if gap < 0:
                    self.fault(f"{upper} is not above {lower}")
                elif gap > column["max_gap_um"]:
                    self.fault(f"{gap:.2f} um between {lower} and {upper}, more than {column['max_gap_um']}")
        for level in self.targets.get("level", []):
            names = [name for name in level["names"] if self.placed(name)]
            heights = {round(self.box(name)[1], 3) for name in names}
            if len(heights) > 1:
                self.fault(f"{', '.join(names)} stand at different heights {sorted(heights)}")

    # Rows of blocks west to east with plain channels between them
    def rows_of_blocks(self):
        for row in self.targets.get("row", []):
            names = row["names"]
            if not all(self.placed(name) for name in names):
                continue
            boxes = [self.box(name) for name in names]
            for name, box in zip(names, boxes):
                orient = ORIENTS.get(self.layout.components[name][3], "?")
                if "orient" in row and orient != row["orient"]:
                    self.fault(f"{name} is {orient}, not {row['orient']}")
            for (west, left), (east, right) in zip(zip(names, boxes), list(zip(names, boxes))[1:]):
                gap = right[0] - left[2]
                if gap < 0:
                    self.fault(f"{east} is not east of {west}")
                elif gap > row["max_gap_um"] and not (
                        [west, east] in row.get("wide_channels", [])):
                    self.fault(f"{gap:.2f} um between {west} and {east}, more than {row['max_gap_um']}")

    # Keep-outs: no cell within the margin, blockages in place
    def keepouts(self):
        for keepout in self.targets.get("keepout", []):
            name = keepout["around"]
            if not self.placed(name):
                continue
            x0, y0, x1, y1 = self.box(name)
            margin = keepout["margin_um"]
            die = self.layout.die
            zone = (max(x0 - margin, die[0]), max(y0 - margin, die[1]),
                    min(x1 + margin, die[2]), min(y1 + margin, die[3]))
            for other, (master_name, status, place, orient) in self.layout.components.items():
                if other == name or place is None or master_name not in self.masters:
                    continue
                if overlaps(self.box(other), zone, margin=-1e-6):
                    self.fault(f"{other} lies within {margin} um of {name}")
            for layer in ["PLACEMENT"] + keepout.get("no_signal_layers", []):
                rects = [box for kind, box in self.layout.blockages if kind == layer] + [(x0, y0, x1, y1)]
                if not covered(zone, rects):
                    kind = "placement" if layer == "PLACEMENT" else f"{layer} routing"
                    self.fault(f"no {kind} blockage covers the keep-out of {name}")
            for layer, wx0, wy0, wx1, wy1 in self.layout.wires:
                if layer in keepout.get("no_signal_layers", []) and overlaps((wx0, wy0, wx1, wy1), zone):
                    self.fault(f"signal wire on {layer} at ({wx0:.2f}, {wy0:.2f}) in the keep-out of {name}")
                    break

    # Pins: side, layers, frozen order and the clock in the middle
    def pin_order(self):
        rules = self.targets.get("pins")
        if not rules:
            return
        die = self.layout.die
        signal = {n: p for n, p in self.layout.pins.items() if p["use"] not in ("POWER", "GROUND")}
        order = rules["order"]
        rank = {base: index for index, base in enumerate(order)}
        placed = []
        for name, pin in signal.items():
            if name in rules.get("elsewhere", []):
                continue
            if pin["place"] is None:
                self.fault(f"pin {name} is not placed")
                continue
            x, y = pin["place"]
            side = {"south": abs(y - die[1]), "north": abs(y - die[3]),
                    "west": abs(x - die[0]), "east": abs(x - die[2])}
            if min(side, key=side.get) != rules["side"] or side[rules["side"]] > 0.5:
                self.fault(f"pin {name} is not on the {rules['side']} edge")
            for layer in pin["layers"]:
                if layer not in rules["layers"]:
                    self.fault(f"pin {name} is on {layer}, not {rules['layers']}")
            if name == rules.get("middle"):
                middle = (die[0] + die[2]) / 2
                if abs(x - middle) > rules["middle_um"]:
                    self.fault(f"pin {name} is {abs(x - middle):.2f} um from the middle of the edge")
                continue
            match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
            base, bit = match.group(1), int(match.group(2) or 0)
            if base not in rank:
                self.fault(f"pin {name} has no place in the frozen order")
                continue
            along = x if rules["side"] in ("south", "north") else y
            placed.append((along, rank[base], bit, name))
        placed.sort()
        for (a, rank_a, bit_a, name_a), (b, rank_b, bit_b, name_b) in zip(placed, placed[1:]):
            if (rank_b, bit_b) < (rank_a, bit_a):
                self.fault(f"pin {name_b} stands after {name_a} against the frozen order")
        present = {entry[1] for entry in placed}
        for base in order:
            if rank[base] not in present:
                self.fault(f"no pin of {base} is on the edge")

    # Scan: every scan flop in exactly one chain from its input port to
    # its output port, through buffers and inverters only
    def scan(self):
        rules = self.targets.get("scan")
        if not rules:
            return
        components = self.layout.components
        scan_flops = {n for n, c in components.items() if fnmatch.fnmatch(c[0], rules["scan_cell"])}
        for name, component in components.items():
            if fnmatch.fnmatch(component[0], rules["plain_cell"]) and not any(
                    fnmatch.fnmatch(name, pattern) for pattern in rules["plain_allowed"]):
                self.fault(f"flop {name} ({component[0]}) is not a scan flop")
        for name in sorted(scan_flops):
            if any(fnmatch.fnmatch(name, pattern) for pattern in rules["plain_allowed"]):
                self.fault(f"synchronizer stage {name} is a scan flop")
        if not scan_flops:
            self.fault("the layout has no scan flops")
            return
        if self.stage not in rules["stitched_from"]:
            return

        pin_net = {}
        loads = defaultdict(list)
        for net, connections in self.layout.nets.items():
            for instance, pin in connections:
                pin_net[(instance, pin)] = net
                if instance == "PIN" or self.direction(instance, pin) == "INPUT":
                    loads[net].append((instance, pin))

        def scan_loads(net, seen):
            found = []
            for instance, pin in loads[net]:
                if instance == "PIN":
                    found.append(("PIN", pin))
                elif instance in scan_flops and pin == "SI":
                    found.append((instance, pin))
                elif self.is_repeater(instance) and instance not in seen:
                    seen.add(instance)
                    output = self.output_pin(instance)
                    found += scan_loads(pin_net.get((instance, output)), seen)
            return found

        stitched = set()
        lengths = []
        for scan_in, scan_out in rules["chains"]:
            net = pin_net.get(("PIN", scan_in))
            length = 0
            while True:
                found = [f for f in scan_loads(net, set()) if f[0] != "PIN" or f[1] == scan_out]
                flops = [f for f in found if f[0] != "PIN"]
                if len(flops) > 1:
                    self.fault(f"chain from {scan_in} forks after {length} flops")
                    break
                if not flops:
                    if ("PIN", scan_out) not in found:
                        self.fault(f"chain from {scan_in} ends after {length} flops, not at {scan_out}")
                    break
                flop = flops[0][0]
                if flop in stitched:
                    self.fault(f"chain from {scan_in} meets {flop} a second time")
                    break
                stitched.add(flop)
                length += 1
                net = pin_net.get((flop, "QN")) or pin_net.get((flop, "Q"))
            lengths.append(length)
            self.notes.append(f"chain {scan_in} -> {scan_out}: {length} flops")
        # Spare flops stand apart, with their inputs tied, and no chain
        # may pass through one. A spare whose D a later metal-only change
        # joined to logic is in use, and belongs to a chain like any other.
        def in_use(flop):
            net = pin_net.get((flop, "D"))
            if net is None:
                return False
            return not any(instance != "PIN" and self.layout.components[instance][0].startswith("TIELO")
                           for instance, _ in self.layout.nets[net])

        spares = {n for n in scan_flops if any(fnmatch.fnmatch(n, p) for p in rules.get("spares", []))
                  and not in_use(n)}
        for name in sorted(spares & stitched):
            self.fault(f"spare flop {name} is in a chain")
        missing = scan_flops - stitched - spares
        if missing:
            self.fault(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
        if lengths and max(lengths) - min(lengths) > rules["max_imbalance"]:
            self.fault(f"chain lengths {lengths} differ by more than {rules['max_imbalance']}")

    def direction(self, instance, pin):
        component = self.layout.components.get(instance)
        master = self.masters.get(component[0]) if component else None
        return master.directions.get(pin, "") if master else ""

    def is_repeater(self, instance):
        master = self.layout.components[instance][0]
        return master.startswith(("BUF", "INV", "HB", "CKINV"))

    def output_pin(self, instance):
        master = self.masters[self.layout.components[instance][0]]
        return next(pin for pin, direction in master.directions.items() if direction == "OUTPUT")

    def run(self):
        self.utilization()
        self.layers()
        self.columns()
        self.rows_of_blocks()
        self.keepouts()
        self.pin_order()
        self.scan()
        return self.faults


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Checks a layout against its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--stage", required=True, choices=["floorplan", "gpl", "place", "route"])
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    with open(args.targets, "rb") as handle:
        targets = tomllib.load(handle)
    settings = read_config(args.config)
    lefs = [expand(path) for path in targets["files"]["lef"]]
    masters = read_lef(lefs)
    keep_wires = any(k.get("no_signal_layers") for k in targets.get("keepout", []))
    layout = read_def(args.def_file, keep_wires)

    checker = Checker(layout, masters, targets, settings, args.stage)
    faults = checker.run()
    for note in checker.notes:
        print(f"note: {note}")

    # A miss that the list of open items names under its key stays printed
    # but does not fail the run; a row that covers no miss fails instead.
    pending = read_pending(args.pending)
    failed = 0
    for key, fault in faults:
        if key in pending:
            print(f"OPEN: {fault} [open: {pending[key]}]")
        else:
            print(f"FAIL: {fault}")
            failed += 1
    keys = {key for key, _ in faults}
    for key in sorted(pending):
        if key.startswith(f"{layout.design}-") and key.endswith(f"-{args.stage}") and key not in keys:
            print(f"FAIL: the open item {key} covers no miss; remove its row")
            failed += 1
    print(f"check_floorplan: {args.def_file} at {args.stage}: {failed} faults")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
