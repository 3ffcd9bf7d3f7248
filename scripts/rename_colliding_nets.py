"""Rename every net that has the name of a cell, by appending _o, and write the database again.

A net and a cell of one name make the Verilog netlist unreadable and the SPEF ambiguous. The clock
trunk of flow/clock_trunk.tcl named its nets so before commit 7d361cf; this script gives a database
built before then the names that the fixed script gives. Nothing but names changes. It exits with 1
when it finds no such net, so that it is never taken for a step that did something.
"""

import argparse
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
cells = {inst.getName() for inst in block.getInsts()}
renamed = []
for net in block.getNets():
    name = net.getName()
    if name in cells:
        if block.findNet(name + "_o") is not None:
            print(f"rename_colliding_nets: FAIL, {name}_o exists already")
            sys.exit(1)
        net.rename(name + "_o")
        renamed.append(name)
if not renamed:
    print(f"rename_colliding_nets: FAIL, no net in {args.odb} has the name of a cell")
    sys.exit(1)
print(f"rename_colliding_nets: {len(renamed)} nets renamed: {', '.join(sorted(renamed))}")
design.writeDb(args.out)
