#!/usr/bin/env python3
"""Picture of the ECO's new cells over the block: die, macros and every eco_* cell, as PNG."""
import argparse
import re
import subprocess
import tempfile

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

# Macro sizes in um, from the kit's LEFs
macro_sizes = {"fakeregfile_128x64": (8.36, 33.6), "fakeram7_64x256": (33.25, 46.8)}

die = None
macros = []
cells = []
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / 1000.0, numbers[3] / 1000.0)
            continue
        match = component.match(line)
        if not match:
            continue
        name, master, _, x, y, orient = match.groups()
        x, y = int(x) / 1000.0, int(y) / 1000.0
        if master in macro_sizes:
            width, height = macro_sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((x, y, width, height))
        elif name.startswith("eco_") or name.startswith("u_regs.u_ahb.snapshot_clear"):
            cells.append((x, y, name.startswith("u_regs")))
if die is None or not cells:
    raise SystemExit("cells-picture: no die area or no ECO cell in the DEF")

scale = args.width / die[0]
height = int(die[1] * scale)
shapes = [f'<rect x="0" y="0" width="{args.width}" height="{height}" fill="white" stroke="black" stroke-width="2"/>']
for x, y, width, tall in macros:
    shapes.append(f'<rect x="{x * scale:.1f}" y="{height - (y + tall) * scale:.1f}" width="{width * scale:.1f}" '
                  f'height="{tall * scale:.1f}" fill="#b0b0b0" stroke="#606060"/>')
for x, y, register in cells:
    colour = "#d00000" if register else "#0040c0"
    size = 4 if register else 2
    shapes.append(f'<circle cx="{x * scale:.1f}" cy="{height - y * scale:.1f}" r="{size}" fill="{colour}"/>')
svg = f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width}" height="{height}">' + "".join(shapes) + "</svg>"

with tempfile.NamedTemporaryFile("w", suffix=".svg") as handle:
    handle.write(svg)
    handle.flush()
    subprocess.run(["convert", handle.name, args.out], check=True)
print(f"cells-picture: {len(cells)} ECO cells and {len(macros)} macros drawn in {args.out}")
