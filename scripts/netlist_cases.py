# Extra bench cases on the netlist of a database

import argparse
import os
import subprocess
import sys
from pathlib import Path

from openroad import Design, Tech

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from scan_shift import CLOCK_GATES, KIT, PHYSICAL_ONLY  # noqa: E402

PERIOD_NS = 8.474
SRAM_MODELS = [ROOT / "tb" / "sram_512x64_model.sv",
               KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
               KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]


def fail(message):
    print(f"netlist_cases: FAIL, {message}")
    sys.exit(1)


def run(command, folder, log, cwd=None, timeout=7200):
    print(f"netlist_cases: {' '.join(str(part) for part in command[:3])} ...", flush=True)
    try:
        result = subprocess.run([str(part) for part in command], cwd=cwd or folder, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s")
    (folder / log).write_text(result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", default=str(ROOT / "build" / "own_checks" / "netlist_cases"))
    parser.add_argument("--tests", nargs="+", required=True)
    parser.add_argument("--cases-root", default=str(ROOT), help="folder that holds tests/cases/")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    folder = Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    if not Path(args.odb).is_file():
        fail(f"cannot read {args.odb}")
    missing = [str(path) for path in SRAM_MODELS + [ROOT / "tb" / "kakamega_ifp_tb.sv"] if not path.exists()]
    for test in args.tests:
        for suffix in (".stim", ".exp"):
            path = Path(args.cases_root) / "tests" / "cases" / f"{test}{suffix}"
            if not path.is_file():
                missing.append(str(path))
    if missing:
        fail(f"missing {missing}")

    # Write the netlist of the database
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    print(f"netlist_cases: {args.odb}")
    netlist = folder / "netlist.v"
    design.evalTclString(f"write_verilog -remove_cells {{{PHYSICAL_ONLY}}} {netlist}")
    if not netlist.is_file() or netlist.stat().st_size == 0:
        fail(f"no netlist at {netlist}")

    # Model the cells from the kit's Liberty, with the clock gates that Yosys leaves out
    libraries = [KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
                 KIT / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries) + "write_verilog -noattr cells.v"
    if run(["yosys", "-q", "-p", script], folder, "cells.log").returncode != 0:
        fail(f"yosys could not model the cells, see {folder / 'cells.log'}")
    (folder / "clock_gates.v").write_text(CLOCK_GATES)

    # Build the release testbench around the netlist
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MODDUP", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "kakamega_ifp_tb", "-j", args.threads, "--build-jobs", args.threads, "-Mdir", "obj",
               "-o", "bench", netlist, folder / "cells.v", folder / "clock_gates.v", *SRAM_MODELS,
               ROOT / "tb" / "kakamega_ifp_tb.sv"]
    if run(command, folder, "verilator.log").returncode != 0:
        fail(f"verilator stopped, see {folder / 'verilator.log'}")

    # Run each case from a start of random flop values
    failed = []
    for test in args.tests:
        log = f"run.{test}.log"
        result = run([folder / "obj" / "bench", "+verilator+seed+7", "+verilator+rand+reset+2", f"+test={test}",
                      f"+period_ns={PERIOD_NS}"], folder, log, cwd=args.cases_root)
        output = result.stdout + result.stderr
        lines = [line for line in output.splitlines() if line.startswith("case ") or "ERROR" in line]
        print("\n".join(f"  {line}" for line in lines[-4:]))
        passed = result.returncode == 0 and "BENCH PASS" in output and "BENCH FAIL" not in output
        print(f"netlist_cases: {test} {'passes' if passed else 'FAILS'} (exit {result.returncode}, {folder / log})")
        if not passed:
            failed.append(test)
    if failed:
        fail(f"{len(failed)} of {len(args.tests)} cases failed: {' '.join(failed)}")
    print(f"netlist_cases: PASS, {len(args.tests)} cases on the netlist of {args.odb}")


if __name__ == "__main__":
    main()
