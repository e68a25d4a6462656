#!/usr/bin/env python3
# ======================================================================
# scan_exit_sim.py: leaving scan test through the joint reset
# ======================================================================

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

import scan_shift_sim as scan
from scan_shift_sim import Failure

PLL_CFG_RESET = "5120"

# Least length of the joint reset that the interface allows, in apb_clk
# cycles; the run holds it for exactly that long
RESET_CYCLES = 8

# Registers read after the exit, with their values after the reset once
# the PLL has locked and the core has left reset
READS = [
    ("ID",            0x0000, 0x44455331),
    ("CTRL",          0x0004, 0x00000000),
    ("PLL_CFG",       0x0008, 0x00005120),
    ("PLL_BYPASS",    0x000C, 0x00000000),
    ("STATUS",        0x0010, 0x00000001),
    ("IRQ_STATUS",    0x0014, 0x00000000),
    ("MAP_ARM",       0x0100, 0x00000000),
] + [(f"RESIZE_STATUS of port {port}", 0x1C04 + 0x1000 * port, 0x00000002) for port in range(8)]

# Resets that each variant asserts together after test_mode falls
RESET_VARIANTS = {
    "both":      ("rst_n", "apb_rst_n"),
    "rst_n":     ("rst_n",),
    "apb_rst_n": ("apb_rst_n",),
}

# Top ports that the testbench drives or reads by name
DRIVEN   = ("ref_clk", "apb_clk", "scan_en", "test_mode", "rst_n", "apb_rst_n", "scan_in",
            "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata")
OBSERVED = ("apb_prdata", "apb_pready", "apb_pslverr")


# ----------------------------------------------------------------------
# Shift data
# ----------------------------------------------------------------------
# After the last of `cycles` edges, flop k of a chain holds the bit that
# its scan input took k edges earlier, inverted once for each inversion
# before the flop. Each bit is chosen so that every flop holds 1, which
# sets every bit of PLL_CFG and PLL_BYPASS.
def shift_words(chains, cycles):
    words = []
    for cycle in range(cycles):
        position = cycles - 1 - cycle
        word = 0
        for chain in chains:
            bit = 1
            if position < chain.length:
                bit = 1 ^ chain.parities[position]
            word |= bit << scan.bit_of(chain.scan_in)
        words.append(word)
    return words


# ----------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------
BENCH = """`timescale 1ns/1ps

module scan_exit_tb;

  localparam int SHIFT_CYCLES = @SHIFT_CYCLES@;
  localparam int RESET_CYCLES = @RESET_CYCLES@;
  localparam int LOCK_WAIT    = 400;
  localparam int SETTLE       = 16;
  localparam int READ_WAIT    = 40;
  localparam int READS        = @READS@;
  localparam int CHAINS       = @CHAINS@;

  logic                ref_clk     = 1'b0;
  logic                apb_clk     = 1'b0;
  realtime             ref_half    = 5.0;
  logic                scan_en     = 1'b1;
  logic                test_mode   = 1'b1;
  logic                rst_n       = 1'b1;
  logic                apb_rst_n   = 1'b1;
  logic [CHAINS-1:0]   scan_in     = '0;
  logic                apb_psel    = 1'b0;
  logic                apb_penable = 1'b0;
  logic                apb_pwrite  = 1'b0;
  logic [15:0]         apb_paddr   = '0;
  logic [31:0]         apb_pwdata  = '0;
  wire  [31:0]         apb_prdata;
  wire                 apb_pready;
  wire                 apb_pslverr;
  logic [CHAINS-1:0]   words [SHIFT_CYCLES];
  logic [15:0]         addresses [READS];

  // Design under test
  @TOP@ dut (
    @PORTS@
  );

  // Clocks: in phase at 10 ns for the shift, then ref_clk at 6.4 ns
  initial forever #(ref_half) ref_clk = ~ref_clk;
  always #5 apb_clk = ~apb_clk;

  task automatic show_pins(input string label);
    $display("scan_exit_tb: pins %s at %0.1f ns cfg %h bypass %b lock %b", label, $realtime, dut.u_pll.cfg,
             dut.u_pll.bypass, dut.u_pll.lock);
  endtask

  // One APB read, answered within READ_WAIT cycles of its access phase
  task automatic apb_read(input logic [15:0] address);
    int waited;
    @(posedge apb_clk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    waited      = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < READ_WAIT);
    if (apb_pready === 1'b1)
      $display("scan_exit_tb: read %h data %h error %b cycles %0d", address, apb_prdata, apb_pslverr, waited);
    else
      $display("scan_exit_tb: read %h unanswered after %0d cycles", address, waited);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    $readmemh("@WORDS@", words);
    $readmemh("@ADDRESSES@", addresses);

    // Shift, scan_in changing 1 ns into each 10 ns cycle
    for (int t = 0; t < SHIFT_CYCLES; t++) begin
      #1;
      scan_in = words[t];
      #9;
    end
    show_pins("shifted");

    // Leave test mode with both clocks running
    #1;
    scan_en = 1'b0;
    #20;
    test_mode = 1'b0;
    #20;
    show_pins("test_mode_low");
    ref_half = 3.2;

    // Resets asserted together, then released together
    @(posedge apb_clk);
    #1;
@ASSERT@
    repeat (RESET_CYCLES) @(posedge apb_clk);
    #1;
    rst_n     = 1'b1;
    apb_rst_n = 1'b1;

    // PLL lock and the core's release
    for (int i = 0; i < LOCK_WAIT && dut.u_pll.lock !== 1'b1; i++) @(posedge apb_clk);
    repeat (SETTLE) @(posedge apb_clk);
    show_pins("released");

    for (int r = 0; r < READS; r++) apb_read(addresses[r]);
    $display("scan_exit_tb: done");
    $finish;
  end

endmodule
"""


