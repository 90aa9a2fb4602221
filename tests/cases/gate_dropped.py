#!/usr/bin/env python3
"""Failing case for the ECO's equivalence proof: one two-input gate of the ECO left out.

The gate's output net is replaced, at every load, by the net on its pin A, so the
register behind it sees its old D again.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--gate", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
instance = re.search(r"^\s*\S+\s+" + re.escape(args.gate) + r"\s*\((.*?)\);\s*$", text, re.M | re.S)
if not instance:
    sys.exit(f"gate-dropped: no instance {args.gate} in {args.netlist}")
pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", instance.group(1)))
if "A" not in pins or "Y" not in pins:
    sys.exit(f"gate-dropped: {args.gate} has no pins A and Y")
source = pins["A"].strip()
output = pins["Y"].strip()

text = text[:instance.start()] + text[instance.end():]
loads = len(re.findall(r"\(" + re.escape(output) + r"\)", text))
if loads == 0:
    sys.exit(f"gate-dropped: nothing reads {output}")
text = re.sub(r"\(" + re.escape(output) + r"\)", "(" + source + ")", text)
open(args.out, "w").write(text)
print(f"gate-dropped: {args.gate} left out, its {loads} load(s) moved from {output} to {source}")
