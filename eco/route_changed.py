#!/usr/bin/env python3
"""Route only the listed nets of a routed database again; hold every other net's wiring.

    eco/route_changed.py INPUT.odb NETS.txt OUTPUT.odb [--sdc FILE] [--threads N] [--work DIR] ...

INPUT.odb   the routed (patched) database; read only
NETS.txt    the nets to route again, one name a line as the database names them ('#' comments)
OUTPUT.odb  the result: the input with the listed nets' wiring replaced, nothing else changed;
            with --sdc the SDC is copied beside it as OUTPUT.sdc

Method (runs/e07_eco_route_trial.rst): the input is written as DEF and read into a scratch session,
where every net that is not listed becomes special with its shapes as special wiring, so the router
reads it as fixed (it can neither rip it up nor read back its extension points, DRT-1010); the listed
nets are routed there, globally and in detail, and their wiring alone is copied into the input
database, each copy read back and compared. The output is then read back and every held net's wire
compared with the input's, opcode by opcode.

Exit codes: 0 done (with --allow-faults, also when the last round kept router faults: a warning says
so); 1 the router left faults or unrouted nets; 2 bad input (unreadable database, a
net list that names nothing or names unknown, special or too many nets, nets with pins but no wires
that are not listed); 3 the output fails its check (a held net's wiring or a cell changed, a listed
net is open, or, with --fail-on-antenna, an antenna ratio is broken); 4 a tool session failed.
"""

import argparse
import os
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
TCL = os.path.join(HERE, "route_changed.tcl")


class Stop(Exception):
    def __init__(self, code, msg):
        super().__init__(msg)
        self.code = code


