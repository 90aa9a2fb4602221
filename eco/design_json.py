#!/usr/bin/env python3
"""Design file of the patched copy, with its sources named from the project's root."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--source", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

# Sources of the copy; the specification, constraints and flow settings stay the project's.
prefix = args.source.rstrip("/") + "/"
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["model"] = prefix + design["model"]

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