def write_bench(path, top, module, chains, cycles, resets, words_path, addresses_path):
    scan_width = scan.width_of(module, "scan_in")
    if scan_width != chains:
        raise Failure(f"{top} has {scan_width} scan inputs, {chains} chains expected")
    for port in DRIVEN + OBSERVED:
        if port not in module.ports:
            raise Failure(f"{top} has no port {port}")
    entries = []
    for port, kind in module.ports.items():
        if port in DRIVEN or port in OBSERVED:
            entries.append(f".{port}({port})")
        elif kind == "input":
            entries.append(f".{port}('0)")
        else:
            entries.append(f".{port}()")
    text = BENCH
    for token, value in (("@SHIFT_CYCLES@", str(cycles)), ("@RESET_CYCLES@", str(RESET_CYCLES)),
                         ("@READS@", str(len(READS))), ("@CHAINS@", str(chains)),
                         ("@TOP@", top), ("@PORTS@", ",\n    ".join(entries)),
                         ("@WORDS@", words_path), ("@ADDRESSES@", addresses_path),
                         ("@ASSERT@", "\n".join(f"    {reset} = 1'b0;" for reset in resets))):
        text = text.replace(token, value)
    with open(path, "w") as handle:
        handle.write(text)


# ----------------------------------------------------------------------
# Log and verdict
# ----------------------------------------------------------------------
VALUE   = r"[0-9a-fA-FxXzZ]"
PINS    = re.compile(r"^scan_exit_tb: pins (\w+) at [\d.]+ ns cfg (" + VALUE + r"{4}) bypass (" + VALUE + r") lock (" + VALUE + r")$")
READ    = re.compile(r"^scan_exit_tb: read ([0-9a-f]{4}) data (" + VALUE + r"{8}) error (" + VALUE + r") cycles (\d+)$")
UNREAD  = re.compile(r"^scan_exit_tb: read ([0-9a-f]{4}) unanswered after (\d+) cycles$")


def read_log(path):
    pins = {}
    reads = {}
    done = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line.startswith("scan_exit_tb:"):
                continue
            if line == "scan_exit_tb: done":
                done = True
            elif PINS.match(line):
                label, cfg, bypass, lock = PINS.match(line).groups()
                pins[label] = (cfg.lower(), bypass.lower(), lock.lower())
            elif READ.match(line):
                address, data, error, cycles = READ.match(line).groups()
                reads[int(address, 16)] = (data.lower(), error.lower(), int(cycles))
            elif UNREAD.match(line):
                reads[int(UNREAD.match(line).group(1), 16)] = None
            else:
                raise Failure(f"unparsed line in {path}: {line}")
    return pins, reads, done


class Verdict:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def judge(self, good, text):
        if good:
            self.passed += 1
            print(f"pass: {text}")
        else:
            self.failed += 1
            print(f"FAIL: {text}")


def known(value):
    return not re.search(r"[xz]", value)


