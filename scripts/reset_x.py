#!/usr/bin/env python3
# Control outputs after reset, four-state

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CONTROLS = ["out_valid", "out_last", "out_clk", "bist_pass", "bist_fail", "scan_out[0]", "scan_out[1]",
            "scan_out[2]", "scan_out[3]"]

BENCH = """\
`timescale 1ns/1ps
module reset_x_tb;
  // Every input starts unknown, the clocks too
  logic        clk;
  logic        in_clk;
  logic [15:0] in_data;
  logic [2:0]  in_tag;
  logic        in_valid;
  logic        fringe;
  logic        sweep;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  wire  [15:0] out_data;
  wire         out_valid;
  wire         out_clk;
  wire         out_last;
  wire  [3:0]  scan_out;
  wire         bist_pass;
  wire         bist_fail;
  int          checked = 0;
  int          unknown = 0;

  kakamega_ifp dut (.*);

  // Start both clocks after the inputs have been unknown for a while
  initial begin
    #20;
    clk = 0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    #20;
    in_clk = 0;
    forever #20 in_clk = ~in_clk;
  end

  // Count the unknown outputs before reset, to show that the start is unknown
  initial begin
    #5;
    $display("reset_x: %0d of 9 control outputs unknown before reset", UNKNOWN_BEFORE);
  end

  // Apply reset with idle inputs, then release it
  initial begin
    #10;
    rst_n = 0;
    in_data = 0;
    in_tag = 0;
    in_valid = 0;
    fringe = 0;
    sweep = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    #1 rst_n = 1;
    $display("reset_x: reset released at %0t ps", $time);
  end
FORCE
  // Check the control outputs at every falling clk edge from the third edge in reset
  initial begin
    repeat (3) @(posedge clk);
    repeat (RESET_CYCLES - 3 + RUN_CYCLES) begin
      @(negedge clk);
      checked++;
      CHECKS
    end
    $display("reset_x: %0d cycles checked, %0d unknown samples", checked, unknown);
    $finish;
  end
endmodule
"""

CHECK = """if (SIGNAL !== 1'b0 && SIGNAL !== 1'b1) begin
        unknown++;
        if (unknown <= 20)
          $display("reset_x: UNKNOWN SIGNAL = %b at %0t ps, cycle %0d", SIGNAL, $time, checked);
      end
      """


def kit_models(folder, design_file):
    """The kit's cell, pad and SRAM models; the pad outputs become plain outputs."""
    # Icarus refuses to drive the top's output variables from an inout port, so the output pads
    # get a run-time copy of the kit's model with the pad pin declared as an output
    pads = (KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v").read_text()
    parts = re.split(r"(?=`timescale)", pads)
    pads = "".join(part.replace("inout pad;", "output pad;") if "assign pad = " in part else part
                   for part in parts)
    pad_file = folder / "sg13g2_io_outputs.v"
    pad_file.write_text(pads)
    sram = KIT / "sg13g2_sram" / "verilog"
    design = json.loads(Path(design_file).read_text())
    models = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
              KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v", pad_file,
              sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    models += [sram / f"{name}.v" for name in design["macros"]]
    return models, [ROOT / name for name in design["files"]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "own_checks" / "reset_x"))
    parser.add_argument("--design", default=str(ROOT / "design.json"),
                        help="design description whose files are compiled (paths from the project's root)")
    parser.add_argument("--cycles", type=int, default=400, help="clk cycles after reset release")
    parser.add_argument("--force-x", default=None,
                        help="hierarchical signal under dut forced to X after release, to see the check fail")
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    # Write the bench
    force = ""
    if args.force_x:
        force = (f"\n  initial begin\n    wait (rst_n === 1'b1);\n    repeat (20) @(posedge clk);\n"
                 f"    force dut.{args.force_x} = 1'bx;\n    $display(\"reset_x: forcing {args.force_x} to X\");\n  end\n")
    before = " + ".join(f"(({signal} !== 1'b0 && {signal} !== 1'b1) ? 1 : 0)" for signal in CONTROLS)
    checks = "".join(CHECK.replace("SIGNAL", signal) for signal in CONTROLS)
    bench = (BENCH.replace("CLK_HALF", "4.237").replace("RESET_CYCLES", "10")
             .replace("RUN_CYCLES", str(args.cycles)).replace("FORCE", force).replace("UNKNOWN_BEFORE", before).replace("CHECKS", checks))
    bench_file = folder / "reset_x_tb.sv"
    bench_file.write_text(bench)

    # Compile with Icarus
    for path in [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v", Path(args.design)]:
        if not path.exists():
            print(f"reset_x: FAIL, missing {path}")
            return 1
    models, rtl = kit_models(folder, args.design)
    binary = folder / "reset_x.vvp"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "reset_x_tb", "-o", str(binary),
               *map(str, rtl), *map(str, models), str(bench_file)]
    print(f"reset_x: compiling {len(rtl)} RTL files with the kit's cell, pad and SRAM models")
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    (folder / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
        print("\n".join(errors[:10]))
        print(f"reset_x: FAIL, iverilog exited with {result.returncode}, see {folder / 'compile.log'}")
        return 1

    # Simulate
    print(f"reset_x: simulating 10 cycles in reset and {args.cycles} after it, idle inputs")
    result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, cwd=ROOT, timeout=600)
    (folder / "simulate.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("reset_x:")]
    for line in lines:
        print(line)

    # Judge the summary line
    summary = [re.match(r"reset_x: (\d+) cycles checked, (\d+) unknown samples", line) for line in lines]
    summary = [match for match in summary if match]
    if result.returncode != 0 or len(summary) != 1:
        print(f"reset_x: FAIL, no summary from the simulation (exit {result.returncode}), see {folder / 'simulate.log'}")
        return 1
    checked, unknown = int(summary[0].group(1)), int(summary[0].group(2))
    start = [int(match.group(1)) for line in lines if (match := re.match(r"reset_x: (\d+) of 9", line))]
    if not start or start[0] == 0:
        print("reset_x: FAIL, the outputs were known before reset, so the start was not unknown")
        return 1
    if checked != 10 - 3 + args.cycles:
        print(f"reset_x: FAIL, {checked} cycles checked where {10 - 3 + args.cycles} were due")
        return 1
    if unknown:
        print(f"reset_x: FAIL, {unknown} unknown samples of {len(CONTROLS)} control outputs over {checked} cycles")
        return 1
    print(f"reset_x: PASS, {len(CONTROLS)} control outputs known in all {checked} cycles from reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
