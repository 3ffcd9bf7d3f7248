#!/usr/bin/env python3
# Design description of the patched copy

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--src", required=True)
parser.add_argument("--root", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Name every file of the copy from the project's root, where sign-off runs the bench
prefix = os.path.relpath(args.src, args.root)
design = json.load(open(os.path.join(args.src, "design.json")))
design["files"] = [os.path.join(prefix, name) for name in design["files"]]
design["bench"]["files"] = [os.path.join(prefix, name) for name in design["bench"]["files"]]
design["bench"]["data"] = [os.path.join(prefix, name) for name in design["bench"]["data"]]
if design.get("model"):
    design["model"] = os.path.join(prefix, design["model"])

json.dump(design, open(args.out, "w"), indent=2)
print(f"design_json: {len(design['files'])} RTL files from {prefix}")
