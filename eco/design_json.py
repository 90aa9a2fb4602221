#!/usr/bin/env python3
"""Design file of a patched copy, with its sources named from the project's root and, for a speed grade, its clock periods."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--source", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                    help="a clock's period and target in ns")
parser.add_argument("--sdc", action="append", default=[], help="the flow's constraints, in place of the copy's")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

# Sources of the copy; the specification, constraints and flow settings stay the project's.
prefix = args.source.rstrip("/") + "/"
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["model"] = prefix + design["model"]

# Clock periods and constraints of a speed grade
if args.sdc:
    design["flow"]["sdc"] = args.sdc
for setting in args.clock:
    port, period = setting.split("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        parser.error(f"no single clock on port {port}")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
