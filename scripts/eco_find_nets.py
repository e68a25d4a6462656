#!/usr/bin/env python3
# ======================================================================
# eco_find_nets.py: finds a routed netlist's nets by their function
# ======================================================================
"""Finds the nets of a routed partition that a metal-only change of
release 1.2 joins, by simulating the netlist from random register values.

Synthesis leaves combinational nets unnamed, so the change names each
net by the function that it must carry, in terms of registers and memory
outputs, and this script finds the nets that carry exactly that function
(or its inverse) over every drawn pattern. It prints a Tcl file of net and
pin names for the ECO script, and fails when a function has no net.

Usage: eco_find_nets.py --netlist NET.json --liberty LIB [--liberty LIB ...]
                        --out NETS.tcl [--patterns N] [--seed N] [--cut NET]
NET.json is the netlist written as JSON by Yosys (cells of the kit read
as black boxes), so that each connection is a bit number.
"""

import argparse
import gzip
import json
import re
import sys

import numpy as np

ALL_ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


# ----------------------------------------------------------------------
# Cell functions from Liberty
# ----------------------------------------------------------------------
def read_liberty(paths):
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            if re.search(r'\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b', body):
                sequential.add(name)
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                tail = body[pin.end():pin.end() + 4000]
                function = re.match(r'[^{}]*?function\s*:\s*"([^"]*)"', tail, re.S)
                if function:
                    pins[pin.group(1)] = function.group(1)
            functions[name] = pins
    return functions, sequential


def compile_function(expression):
    text = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    text = re.sub(r'\b([A-Za-z_][A-Za-z0-9_]*)\b', r'v["\1"]', text)
    if re.search(r'"\]\s+v\[', text):
        raise ValueError('implicit AND in function %r' % expression)
    return eval('lambda v: ' + text)


# ----------------------------------------------------------------------
# Bit-parallel simulation
# ----------------------------------------------------------------------
class Netlist:
    def __init__(self, path, top, functions, sequential):
        module = json.load(open(path))['modules'][top]
        self.cells = module['cells']
        self.ports = module['ports']
        self.functions = functions
        self.sequential = sequential
        self.names = {}
        for name, net in module['netnames'].items():
            if name.startswith('$'):
                continue
            bits = net['bits']
            for index, bit in enumerate(bits):
                self.names.setdefault(bit, name if len(bits) == 1 else '%s[%d]' % (name, index))
        self.driver = {}
        self.loads = {}
        self.free = []
        for name, cell in self.cells.items():
            directions = cell.get('port_directions', {})
            for pin, bits in cell['connections'].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == 'output':
                        self.driver[bit] = (name, pin)
                    elif directions.get(pin) == 'input':
                        self.loads.setdefault(bit, []).append((name, pin))

    def simulate(self, source, words):
        zero = np.zeros(words, dtype=np.uint64)
        ones = np.full(words, ALL_ONES)
        values = {'0': zero, '1': ones}
        combinational = []
        for name, cell in self.cells.items():
            kind = cell['type']
            directions = cell.get('port_directions', {})
            outputs = [(pin, bits) for pin, bits in cell['connections'].items() if directions.get(pin) == 'output']
            if kind.startswith('TIEHI'):
                for _, bits in outputs:
                    values[bits[0]] = ones
            elif kind.startswith('TIELO'):
                for _, bits in outputs:
                    values[bits[0]] = zero
            elif kind in self.sequential or not self.functions.get(kind):
                for pin, bits in outputs:
                    for index, bit in enumerate(bits):
                        values[bit] = source(name, kind, pin, index)
            else:
                combinational.append(name)
        for name, port in self.ports.items():
            if port['direction'] == 'input':
                for index, bit in enumerate(port['bits']):
                    values[bit] = source(name, None, None, index)
        for bit in self.free:
            values[bit] = source('cut', None, None, 0)

        # Cells in an order that puts every driver before its loads
        order = []
        state = {}
        for root in combinational:
            stack = [(root, False)]
            while stack:
                name, expanded = stack.pop()
                if state.get(name) == 'done':
                    continue
                if expanded:
                    state[name] = 'done'
                    order.append(name)
                    continue
                if state.get(name) == 'open':
                    raise RuntimeError('combinational loop through %s' % name)
                state[name] = 'open'
                stack.append((name, True))
                cell = self.cells[name]
                for pin, bits in cell['connections'].items():
                    if cell['port_directions'].get(pin) != 'input':
                        continue
                    driver = self.driver.get(bits[0])
                    if driver and driver[0] in state and state[driver[0]] != 'done':
                        continue
                    if driver and driver[0] not in state and driver[0] in self.cells \
                            and self.cells[driver[0]]['type'] not in self.sequential and self.functions.get(self.cells[driver[0]]['type']):
                        stack.append((driver[0], False))

        compiled = {}
        for name in order:
            cell = self.cells[name]
            kind = cell['type']
            directions = cell['port_directions']
            inputs = {}
            for pin, bits in cell['connections'].items():
                if directions.get(pin) == 'input':
                    if bits[0] not in values:
                        raise RuntimeError('undriven input %s/%s' % (name, pin))
                    inputs[pin] = values[bits[0]]
            for pin, bits in cell['connections'].items():
                if directions.get(pin) == 'output':
                    key = (kind, pin)
                    if key not in compiled:
                        compiled[key] = compile_function(self.functions[kind][pin])
                    result = compiled[key](inputs)
                    if not isinstance(result, np.ndarray):
                        result = ones if result else zero
                    values[bits[0]] = result
        return values


