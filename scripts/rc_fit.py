#!/usr/bin/env python3
"""Fit wire capacitance per routing layer to an extracted SPEF, and compare it with the flow's table.

Each routed net's length on each layer is read from the DEF, and its total capacitance from the
SPEF (scaled by the SPEF's C_UNIT, which carries sign-off's corner spread). A least-squares fit of
capacitance against the per-layer lengths gives the capacitance per micron of each layer, which is
printed beside the platform's set_layer_rc table (setRC.tcl) that the flow's estimates use.

Usage: rc_fit.py DEF SPEF SETRC_TCL [--min-length UM]
"""
import argparse
import collections
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def def_lengths(path):
    """Per-net wire length on each layer, in um, from a DEF's NETS section."""
    lengths, net, dbu, in_nets = {}, None, None, False
    with open(path) as f:
        for line in f:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(text.split()[3])
            if text.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = collections.Counter()
            found = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if not (found and net):
                continue
            points = POINT.findall(found.group(2))
            if len(points) < 2:
                continue
            (x0, y0), (x1, y1) = points[0], points[1]
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            lengths[net][found.group(1)] += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / dbu
    if dbu is None or not lengths:
        sys.exit(f"rc_fit: no units or no routed net in {path}")
    return lengths


def spef_caps(path):
    """Each net's total capacitance in pF, from a SPEF's *D_NET lines and its C_UNIT."""
    names, caps, unit = {}, {}, None
    with open(path) as f:
        for line in f:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                caps[names.get(key, key).replace("\\", "")] = float(total) * unit
            elif line.startswith("*") and unit is not None and not caps:
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1]
    if unit is None or not caps:
        sys.exit(f"rc_fit: no C_UNIT or no *D_NET in {path}")
    return caps


def platform_table(path):
    table = {}
    with open(path) as f:
        for line in f:
            found = re.search(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
            if found:
                table[found.group(1)] = float(found.group(3))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("spef")
    parser.add_argument("setrc")
    parser.add_argument("--min-length", type=float, default=50.0, help="nets shorter than this are left out (um)")
    args = parser.parse_args()
    lengths, caps, table = def_lengths(args.def_file), spef_caps(args.spef), platform_table(args.setrc)
    rows, totals = [], []
    for net, per_layer in lengths.items():
        if net in caps and sum(per_layer.values()) >= args.min_length:
            rows.append([per_layer.get(layer, 0.0) for layer in LAYERS])
            totals.append(caps[net])
    if len(rows) < 100:
        sys.exit(f"rc_fit: only {len(rows)} nets found in both files")
    lengths_matrix, totals = np.array(rows), np.array(totals)
    fit = np.linalg.lstsq(lengths_matrix, totals, rcond=None)[0]
    estimate = lengths_matrix @ np.array([table.get(layer, 0.0) for layer in LAYERS])
    print(f"nets fitted: {len(totals)} (at least {args.min_length:g} um routed)")
    print(f"{'layer':10} {'wire um':>10} {'fit pF/um':>11} {'flow pF/um':>11}")
    for i, layer in enumerate(LAYERS):
        print(f"{layer:10} {lengths_matrix[:, i].sum():10.0f} {fit[i]:11.4e} {table.get(layer, 0.0):11.4e}")
    print(f"extracted over the flow's estimate, all fitted nets: {totals.sum() / estimate.sum():.3f}")


if __name__ == "__main__":
    main()
