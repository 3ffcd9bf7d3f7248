# Scan shift through every chain on the netlist of a database

import argparse
import json
import os
import random
import re
import subprocess
import sys
from pathlib import Path

from openroad import Design, Tech

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CHAINS = 4
MARGIN = 16
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
PHYSICAL_ONLY = "bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_*"

# Yosys leaves out the integrated clock gates, whose Liberty has only a state table
CLOCK_GATES = """
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""

BENCH = """\
`timescale 1ns/1ps
module scan_shift_tb;
  logic        clk = 0;
  logic        in_clk = 0;
  logic [15:0] in_data = 0;
  logic [2:0]  in_tag = 0;
  logic        in_valid = 0;
  logic        fringe = 0;
  logic        sweep = 0;
  logic        rst_n = 1;
  logic        test_mode = TEST_MODE;
  logic        scan_en = 1;
  logic [3:0]  scan_in = 0;
  wire  [15:0] out_data;
  wire         out_valid;
  wire         out_clk;
  wire         out_last;
  wire  [3:0]  scan_out;
  wire         bist_pass;
  wire         bist_fail;
  logic [3:0]  pattern [CYCLES];
  int          file;

  kakamega_ifp dut (.*);

  // Shift at 20 MHz: read scan_out and set scan_in at each falling edge
  initial begin
    $readmemh("PATTERN", pattern);
    file = $fopen("RESPONSE", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #25 clk = 0;
      $fdisplay(file, "%h", scan_out);
      scan_in = pattern[cycle];
      #25 clk = 1;
      if (cycle % 2000 == 0)
        $display("scan_shift: cycle %0d", cycle);
    end
    $fclose(file);
    $display("scan_shift: %0d cycles shifted", CYCLES);
    $finish;
  end
endmodule
"""


def fail(message):
    print(f"scan_shift: FAIL, {message}")
    sys.exit(1)


def run(command, folder, log, timeout=3600):
    print(f"scan_shift: {' '.join(str(part) for part in command[:3])} ...")
    result = subprocess.run([str(part) for part in command], cwd=folder, capture_output=True, text=True,
                            timeout=timeout)
    (folder / log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print("\n".join((result.stdout + result.stderr).splitlines()[-15:]))
        fail(f"{command[0]} exited with {result.returncode}, see {folder / log}")
    return result.stdout


def loads_through_buffers(net):
    """Sink pins reached from a net through buffers and inverters, with the inversion of each."""
    sinks = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inverted = stack.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if PASS_THROUGH.match(master):
                output = iterm.getInst().getFirstOutput()
                if output is not None:
                    stack.append((output.getNet(), inverted ^ bool(INVERTER.match(master))))
            else:
                sinks.append((iterm, inverted))
    return sinks


def trace_chains(block):
    """Length and inversion of each chain, from scan_in to scan_out through SCD and Q."""
    chains = []
    for chain in range(CHAINS):
        start = block.findInst(f"u_pad_scan_in_{chain}")
        end = block.findInst(f"u_pad_scan_out_{chain}")
        if start is None or end is None:
            fail(f"no scan pads for chain {chain}")
        net = start.findITerm("p2c").getNet()
        length = inverted = 0
        seen = set()
        while True:
            sinks = loads_through_buffers(net) if net is not None else []
            scan = [(iterm, flip) for iterm, flip in sinks if iterm.getMTerm().getName() == "SCD"]
            out = [(iterm, flip) for iterm, flip in sinks
                   if iterm.getInst().getName() == end.getName() and iterm.getMTerm().getName() == "c2p"]
            if out and not scan:
                inverted ^= out[0][1]
                break
            if len(scan) != 1 or out:
                fail(f"chain {chain} forks or breaks after {length} flops ({len(scan)} scan inputs next)")
            iterm, flip = scan[0]
            inst = iterm.getInst()
            if inst.getName() in seen:
                fail(f"chain {chain} loops at {inst.getName()}")
            seen.add(inst.getName())
            length += 1
            inverted ^= flip
            net = inst.findITerm("Q").getNet()
        chains.append((length, inverted))
        print(f"scan_shift: chain {chain} in the database: {length} flops, "
              f"{'inverting' if inverted else 'not inverting'}")
    return chains


def cell_models(folder):
    """Cell and pad models from the kit's Liberty, SRAMs as empty shells, and the clock gates."""
    libraries = [KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
                 KIT / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    macros = json.loads((ROOT / "design.json").read_text())["macros"]
    shells = [KIT / "sg13g2_sram" / "lib" / f"{name}_typ_1p20V_25C.lib" for name in macros]
    missing = [str(path) for path in libraries + shells if not path.exists()]
    if missing:
        fail(f"missing Liberty {missing}")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    script += "write_verilog -noattr cells.v; "
    # The SRAM outputs reach only functional D pins, which scan_en deselects, so the shells drive nothing
    script += "".join(f"read_liberty -lib {path}; " for path in shells)
    script += "write_verilog -noattr -blackboxes shells.v"
    run(["yosys", "-q", "-p", script], folder, "cells.log")
    (folder / "clock_gates.v").write_text(CLOCK_GATES)
    return [folder / "cells.v", folder / "shells.v", folder / "clock_gates.v"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", default=str(ROOT / "build" / "own_checks" / "scan_shift"))
    parser.add_argument("--netlist", help="simulate this netlist in place of the database's")
    parser.add_argument("--test-mode", type=int, default=1, choices=(0, 1))
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    folder = Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    if not Path(args.odb).is_file():
        fail(f"cannot read {args.odb}")

    # Trace the chains in the database
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    print(f"scan_shift: {args.odb}")
    chains = trace_chains(block)
    if min(length for length, _ in chains) == 0:
        fail("a chain holds no flop")

    # Write its netlist
    netlist = folder / "netlist.v"
    if args.netlist:
        netlist = Path(args.netlist).resolve()
        print(f"scan_shift: simulating {netlist} in place of the database's netlist")
    else:
        design.evalTclString(f"write_verilog -remove_cells {{{PHYSICAL_ONLY}}} {netlist}")
    if not netlist.is_file() or netlist.stat().st_size == 0:
        fail(f"no netlist at {netlist}")

    # Build the patterns: a flush of zeros, a flush of ones, random data, and zeros to push it out
    longest = max(length for length, _ in chains)
    cycles = 4 * longest + MARGIN
    generator = random.Random(1)
    inputs = []
    for length, _ in chains:
        bits = [0] * length + [1] * length + [generator.getrandbits(1) for _ in range(length + MARGIN)]
        inputs.append(bits + [0] * (cycles - len(bits)))
    pattern = folder / "pattern.hex"
    pattern.write_text("".join(f"{sum(inputs[chain][cycle] << chain for chain in range(CHAINS)):x}\n"
                               for cycle in range(cycles)))

    # Build the bench with Verilator
    bench = (BENCH.replace("TEST_MODE", str(args.test_mode)).replace("CYCLES", str(cycles))
             .replace("PATTERN", str(pattern)).replace("RESPONSE", str(folder / "response.hex")))
    (folder / "scan_shift_tb.sv").write_text(bench)
    models = cell_models(folder)
    print(f"scan_shift: {cycles} cycles, test_mode {args.test_mode}, scan_en 1")
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module",
         "scan_shift_tb", "-j", args.threads, "--build-jobs", args.threads, "-Mdir", "obj",
         "scan_shift_tb.sv", netlist, *models], folder, "verilator.log")
    (folder / "response.hex").unlink(missing_ok=True)
    run([folder / "obj" / "Vscan_shift_tb"], folder, "simulate.log")

    # Compare each chain's output with its input delayed by its length
    lines = (folder / "response.hex").read_text().split() if (folder / "response.hex").exists() else []
    if len(lines) != cycles or any(not re.fullmatch(r"[0-9a-f]", line) for line in lines):
        fail(f"response has {len(lines)} readable samples of {cycles}")
    misses = 0
    for chain, (length, inverted) in enumerate(chains):
        outputs = [(int(line, 16) >> chain) & 1 for line in lines]
        expected = [bit ^ inverted for bit in inputs[chain]]
        wrong = [cycle for cycle in range(length, cycles) if outputs[cycle] != expected[cycle - length]]
        delays = [delay for delay in range(1, cycles - longest)
                  if all(outputs[cycle] == expected[cycle - delay] for cycle in range(delay, cycles))]
        seen = f"seen delay {delays[0]}" if delays else "no delay matches"
        if wrong:
            misses += 1
            print(f"scan_shift: chain {chain} FAIL, {len(wrong)} of {cycles - length} samples wrong from cycle "
                  f"{wrong[0]}, {seen}, length {length}")
        else:
            print(f"scan_shift: chain {chain} ok, output is the input delayed by {length} cycles, {seen}")
    lengths = ", ".join(str(length) for length, _ in chains)
    if misses:
        fail(f"{misses} of {CHAINS} chains do not shift (lengths {lengths})")
    print(f"scan_shift: PASS, {CHAINS} chains of {lengths} flops shift zeros, ones and random data")


if __name__ == "__main__":
    main()
