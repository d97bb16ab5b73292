#!/usr/bin/env python3
"""Point a patched copy's design.json at the copy's own sources."""

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--prefix", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

# Move the sources, the bench and the model to the copy
prefix = args.prefix.rstrip("/") + "/"
try:
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
    design["model"] = prefix + design["model"]
except KeyError as missing:
    sys.exit(f"design_paths: FAIL, {args.design} has no {missing}")

with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"design_paths: wrote {args.output} for the sources under {prefix}")