# ----------------------------------------------------------------------
# Register values of the patterns
# ----------------------------------------------------------------------
class Patterns:
    """Random register values, with the grant path's channel select one-hot
    and the selected channel's counts, ring size and the resize phase drawn
    near the values where the functions differ."""

    def __init__(self, count, seed):
        self.count = count
        self.random = np.random.default_rng(seed)
        self.registers = {}
        self.memories = {}
        self.channel = self.random.integers(0, 80, count)
        written = self.random.integers(0, 512, count)
        near = self.random.integers(0, 2, count) == 1

        # Half the patterns near the values where the functions differ,
        # half anywhere, so that a net that is right only near them fails
        def drawn(close, anywhere):
            return np.where(near, close, anywhere)

        self.drawn = {
            'written': written,
            'consumed': drawn((written - self.random.integers(0, 11, count)) % 512, self.random.integers(0, 512, count)),
            'size': drawn(self.random.integers(1, 6, count), self.random.integers(0, 128, count)),
            'phase': drawn(self.random.integers(6, 10, count), self.random.integers(0, 16, count)),
            'rate': drawn(self.random.integers(3, 9, count) * 8192, self.random.integers(0, 131072, count)),
        }

    def bits(self):
        return self.random.integers(0, 2, self.count).astype(bool)

    def register(self, base, index):
        key = (base, index)
        if key in self.registers:
            return self.registers[key]
        value = None
        if base == 'u_rd_path.g3_select':
            value = self.channel == index
        entry = re.match(r'u_chan\.(g_count|g_ring)\[(\d+)\]\.g_entry\[(\d+)\]\.(written|consumed|size)$', base)
        if entry:
            hit = self.channel == int(entry.group(2)) * 8 + int(entry.group(3))
            value = np.where(hit, (self.drawn[entry.group(4)] >> index) & 1 == 1, self.bits())
        if base in ('u_resize.phase', 'u_resize.rate'):
            value = (self.drawn[base.split('.')[1]] >> index) & 1 == 1
        if value is None:
            value = self.bits()
        self.registers[key] = value
        return value

    def memory(self, instance, pin, index):
        key = (instance, pin, index)
        if key not in self.memories:
            self.memories[key] = self.bits()
        return self.memories[key]

    def source(self, name, kind, pin, index):
        flop = re.match(r'(.*?)(?:\[(\d+)\])?\$_', name) if kind else None
        if flop:
            value = self.register(flop.group(1), int(flop.group(2)) if flop.group(2) else -1)
            return pack(~value if pin == 'QN' else value)
        if kind and kind.startswith('fakeregfile'):
            return pack(self.memory(name, pin, index))
        return pack(self.bits())

    def vector(self, base, width, low=0):
        total = np.zeros(self.count, dtype=np.int64)
        for bit in range(width):
            total |= self.register(base, low + bit).astype(np.int64) << bit
        return total

    def memory_vector(self, instance, pin, width, low):
        total = np.zeros(self.count, dtype=np.int64)
        for bit in range(width):
            total |= self.memory(instance, pin, low + bit).astype(np.int64) << bit
        return total

    def channel_vector(self, group, field, width):
        total = np.zeros(self.count, dtype=np.int64)
        for channel in range(80):
            hit = self.channel == channel
            value = self.vector('u_chan.%s[%d].g_entry[%d].%s' % (group, channel // 8, channel % 8, field), width)
            total = np.where(hit, value, total)
        return total


def pack(bits):
    return np.packbits(bits.astype(np.uint8), bitorder='little').view(np.uint64)


# ----------------------------------------------------------------------
# Functions of release 1.2's change
# ----------------------------------------------------------------------
def change_functions(p):
    same = p.register('u_rd_path.g3_same', -1)

    def context(low, width):
        return np.where(same, p.vector('u_rd_path.bypass_context', width, low),
                        p.memory_vector('u_rd_ctx.u_mem', 'rdata_out', width, low))

    accumulator = context(9, 16)
    increment = context(25, 17)
    written = p.channel_vector('g_count', 'written', 9)
    consumed = p.channel_vector('g_count', 'consumed', 9)
    size = p.channel_vector('g_ring', 'size', 7)
    phase = p.vector('u_resize.phase', 4)
    resize = p.register('u_rd_path.g3_resize', -1)
    valid = p.register('u_rd_path.g3_valid', -1)
    active = np.zeros(p.count, dtype=bool)
    primed = np.zeros(p.count, dtype=bool)
    for channel in range(80):
        hit = p.channel == channel
        active = np.where(hit, p.register('u_chan.active', channel), active)
        primed = np.where(hit, p.register('u_chan.primed', channel), primed)

    shrink = (phase >= 7) & (phase <= 9)
    rate_enable = (phase >= 6) & (phase <= 8)
    fill = (written - consumed) % 512
    target = (size * 2 - np.where(resize & shrink, 2, 0)) % 512
    carry = ((accumulator + increment) >> 16) & 1 == 1
    low_carry = ((accumulator + (increment & 0xFFFF)) >> 16) & 1 == 1
    due = valid & active & primed & carry
    return {
        'phase_8_or_9_n':      ~((phase == 8) | (phase == 9)),
        'phase_bit_0':         (phase & 1) == 1,
        'grant_valid_n':       ~valid,
        'grant_resize_n':      ~resize,
        'carry':               carry,
        'low_carry':           low_carry,
        'increment_top':       (increment >> 16) & 1 == 1,
        'resize_shrink_n':     ~(resize & shrink),
        'resize_rate_enable':  resize & rate_enable,
        'take':                due & (fill != 0),
        'take_enable':         valid & active & primed & (fill != 0),
        'underflow':           due & (fill == 0),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', default='es_port')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--patterns', type=int, default=1024)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--cut', action='append', default=[],
                        help='a net whose driver is taken away, to see the search fail')
    args = parser.parse_args()

    functions, sequential = read_liberty(args.liberty)
    netlist = Netlist(args.netlist, args.top, functions, sequential)
    for name in args.cut:
        bits = [bit for bit, net in netlist.names.items() if net == name]
        if not bits:
            sys.exit('eco_find_nets: no net %s to cut' % name)
        for bit in bits:
            cell, pin = netlist.driver.pop(bit)
            netlist.cells[cell]['connections'][pin] = ['x']
            netlist.free.append(bit)
        print('%-20s %-12s %s' % ('cut', 'undriven', name))
    patterns = Patterns(args.patterns, args.seed)
    values = netlist.simulate(patterns.source, args.patterns // 64)
    wanted = change_functions(patterns)

    by_signature = {}
    for bit, value in values.items():
        if isinstance(bit, int):
            by_signature.setdefault(value.tobytes(), []).append(bit)

    def nets_of(function):
        packed = pack(function)
        return by_signature.get(packed.tobytes(), []), by_signature.get((~packed).tobytes(), [])

    lines = ['# Nets of the routed partition found by their function (eco_find_nets.py)']
    missing = []

    # The change joins these nets as they are, so nets of the function
    # itself are needed; the ECO script takes the one nearest its gate
    for function in ('low_carry', 'increment_top', 'resize_shrink_n', 'resize_rate_enable', 'take_enable',
                     'phase_8_or_9_n', 'phase_bit_0', 'grant_valid_n', 'grant_resize_n'):
        nets, _ = nets_of(wanted[function])
        named = sorted(netlist.names[bit] for bit in nets if bit in netlist.names and bit in netlist.driver)
        if not named:
            missing.append(function)
            continue
        lines.append('set eco_nets(%s) {%s}' % (function, ' '.join('{%s}' % name for name in named)))
        print('%-20s %-12s %s' % (function, 'found', ' '.join(named)))

    # The carry: its loads whose own output is the take move to the new
    # carry, and the underflow's stays, since a read above the centre
    # never has a fill of 0
    nets, _ = nets_of(wanted['carry'])
    take_nets, _ = nets_of(wanted['take'])
    underflow_nets, underflow_inverse = nets_of(wanted['underflow'])
    carry_named = [bit for bit in nets if bit in netlist.names]
    if len(carry_named) != 1:
        missing.append('carry (%d nets)' % len(carry_named))
    else:
        carry = carry_named[0]
        lines.append('set eco_net(carry) {%s}' % netlist.names[carry])
        move = []
        for cell, pin in netlist.loads.get(carry, []):
            outputs = [bits[0] for output, bits in netlist.cells[cell]['connections'].items()
                       if netlist.cells[cell]['port_directions'].get(output) == 'output']
            if any(bit in underflow_nets or bit in underflow_inverse for bit in outputs):
                print('%-20s %-12s %s/%s stays' % ('carry load', 'underflow', cell, pin))
                continue
            enable_nets, _ = nets_of(wanted['take_enable'])
            others = [bits[0] for other, bits in netlist.cells[cell]['connections'].items()
                      if netlist.cells[cell]['port_directions'].get(other) == 'input' and other != pin]
            if len(others) != 1 or others[0] not in enable_nets:
                missing.append('the enable beside the carry at %s/%s' % (cell, pin))
            move.append('%s %s' % (cell, pin))
            print('%-20s %-12s %s/%s moves' % ('carry load', 'take' if any(b in take_nets for b in outputs) else 'other', cell, pin))
        lines.append('set eco_carry_loads {%s}' % ' '.join('{%s}' % entry for entry in move))
        print('%-20s %-12s %s, %d loads move' % ('carry', 'found', netlist.names[carry], len(move)))

    if missing:
        sys.exit('eco_find_nets: no net carries ' + ', '.join(missing))
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
