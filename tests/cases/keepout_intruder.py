#!/usr/bin/env python3
"""Failing case for the legal stage of the floorplan check: one standard cell of a placed
DEF moved into the halo of a bank, on the side of its pin channel.

The cell is set against the bank's pin edge, halfway up the bank on the nearest row's y,
and every other line of the DEF is left as it is. The moved cell and the bank are written
to --moved as one line, with their names as the DEF spells them.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--bank", default="vertex_bank[0]")
parser.add_argument("--cell")
parser.add_argument("--out", required=True)
parser.add_argument("--moved", required=True)
args = parser.parse_args()

# Master sizes in microns
sizes = {}
for lef in args.lef:
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[master] = (float(words[1]), float(words[3]))
            master = None

lines = open(args.def_file).read().split("\n")
units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
if units is None:
    sys.exit(f"keepout-intruder: no UNITS line in {args.def_file}")
row_y = sorted({int(line.split()[4]) for line in lines if line.startswith("ROW ")})
row_orient = {int(line.split()[4]): line.split()[5] for line in lines if line.startswith("ROW ")}

component = re.compile(r"^(\s*- )(\S+) (\S+) (.*)\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;\s*$")
bank = None
cell = None
start = next((index for index, line in enumerate(lines) if line.startswith("COMPONENTS ")), len(lines))
for index in range(start, len(lines)):
    line = lines[index]
    if line.startswith("END COMPONENTS"):
        break
    match = component.match(line)
    if not match:
        continue
    name, master, status = match.group(2), match.group(3), match.group(5)
    if bank is None and args.bank in name.replace("\\", "") and master in sizes and status == "FIXED":
        bank = (name, master, int(match.group(6)), int(match.group(7)), match.group(8))
    if cell is None and status == "PLACED" and (name == args.cell or args.cell is None and
                                                not re.match(r"(TAPCELL|FILLER|DECAP)", master)):
        cell = (index, match)
if bank is None:
    sys.exit(f"keepout-intruder: no fixed macro matching {args.bank} in {args.def_file}")
if cell is None:
    sys.exit(f"keepout-intruder: no placed cell {args.cell or ''} in {args.def_file}")
index, match = cell
if match.group(3) not in sizes:
    sys.exit(f"keepout-intruder: no size for {match.group(3)} in the LEF files")

# Pins face the channel: east for a mirrored bank (FN), west for one as drawn (N)
bank_name, bank_master, bank_x, bank_y, bank_orient = bank
bank_width, bank_height = (round(size * units) for size in sizes[bank_master])
cell_width = round(sizes[match.group(3)][0] * units)
if bank_orient == "FN":
    x = bank_x + bank_width
elif bank_orient == "N":
    x = bank_x - cell_width
else:
    sys.exit(f"keepout-intruder: bank {bank_name} is placed {bank_orient}, not FN or N")
middle = bank_y + bank_height // 2
y = min(row_y, key=lambda row: abs(row - middle))

lines[index] = f"{match.group(1)}{match.group(2)} {match.group(3)} {match.group(4)}+ PLACED ( {x} {y} ) {row_orient[y]} ;"
open(args.out, "w").write("\n".join(lines))
open(args.moved, "w").write(f"{match.group(2)} {bank_name}\n")
print(f"keepout-intruder: {match.group(2)} ({match.group(3)}) moved from ({match.group(6)} {match.group(7)}) "
      f"to ({x} {y}), against the pin edge of {bank_name}")