def default_lefs():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    plat = os.path.join(flow, "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    return [os.path.join(plat, "sg13g2_tech.lef"), os.path.join(plat, "sg13g2_stdcell.lef"),
            os.path.join(plat, "sg13g2_io.lef"), os.path.join(plat, "bondpad_70x70.lef"),
            os.path.join(sram, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
            os.path.join(sram, "RM_IHPSG13_1P_256x48_c2_bm_bist.lef")]


def log(msg):
    print(f"route_changed {time.strftime('%H:%M:%S')} {msg}", flush=True)


def read_counts(path):
    counts = {}
    if os.path.exists(path):
        with open(path) as f:
            for line in f:
                key, _, value = line.strip().partition(" ")
                counts[key] = value
    return counts


def read_names(path):
    if not os.path.exists(path):
        raise Stop(4, f"the prepare step wrote no {path}")
    with open(path) as f:
        return [line.strip() for line in f if line.strip()]


def read_table(path):
    table = {}
    with open(path) as f:
        for line in f:
            name, _, value = line.rstrip("\n").partition("\t")
            table[name] = value
    return table


def run_step(step, env, work, threads, expect_code=None):
    """Run one OpenROAD session; return its exit code. Its log is work/STEP.log."""
    log_path = os.path.join(work, f"{step}.log")
    env = dict(env, RC_STEP=step)
    t0 = time.time()
    with open(log_path, "w") as logf:
        proc = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", TCL],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, env=env, text=True)
        for line in proc.stdout:
            logf.write(line)
            if line.startswith("route_changed:") or "[ERROR" in line or line.startswith("Error"):
                print("  " + line.rstrip(), flush=True)
        proc.wait()
    log(f"step {step}: exit {proc.returncode} after {time.time() - t0:.0f} s (log {log_path})")
    return proc.returncode


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument("input", help="routed input database (.odb)")
    ap.add_argument("nets", help="file with the names of the nets to route again")
    ap.add_argument("output", help="output database (.odb)")
    ap.add_argument("--sdc", help="SDC of the input, copied beside the output (routing does not read it)")
    ap.add_argument("--threads", type=int, default=4, help="OpenROAD threads (default 4)")
    ap.add_argument("--work", help="work folder (default OUTPUT without .odb, plus _work)")
    ap.add_argument("--lefs", nargs="+", default=None, help="LEF files for the scratch session (default: the "
                    "platform's tech, cell, I/O and bond pad LEFs and the two SRAMs of flow/config.mk)")
    ap.add_argument("--fastroute-tcl", default=os.path.join(ROOT, "flow", "fastroute.tcl"),
                    help="global-route layer settings (default flow/fastroute.tcl)")
    ap.add_argument("--min-layer", default="Metal2")
    ap.add_argument("--max-layer", default="TopMetal1")
    ap.add_argument("--end-iter", type=int, default=64, help="last detailed-route iteration (default 64)")
    ap.add_argument("--grow-rounds", type=int, default=3, help="rounds that may add the held nets left in "
                    "router faults (default 3)")
    ap.add_argument("--grow-iter", type=int, default=6, help="last router iteration of such a round (default 6)")
    ap.add_argument("--max-nets", type=int, default=8000, help="refuse a list longer than this (ECO budget)")
    ap.add_argument("--def-out", help="also write the output as DEF (for streaming)")
    ap.add_argument("--allow-faults", action="store_true", help="in the last round, keep a result whose "
                    "only fault is the router's markers (no unrouted net), and exit 0 with a warning, so that "
                    "sign-off judges it")
    ap.add_argument("--fail-on-antenna", action="store_true", help="exit 3 if the output breaks an antenna ratio")
    args = ap.parse_args()

    t_start = time.time()
    work = args.work or (os.path.splitext(args.output)[0] + "_work")
    os.makedirs(work, exist_ok=True)
    lefs = args.lefs or default_lefs()

    # Inputs that can be refused before any session
    if not os.path.isfile(args.input) or os.path.getsize(args.input) == 0:
        raise Stop(2, f"cannot read the input database {args.input}")
    if not os.path.isfile(args.nets):
        raise Stop(2, f"cannot read the net list {args.nets}")
    names = []
    with open(args.nets) as f:
        for line in f:
            line = line.split("#", 1)[0].strip()
            if line:
                names.append(line)
    names = list(dict.fromkeys(names))
    if not names:
        raise Stop(2, f"the net list {args.nets} names no net")
    if len(names) > args.max_nets:
        raise Stop(2, f"the net list names {len(names)} nets, over the budget of {args.max_nets}")
    for lef in lefs:
        if not os.path.isfile(lef):
            raise Stop(2, f"cannot read LEF {lef}")
    if args.sdc and not os.path.isfile(args.sdc):
        raise Stop(2, f"cannot read the SDC {args.sdc}")
    log(f"input {args.input}; {len(names)} nets listed in {args.nets}; {args.threads} threads; work {work}")

    env = dict(os.environ,
               RC_INPUT=os.path.abspath(args.input), RC_NETS=os.path.abspath(args.nets),
               RC_OUTPUT=os.path.abspath(args.output), RC_WORK=os.path.abspath(work),
               RC_THREADS=str(args.threads), RC_LEFS=" ".join(os.path.abspath(l) for l in lefs),
               RC_FASTROUTE_TCL=os.path.abspath(args.fastroute_tcl),
               RC_MIN_LAYER=args.min_layer, RC_MAX_LAYER=args.max_layer,
               MIN_ROUTING_LAYER=args.min_layer, MAX_ROUTING_LAYER=args.max_layer,
               RC_END_ITER=str(args.end_iter),
               RC_DEF=os.path.abspath(args.def_out) if args.def_out else "")
    for stale in ("prepare.counts", "route.counts", "splice.counts", "verify.counts"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))
    if os.path.exists(args.output):
        os.remove(args.output)

    # 1 and 2, in rounds: prepare (check the list, signatures, scratch DEF, global routes of the
    # listed nets), then route in the scratch session. A fault between a routed net and a held net
    # that the router has not cleared by the end of a round's iterations makes that held net one to
    # route again in the next round (it is listed in added_nets.txt).
    added = []
    route = {}
    route_min = 0.0
    rounds = []
    final_try = False
    for rnd in range(args.grow_rounds + 2):
        list_path = os.path.join(work, f"list_round{rnd}.txt")
        with open(list_path, "w") as f:
            f.write("".join(n + "\n" for n in names + added))
        end_iter = args.end_iter if (final_try or rnd >= args.grow_rounds) else args.grow_iter
        last = final_try or rnd >= args.grow_rounds
        env.update(RC_NETS=os.path.abspath(list_path), RC_END_ITER=str(end_iter),
                   RC_ALLOW_FAULTS="1" if (args.allow_faults and last) else "0")
        log(f"round {rnd}: {len(names)} listed + {len(added)} added nets, router iterations 0 to {end_iter}")
        if run_step("prepare", env, work, args.threads) != 0:
            raise Stop(2, f"prepare failed (see {work}/prepare.log)")
        t_route = time.time()
        code = run_step("route", env, work, args.threads)
        route_min += (time.time() - t_route) / 60
        route = read_counts(os.path.join(work, "route.counts"))
        rounds.append((rnd, len(names) + len(added), end_iter, route.get("faults"), route.get("route_seconds")))
        if code == 0:
            break
        if "faults" not in route:
            raise Stop(4, f"the routing session failed (see {work}/route.log)")
        shutil.copyfile(os.path.join(work, "route_drc.rpt"), os.path.join(work, f"route_drc_round{rnd}.rpt"))
        current = set(names + added)
        # A fault against the grid is left to the routed net: special and supply nets never join
        special = set(read_names(os.path.join(work, "special_nets.txt")))
        held = []
        with open(os.path.join(work, "route_drc.rpt")) as f:
            for line in f:
                line = line.strip()
                if line.startswith("srcs:"):
                    for src in line[5:].split():
                        kind, _, name = src.partition(":")
                        if kind == "net" and name not in current and name not in held and name not in special:
                            held.append(name)
        log(f"round {rnd}: {route.get('faults')} faults, {route.get('unrouted')} unrouted; "
            f"{len(held)} held nets in the faults")
        if held and rnd < args.grow_rounds:
            if len(names) + len(added) + len(held) > args.max_nets:
                raise Stop(1, f"the router left {route.get('faults')} faults, and routing the {len(held)} held "
                              f"nets in them again would pass the budget of {args.max_nets}")
            added += held
            continue
        if not held and not final_try and end_iter < args.end_iter:
            final_try = True
            continue
        log(f"counts: nets routed again 0 (router: {route.get('faults')} faults, {route.get('unrouted')} unrouted); "
            "no output written")
        raise Stop(1, f"the router left {route.get('faults')} faults (see {work}/route_drc.rpt)")
    with open(os.path.join(work, "added_nets.txt"), "w") as f:
        f.write("".join(n + "\n" for n in added))
    for rnd, n, it, faults, secs in rounds:
        log(f"round {rnd}: {n} nets, iterations to {it}: {faults} faults, detailed route {secs} s")

    # 3. splice the routed nets into the input database
    if run_step("splice", env, work, args.threads) != 0:
        raise Stop(4, f"the splice session failed (see {work}/splice.log)")

    # 4. read the output back and compare
    if run_step("verify", env, work, args.threads) != 0:
        raise Stop(4, f"the check session failed (see {work}/verify.log)")
    ver = read_counts(os.path.join(work, "verify.counts"))
    with open(os.path.join(work, "nets.txt")) as f:
        listed = set(line.rstrip("\n") for line in f if line.strip())
    wires_in = read_table(os.path.join(work, "wires_in.txt"))
    wires_out = read_table(os.path.join(work, "wires_out.txt"))
    held_changed = sorted(n for n in wires_in if n not in listed and wires_out.get(n) != wires_in[n])
    held_changed += sorted(n for n in wires_out if n not in wires_in)
    listed_changed = sum(1 for n in listed if wires_out.get(n) != wires_in.get(n))
    held = sum(1 for n in wires_in if n not in listed)
    cells_in = read_table(os.path.join(work, "cells_in.txt"))
    cells_out = read_table(os.path.join(work, "cells_out.txt"))
    cells_changed = sorted(set(cells_in) ^ set(cells_out)) + \
        sorted(n for n in cells_in if n in cells_out and cells_in[n] != cells_out[n])
    with open(os.path.join(work, "held_changed.txt"), "w") as f:
        f.write("".join(n + "\n" for n in held_changed))
    if args.sdc:
        shutil.copyfile(args.sdc, os.path.splitext(args.output)[0] + ".sdc")
    log(f"compare: {held} held nets, {len(held_changed)} with wires that differ from the input; "
        f"{listed_changed} of {len(listed)} listed nets rewired; {len(cells_changed)} cells changed")

    print(f"route_changed: nets routed again {len(listed)} (listed {len(names)}, added {len(added)}, "
          f"in {work}/added_nets.txt; rounds {len(rounds)}); "
          f"faults {route.get('faults')}; held nets changed {len(held_changed)}; cells changed {len(cells_changed)}; "
          f"open nets {ver.get('open')}; antenna nets {ver.get('antennas')}; "
          f"detailed route {int(route.get('route_seconds', 0)) / 60:.1f} min; routing session {route_min:.1f} min; "
          f"total {(time.time() - t_start) / 60:.1f} min on {args.threads} threads", flush=True)
    if route.get("faults") not in ("0", None):
        print(f"route_changed: WARNING: the output keeps {route.get('faults')} router faults "
              f"(--allow-faults; report {work}/route_drc.rpt)", flush=True)
    if held_changed or cells_changed or ver.get("open") != "0":
        raise Stop(3, f"the output fails its check (held nets changed: {held_changed[:5]}, "
                      f"cells changed: {cells_changed[:5]}, open nets: {ver.get('open')})")
    if args.fail_on_antenna and ver.get("antennas") not in ("0", None):
        raise Stop(3, f"{ver.get('antennas')} nets break an antenna ratio (see {work}/antennas.rpt)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Stop as stop:
        print(f"route_changed: ERROR: {stop}", file=sys.stderr, flush=True)
        sys.exit(stop.code)
