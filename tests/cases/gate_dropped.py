#!/usr/bin/env python3
"""Failing case for an equivalence proof: one two-input gate of a netlist left out.

The gate's output net is replaced, at every load, by the net on its pin A, so the
register behind it sees its old D again. A gate named by the output port that it
drives (--port) gives way to an assignment of its pin A's net to the port.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
target = parser.add_mutually_exclusive_group(required=True)
target.add_argument("--gate")
target.add_argument("--port")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
if args.port:
    instance = re.search(r"^\s*\S+\s+(\S+)\s*\(((?:(?!;).)*?\.Y\(" + re.escape(args.port) + r"\)(?:(?!;).)*?)\);\s*$",
                         text, re.M | re.S)
    if not instance:
        sys.exit(f"gate-dropped: no gate drives port {args.port} in {args.netlist}")
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", instance.group(2)))
    if set(pins) != {"A", "B", "Y"}:
        sys.exit(f"gate-dropped: {instance.group(1)} in front of {args.port} is no two-input gate")
    text = text[:instance.start()] + f" assign {args.port} = {pins['A'].strip()};\n" + text[instance.end():]
    open(args.out, "w").write(text)
    print(f"gate-dropped: {instance.group(1)} in front of {args.port} left out, the port driven from {pins['A'].strip()}")
    sys.exit(0)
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
