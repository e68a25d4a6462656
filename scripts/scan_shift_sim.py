#!/usr/bin/env python3
# ======================================================================
# scan_shift_sim.py: scan shift simulation of every chain
# ======================================================================

import argparse
import fnmatch
import os
import re
import shlex
import shutil
import subprocess
import sys
from collections import defaultdict

SCAN_FLOP     = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_(R|L|SL)$")
REPEATER      = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER      = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_(R|L|SL)$")
VT_FLAVOURS   = ("L", "SL")

# Sequential outputs of the cell models get this delay (ns), so that a
# zero-delay clock tree cannot race the data of the next flop.
OUTPUT_DELAY_NS = 0.1


class Failure(Exception):
    pass


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
TOKEN      = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+")
PIN        = re.compile(r"\.\s*(" + IDENTIFIER + r")\s*\(")


def strip_comments(text):
    # Blank out comments without moving any offset
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    text = re.sub(r"/\*.*?\*/", blank, text, flags=re.S)
    return re.sub(r"//[^\n]*", blank, text)


def net_key(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def expand(expression, module):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        bits = []
        for token in TOKEN.findall(inner):
            bits += expand(token, module)
        return bits
    match = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", expression)
    if match:
        digits = match.group(2).replace("_", "")
        return [f"1'b{digit}" for digit in digits.rjust(int(match.group(1)), digits[0])]
    key = net_key(expression)
    if key in module.widths and "[" not in key:
        msb, lsb = module.widths[key]
        step = -1 if msb >= lsb else 1
        return [f"{key}[{index}]" for index in range(msb, lsb + step, step)]
    return [key]


def connections(text, module):
    pins = {}
    position = 0
    while True:
        match = PIN.search(text, position)
        if not match:
            break
        depth = 1
        index = match.end()
        while depth:
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        pins[net_key(match.group(1))] = expand(text[match.end():index - 1], module)
        position = index
    return pins


def read_netlist(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = {}
    for found in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(net_key(found.group(1)), path)
        body_start = found.start(2)
        body = found.group(2)
        statements = []
        start = 0
        for end in [m.start() for m in re.finditer(";", body)]:
            statements.append((body_start + start, body_start + end + 1, body[start:end]))
            start = end + 1

        # Declarations first, so that buses expand
        for _, _, statement in statements:
            words = statement.split()
            if not words or words[0] not in ("input", "output", "inout", "wire"):
                continue
            rest = statement.strip()[len(words[0]):]
            width = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", rest)
            if width:
                rest = rest[width.end():]
            for name in re.findall(IDENTIFIER, rest):
                key = net_key(name)
                if words[0] != "wire":
                    module.ports[key] = words[0]
                if width:
                    module.widths[key] = (int(width.group(1)), int(width.group(2)))

        for first, last, statement in statements:
            stripped = statement.strip()
            if not stripped or stripped.split()[0] in ("input", "output", "inout", "wire"):
                continue
            if stripped.startswith("assign"):
                left, right = stripped[len("assign"):].split("=", 1)
                for lhs, rhs in zip(expand(left, module), expand(right, module)):
                    module.assigns.append((lhs, rhs))
                continue
            head = re.match(r"\s*(" + IDENTIFIER + r")\s*(" + IDENTIFIER + r")\s*\(", statement, flags=re.S)
            if not head:
                if stripped.startswith("(") or stripped.startswith("module"):
                    continue
                raise Failure(f"{path}: statement not understood: {stripped[:80]}")
            cell, name = net_key(head.group(1)), net_key(head.group(2))
            module.instances[name] = Instance(cell, name, connections(statement[head.end() - 1:], module),
                                              (first, last))
        modules[module.name] = module
    if not modules:
        raise Failure(f"{path}: no module found")
    return modules, text


# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------
def cell_directions(model_dir):
    directions = {}
    for name in sorted(os.listdir(model_dir)):
        if not name.startswith("asap7sc7p5t_") or not name.endswith(".v"):
            continue
        with open(os.path.join(model_dir, name)) as handle:
            text = handle.read()
        for found in re.finditer(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule", text, flags=re.S):
            pins = {}
            for kind, names in re.findall(r"\b(input|output)\s+([^;]+);", found.group(2)):
                for pin in re.findall(r"\w+", names):
                    pins[pin] = kind
            for flavour in ("R",) + VT_FLAVOURS:
                directions[re.sub(r"_R$", "_" + flavour, found.group(1))] = pins
    if not directions:
        raise Failure(f"no cell models in {model_dir}")
    return directions


# Run-time copies of the kit's models: one per Vt flavour, since the kit
# ships RVT alone, and a delay on every flop and latch output.
def prepare_models(model_dir, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    files = []
    delayed = 0
    for name in sorted(os.listdir(model_dir)):
        if not name.startswith("asap7sc7p5t_") or not name.endswith(".v"):
            continue
        with open(os.path.join(model_dir, name)) as handle:
            text = handle.read()
        text, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                              rf"\1buf #({OUTPUT_DELAY_NS}) (\2, \3);", text, flags=re.M)
        delayed += count
        for flavour in ("R",) + VT_FLAVOURS:
            flavoured = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text)
            path = os.path.join(out_dir, name.replace("_RVT_", f"_{flavour}VT_"))
            with open(path, "w") as handle:
                handle.write(flavoured)
            files.append(path)
    if delayed == 0:
        raise Failure(f"no flop output found in the models of {model_dir}")
    return files


# Fill, decap and tap cells carry no logic and have no model of the
# kit's, so each gets an empty one.
def physical_models(modules, directions, path):
    cells = sorted({instance.cell for module in modules.values() for instance in module.instances.values()
                    if PHYSICAL_ONLY.match(instance.cell) and instance.cell not in directions})
    with open(path, "w") as handle:
        for cell in cells:
            handle.write(f"module {cell};\nendmodule\n")
    return path


# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------
class Chain:
    def __init__(self, scan_in):
        self.scan_in = scan_in
        self.scan_out = None
        self.length = 0
        self.inversions = 0
        self.flops = []
        self.parities = []
        self.fault = None


class Tracer:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.results = {}
        self.load_tables = {}

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(re.sub(r"\[\d+\]$", "", pin))
        return self.directions.get(cell, {}).get(pin)

    # Loads of every net, with the chain ports of sub-modules by bit
    def loads(self, module):
        table = defaultdict(list)
        for instance in module.instances.values():
            for pin, nets in instance.pins.items():
                if self.pin_direction(instance.cell, pin) != "input":
                    continue
                if len(nets) == 1:
                    table[nets[0]].append((instance, pin))
                else:
                    width = len(nets)
                    for position, net in enumerate(nets):
                        table[net].append((instance, f"{pin}[{width - 1 - position}]"))
        for lhs, rhs in module.assigns:
            table[rhs].append((None, lhs))
        return table

    def output_net(self, instance, pin):
        nets = instance.pins.get(pin)
        if nets is None:
            return None
        if len(nets) == 1:
            return nets[0]
        return None

    def bit_net(self, instance, port_bit):
        match = re.match(r"^(.*)\[(\d+)\]$", port_bit)
        name, bit = (match.group(1), int(match.group(2))) if match else (port_bit, 0)
        nets = instance.pins.get(name, [])
        if not nets:
            return None
        return nets[len(nets) - 1 - bit]

    # Chain elements that a net reaches through buffers and inverters:
    # scan inputs of flops, scan inputs of sub-modules and scan outputs.
    # A repeater that leads to none of them serves the logic alone.
    def reach(self, loads, net, scan_out_ports, inversions, visited):
        found = []
        if net in scan_out_ports:
            found.append(("out", net, None, inversions))
        for instance, pin in loads.get(net, []):
            if instance is None:
                if pin not in visited:
                    visited.add(pin)
                    found += self.reach(loads, pin, scan_out_ports, inversions, visited)
            elif SCAN_FLOP.match(instance.cell) and pin == "SI":
                found.append(("flop", instance, self.output_net(instance, "QN"), inversions))
            elif instance.cell in self.modules and pin.startswith("scan_in["):
                found.append(("sub", instance, pin, inversions))
            elif (REPEATER.match(instance.cell) or INVERTER.match(instance.cell)) and instance.name not in visited:
                visited.add(instance.name)
                output = next(p for p, d in self.directions[instance.cell].items() if d == "output")
                following = self.output_net(instance, output)
                if following is not None:
                    found += self.reach(loads, following, scan_out_ports,
                                        inversions + bool(INVERTER.match(instance.cell)), visited)
        return found

    def trace(self, module_name, scan_in, scan_out_ports):
        key = (module_name, scan_in)
        if key in self.results:
            return self.results[key]
        module = self.modules[module_name]
        if module_name not in self.load_tables:
            self.load_tables[module_name] = self.loads(module)
        loads = self.load_tables[module_name]
        chain = Chain(scan_in)
        net = scan_in
        seen = set()
        while True:
            steps = self.reach(loads, net, scan_out_ports, 0, set())
            if len(steps) > 1:
                chain.fault = f"forks after {chain.length} flops at net {net}"
                break
            if not steps:
                if chain.length == 0:
                    chain.fault = "is not stitched"
                else:
                    chain.fault = f"ends after {chain.length} flops at net {net}, not at a scan output"
                break
            kind, item, following, inversions = steps[0]
            chain.inversions += inversions
            if kind == "out":
                chain.scan_out = item
                break
            if kind == "sub":
                sub = self.modules[item.cell]
                sub_outputs = {f"scan_out[{bit}]" for bit in range(width_of(sub, "scan_out"))}
                inner = self.trace(sub.name, following, sub_outputs)
                if inner.fault:
                    chain.fault = f"runs into {item.name}, whose chain from {inner.scan_in} {inner.fault}"
                    break
                chain.length += inner.length
                chain.parities += [(chain.inversions + parity) % 2 for parity in inner.parities]
                chain.inversions += inner.inversions
                chain.flops += [f"{item.name}/{flop}" for flop in inner.flops]
                net = self.bit_net(item, inner.scan_out)
                continue
            if item.name in seen:
                chain.fault = f"meets {item.name} a second time after {chain.length} flops"
                break
            seen.add(item.name)
            chain.length += 1
            chain.parities.append(chain.inversions % 2)
            chain.inversions += 1
            chain.flops.append(item.name)
            if following is None:
                chain.fault = f"stops at {item.name}, whose output is not connected"
                break
            net = following
        self.results[key] = chain
        return chain


def width_of(module, port):
    if port in module.widths:
        msb, lsb = module.widths[port]
        return abs(msb - lsb) + 1
    return 1


# ----------------------------------------------------------------------
# Broken copies for the checker's own test
# ----------------------------------------------------------------------
def break_chain(kind, chain, modules, texts):
    if chain.fault or chain.length < 3:
        raise Failure(f"chain from {chain.scan_in} cannot be broken: it is not a complete chain")
    first = chain.flops[len(chain.flops) // 3]
    second = chain.flops[2 * len(chain.flops) // 3]

    def locate(path_name):
        parts = path_name.split("/")
        module = modules[top_module_name(modules)]
        for part in parts[:-1]:
            module = modules[module.instances[part].cell]
        return module, module.instances[parts[-1]]

    edits = defaultdict(list)
    module_a, flop_a = locate(first)
    if kind == "unstitch":
        module_a, flop_a = locate(chain.flops[0])
        edits[module_a.path].append((flop_a, flop_a.pins["QN"][0]))
        note = f"first flop {chain.flops[0]} reads its own output, as before stitching"
    elif kind == "cut":
        edits[module_a.path].append((flop_a, "1'b0"))
        note = f"scan input of {first} tied to 0"
    else:
        module_b, flop_b = locate(second)
        if module_a.path != module_b.path:
            raise Failure("swap needs two flops of one netlist")
        edits[module_a.path].append((flop_a, flop_b.pins["SI"][0]))
        edits[module_a.path].append((flop_b, flop_a.pins["SI"][0]))
        note = f"scan inputs of {first} and {second} swapped"

    for path, changes in edits.items():
        text = texts[path]
        for instance, new_net in sorted(changes, key=lambda change: -change[0].span[0]):
            start, end = instance.span
            statement = text[start:end]
            replaced, count = re.subn(r"\.SI\s*\([^)]*\)", f".SI({verilog_name(new_net)})", statement)
            if count != 1:
                raise Failure(f"no scan input found on {instance.name}")
            text = text[:start] + replaced + text[end:]
        texts[path] = text
    return note


def verilog_name(net):
    if net.startswith("1'b") or re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net):
        return net
    return "\\" + net + " "


# Spare flops of an ECO stand in no chain, with their inputs tied, so
# they are left out of the count that the chains must reach. A spare
# whose D a later metal-only change joined to logic is in use, and is
# counted like any other flop.
def scan_flop_count(modules, name, spares=(), count_used=True):
    count = 0
    module = modules[name]
    tied = {instance.pins["L"][0] for instance in module.instances.values()
            if instance.cell.startswith("TIELO") and instance.pins.get("L")}
    for instance_name, instance in module.instances.items():
        if SCAN_FLOP.match(instance.cell):
            data = (instance.pins.get("D") or [""])[0]
            spare = any(fnmatch.fnmatch(instance_name, pattern) for pattern in spares)
            in_use = count_used and data and data not in tied and not data.startswith("1'b0")
            if not spare or in_use:
                count += 1
        elif instance.cell in modules:
            count += scan_flop_count(modules, instance.cell, spares, count_used)
    return count


def top_module_name(modules):
    used = {instance.cell for module in modules.values() for instance in module.instances.values()}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Failure(f"the netlists hold {len(tops)} top modules: {tops}")
    return tops[0]


# ----------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------
def write_bench(path, top, module, chains, clocks, high, cycles, pattern):
    runs = [chain for chain in chains if not chain.fault]
    width_in = width_of(module, "scan_in")
    width_out = width_of(module, "scan_out")
    lines = []
    lines.append("`timescale 1ns/1ps")
    lines.append("")
    lines.append("module scan_shift_tb;")
    lines.append("")
    lines.append(f"  localparam int CYCLES  = {cycles};")
    lines.append(f"  localparam int PATTERN = {pattern};")
    lines.append(f"  localparam int CHAINS  = {len(runs)};")
    lines.append("")
    lines.append("  logic                 shift_clock = 1'b0;")
    lines.append(f"  logic [{width_in - 1}:0]        scan_in = '0;")
    lines.append(f"  wire  [{width_out - 1}:0]        scan_out;")
    lines.append("  bit                   driven [CHAINS][CYCLES];")
    lines.append("  int                   mismatches [CHAINS];")
    lines.append("  int                   compared [CHAINS];")
    lines.append("  int                   first_bad [CHAINS];")
    lines.append("")

    lines.append("  // Design under test")
    lines.append(f"  {top} dut (")
    entries = []
    for port, kind in module.ports.items():
        if port in clocks:
            entries.append(f".{port}(shift_clock)")
        elif port in high:
            entries.append(f".{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            entries.append(f".{port}({port})")
        elif kind == "input":
            entries.append(f".{port}('0)")
        else:
            entries.append(f".{port}()")
    lines.append("    " + ",\n    ".join(entries))
    lines.append("  );")
    lines.append("")

    lines.append("  // Clock: 10 ns, rising at 5 ns into each cycle")
    lines.append("  always #5 shift_clock = ~shift_clock;")
    lines.append("")

    lines.append("  // Pattern, drive and compare")
    lines.append("  initial begin")
    lines.append("    int unsigned state [CHAINS];")
    for index, chain in enumerate(runs):
        lines.append(f"    state[{index}] = 32'h{rng_seed(index):08x};")
    lines.append("    for (int c = 0; c < CHAINS; c++) begin")
    lines.append("      mismatches[c] = 0;")
    lines.append("      compared[c]   = 0;")
    lines.append("      first_bad[c]  = -1;")
    lines.append("    end")
    lines.append("    for (int t = 0; t < CYCLES; t++) begin")
    lines.append("      #1;")
    lines.append("      for (int c = 0; c < CHAINS; c++) begin")
    lines.append("        state[c] ^= state[c] << 13;")
    lines.append("        state[c] ^= state[c] >> 17;")
    lines.append("        state[c] ^= state[c] << 5;")
    lines.append("        driven[c][t] = (t < PATTERN) ? state[c][0] : 1'b0;")
    lines.append("      end")
    for index, chain in enumerate(runs):
        lines.append(f"      scan_in[{bit_of(chain.scan_in)}] = driven[{index}][t];")
    lines.append("      #3;")
    for index, chain in enumerate(runs):
        invert = chain.inversions % 2
        lines.append(f"      check({index}, t, {chain.length}, 1'b{invert}, scan_out[{bit_of(chain.scan_out)}]);")
    lines.append("      #6;")
    lines.append("    end")
    for index, chain in enumerate(runs):
        lines.append(f"    $display(\"scan_shift_tb: chain {chain.scan_in} -> {chain.scan_out} length {chain.length} "
                     f"compared %0d mismatches %0d first %0d\", compared[{index}], mismatches[{index}], first_bad[{index}]);")
    lines.append("    $display(\"scan_shift_tb: done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")

    lines.append("  // Bit t of the output is bit t - length of the pattern, inverted once per inversion")
    lines.append("  task automatic check(int c, int t, int length, bit invert, logic seen);")
    lines.append("    logic expected;")
    lines.append("    if (t < length || t - length >= PATTERN) return;")
    lines.append("    expected = driven[c][t - length] ^ invert;")
    lines.append("    compared[c]++;")
    lines.append("    if (seen !== expected) begin")
    lines.append("      if (mismatches[c] < 3)")
    lines.append("        $display(\"scan_shift_tb: chain %0d cycle %0d expected %b got %b\", c, t, expected, seen);")
    lines.append("      if (first_bad[c] < 0) first_bad[c] = t;")
    lines.append("      mismatches[c]++;")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def rng_seed(index):
    return (0x9E3779B9 * (index + 1)) & 0xFFFFFFFF or 1


def bit_of(port_bit):
    match = re.match(r"^.*\[(\d+)\]$", port_bit)
    return int(match.group(1)) if match else 0


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", action="append", required=True, help="top netlist first, then its sub-modules")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--clock", action="append", required=True, help="input that gets the shift clock")
    parser.add_argument("--high", action="append", default=[], help="input held at 1")
    parser.add_argument("--chains", type=int, required=True, help="scan_in bits that must each start a chain")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {log}")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--spare", action="append", default=[], help="name pattern of spare flops, in no chain")
    parser.add_argument("--break", dest="break_kind",
                        help="cut:N, swap:N or unstitch:N, on a copy, or spare:PATTERN, to see the check fail")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "netlists"))

    # Snapshot of the netlists, since the flow may rewrite them meanwhile
    modules = {}
    texts = {}
    copies = []
    for path in args.netlist:
        if not os.path.isfile(path):
            raise Failure(f"no netlist {path}")
        copy = os.path.join(work, "netlists", os.path.basename(os.path.dirname(os.path.dirname(path))) + "_" +
                            os.path.basename(path))
        shutil.copyfile(path, copy)
        found, text = read_netlist(copy)
        modules.update(found)
        texts[copy] = text
        copies.append(copy)
    top = top_module_name(modules)
    directions = cell_directions(args.cell_models)

    # Chains as the netlist stitches them
    tracer = Tracer(modules, directions)
    scan_outputs = {f"scan_out[{bit}]" for bit in range(width_of(modules[top], "scan_out"))}
    chains = [tracer.trace(top, f"scan_in[{bit}]", scan_outputs) for bit in range(args.chains)]
    print(f"scan: {top}, {len(chains)} chains, netlists {', '.join(args.netlist)}")

    # A spare pattern that names chained flops leaves the count short of
    # the chains, as a stitched spare would
    spare_case = bool(args.break_kind and args.break_kind.startswith("spare:"))
    if spare_case:
        args.spare.append(args.break_kind.split(":", 1)[1])
        print(f"scan: spare pattern {args.spare[-1]} names chained flops")
        args.break_kind = None

    if args.break_kind:
        kind, number = args.break_kind.split(":")
        if kind not in ("cut", "swap", "unstitch"):
            raise Failure(f"unknown break {kind}")
        note = break_chain(kind, chains[int(number)], modules, texts)
        for path, text in texts.items():
            with open(path, "w") as handle:
                handle.write(text)
        print(f"scan: broken copy, {note}")

        # An unstitched chain is judged as the real run would see it,
        # from the copy; a cut or swap against the chains of the original
        if kind == "unstitch":
            modules = {}
            for copy in copies:
                modules.update(read_netlist(copy)[0])
            tracer = Tracer(modules, directions)
            chains = [tracer.trace(top, f"scan_in[{bit}]", scan_outputs) for bit in range(args.chains)]

    # Bench and run
    models = prepare_models(args.cell_models, os.path.join(work, "models"))
    models.append(physical_models(modules, directions, os.path.join(work, "models", "physical.v")))
    longest = max([chain.length for chain in chains if not chain.fault] or [0])
    pattern = longest + 64
    cycles = longest + pattern + 2
    bench = os.path.join(work, "scan_shift_tb.sv")
    write_bench(bench, top, modules[top], chains, set(args.clock), set(args.high), cycles, pattern)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        for path in models + [os.path.abspath(p) for p in args.model] + copies + [bench]:
            handle.write(path + "\n")

    results = {}
    if any(not chain.fault for chain in chains):
        log = os.path.join(work, "sim.log")
        command = [word.format(files=file_list, top="scan_shift_tb", log=log) for word in shlex.split(args.simulator)]
        print(f"scan: {cycles} shift cycles at 10 ns, pattern of {pattern} bits")
        with open(log, "w") as handle:
            try:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work,
                                        timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                raise Failure(f"the simulation ran past {args.timeout} s; log in {log}")
        results, done = read_log(log)
        if status != 0 or not done:
            raise Failure(f"the simulation ended with status {status} before its last line; log in {log}")

    # Verdict
    failed = 0
    lengths = 0
    for chain in chains:
        label = f"chain {chain.scan_in} -> {chain.scan_out}" if chain.scan_out else f"chain {chain.scan_in}"
        if chain.fault:
            print(f"FAIL: {label} {chain.fault}: not simulated, so not passed")
            failed += 1
            continue
        lengths += chain.length
        expected_out = chain.scan_in.replace("scan_in", "scan_out")
        compared, mismatches, first = results.get(chain.scan_in, (0, -1, -1))
        parity = "inverted" if chain.inversions % 2 else "not inverted"
        if chain.scan_out != expected_out:
            print(f"FAIL: {label}: ends at {chain.scan_out}, not at {expected_out}")
            failed += 1
        elif mismatches != 0 or compared != pattern:
            print(f"FAIL: {label}: {chain.length} flops, {mismatches} of {compared} bits wrong, first at cycle {first}")
            failed += 1
        else:
            print(f"pass: {label}: {chain.length} flops, output {parity}, {compared} bits compared")
    # The spare case names chained flops as spares whatever drives them
    placed = scan_flop_count(modules, top, args.spare, not spare_case)
    if spare_case and placed == scan_flop_count(modules, top, args.spare[:-1]):
        print(f"FAIL: spare pattern {args.spare[-1]} names no scan flop, so the case breaks nothing")
        failed += 1
    if not failed and lengths != placed:
        print(f"FAIL: the chains hold {lengths} flops, the netlist {placed} scan flops")
        failed += 1
    print(f"scan: {len(chains) - failed} of {len(chains)} chains pass, {placed} scan flops in the netlist")
    return 1 if failed else 0


BENCH_LINE = re.compile(r"^scan_shift_tb: chain (\S+) -> (\S+) length (\d+) compared (\d+) mismatches (\d+) first (-?\d+)$")


def read_log(path):
    results = {}
    done = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line.startswith("scan_shift_tb:"):
                continue
            match = BENCH_LINE.match(line)
            if match:
                results[match.group(1)] = (int(match.group(4)), int(match.group(5)), int(match.group(6)))
            elif line == "scan_shift_tb: done":
                done = True
            elif not re.match(r"^scan_shift_tb: chain \d+ cycle \d+ expected [01] got [01xz]$", line):
                raise Failure(f"unparsed line in {path}: {line}")
    return results, done


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL: {failure}")
        sys.exit(1)
