#!/usr/bin/env python3
"""Writes the design description of the patched copy: the frozen design.json with
its RTL and bench files taken from the copy. Every other entry stays as it is."""
import argparse
import json
import os

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", required=True, help="frozen design description")
parser.add_argument("--prefix", required=True, help="folder of the patched copy")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))
prefix = os.path.normpath(args.prefix)
design["files"] = [os.path.join(prefix, name) for name in design["files"]]
design["bench"]["files"] = [os.path.join(prefix, name) for name in design["bench"]["files"]]
for name in design["files"]:
    if not os.path.exists(name):
        raise SystemExit(f"design.py: {name} is missing from the patched copy")
json.dump(design, open(args.out, "w"), indent=2)
print(f"design.py: {len(design['files'])} RTL files and bench {design['bench']['files']} from {prefix}")