def judge_run(verdict, pins, reads):
    missing = [label for label in ("shifted", "test_mode_low", "released") if label not in pins]
    if missing:
        raise Failure(f"the simulation gave no PLL pins for {', '.join(missing)}")

    # The scan data must leave a setting that the reset has to undo
    cfg, bypass, lock = pins["shifted"]
    verdict.judge(known(cfg) and cfg != PLL_CFG_RESET,
                  f"u_pll cfg after the shift is {cfg}, not the reset value {PLL_CFG_RESET}")
    cfg, bypass, lock = pins["test_mode_low"]
    verdict.judge(known(cfg) and cfg != PLL_CFG_RESET and bypass == "1",
                  f"u_pll cfg {cfg} and bypass {bypass} once test_mode is low, both away from reset")

    # The reset must bring back the setting for 1.0 GHz
    for pin, seen, wanted in zip(("cfg", "bypass", "lock"), pins["released"], (PLL_CFG_RESET, "0", "1")):
        text = f"u_pll {pin} after the reset is {seen}"
        verdict.judge(seen == wanted, text if seen == wanted else f"{text}, not {wanted}")

    # Registers over APB
    for name, address, expected in READS:
        label = f"read of {name} (0x{address:04x})"
        answer = reads.get(address, "missing")
        if answer == "missing":
            verdict.judge(False, f"{label}: not reached by the simulation")
        elif answer is None:
            verdict.judge(False, f"{label}: no answer")
        else:
            data, error, cycles = answer
            good = error == "0" and data == f"{expected:08x}"
            verdict.judge(good, f"{label}: {data}, error {error}, expected {expected:08x}, after {cycles} cycles")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Shifts every flop to 1, leaves test mode, resets and reads back.")
    parser.add_argument("--netlist", action="append", required=True, help="top netlist first, then its sub-modules")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro or the PLL")
    parser.add_argument("--chains", type=int, required=True, help="scan_in bits that must each start a chain")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--reset", choices=sorted(RESET_VARIANTS), default="both",
                        help="resets asserted after test_mode falls; only both is correct")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "netlists"))

    # Snapshot of the netlists, since the flow may rewrite them meanwhile
    modules = {}
    copies = []
    for path in args.netlist:
        if not os.path.isfile(path):
            raise Failure(f"no netlist {path}")
        copy = os.path.join(work, "netlists", os.path.basename(path))
        if copy in copies:
            raise Failure(f"two netlists named {os.path.basename(path)}")
        shutil.copyfile(path, copy)
        modules.update(scan.read_netlist(copy)[0])
        copies.append(copy)
    top = scan.top_module_name(modules)
    directions = scan.cell_directions(args.cell_models)

    # Every chain must be whole, or the shift cannot set the registers
    tracer = scan.Tracer(modules, directions)
    scan_outputs = {f"scan_out[{bit}]" for bit in range(scan.width_of(modules[top], "scan_out"))}
    chains = [tracer.trace(top, f"scan_in[{bit}]", scan_outputs) for bit in range(args.chains)]
    broken = [chain for chain in chains if chain.fault]
    for chain in broken:
        print(f"FAIL: chain {chain.scan_in} {chain.fault}, so the shift cannot set its flops")
    if broken:
        return 1
    cycles = max(chain.length for chain in chains)
    resets = RESET_VARIANTS[args.reset]
    print(f"scan-exit: {top}, {len(chains)} chains, {cycles} shift cycles, then {' and '.join(resets)} "
          f"for {RESET_CYCLES} apb_clk cycles")

    # Bench and run
    words_path = os.path.join(work, "shift_words.hex")
    with open(words_path, "w") as handle:
        for word in shift_words(chains, cycles):
            handle.write(f"{word:x}\n")
    addresses_path = os.path.join(work, "read_addresses.hex")
    with open(addresses_path, "w") as handle:
        for name, address, expected in READS:
            handle.write(f"{address:04x}\n")
    bench = os.path.join(work, "scan_exit_tb.sv")
    write_bench(bench, top, modules[top], args.chains, cycles, resets, words_path, addresses_path)

    models = scan.prepare_models(args.cell_models, os.path.join(work, "models"))
    models.append(scan.physical_models(modules, directions, os.path.join(work, "models", "physical.v")))
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        for path in models + [os.path.abspath(p) for p in args.model] + copies + [bench]:
            handle.write(path + "\n")

    log = os.path.join(work, "sim.log")
    command = [word.format(files=file_list, top="scan_exit_tb") for word in shlex.split(args.simulator)]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"the simulation ran past {args.timeout} s; log in {log}")
    pins, reads, done = read_log(log)
    if status != 0 or not done:
        raise Failure(f"the simulation ended with status {status} before its last line; log in {log}")

    verdict = Verdict()
    judge_run(verdict, pins, reads)
    print(f"scan-exit: {verdict.passed} of {verdict.passed + verdict.failed} checks pass")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL: {failure}")
        sys.exit(1)
