#!/usr/bin/env python3
"""Judge the hand-off views: port timing of the model against flat timing, the
netlist and SPEF loads, the LEF against the routed DEF and the GDS extent."""

import argparse
import pathlib
import re
import sys

misses = []

# Interpolation of the model's tables against the flat timing's own delays, in ps
INTERPOLATION_PS = 1.0


def miss(text):
    misses.append(text)
    print(f"MISS {text}")


# Session tables

def read_table(folder, part, stem):
    path = folder / f"{part}_{stem}.txt"
    if not path.is_file():
        miss(f"{part} {stem}: no table {path}, see {folder}/{part}_{stem}.log")
        return None
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "done":
        miss(f"{part} {stem}: {path} ends early, see {folder}/{part}_{stem}.log")
        return None
    return [line.split() for line in lines[1:-1]]


def port_slacks(rows, label):
    """Slacks by port, and in shift mode also by input with its paths to outputs cut."""
    ports = {}
    for row in rows:
        if row[0] not in ("port", "registers"):
            continue
        if len(row) != 5:
            miss(f"{label}: unreadable line '{' '.join(row)}'")
            continue
        name, direction, setup, hold = row[1:]
        key = name if row[0] == "port" else f"{name} to registers"
        ports[key] = (direction, None if setup == "none" else float(setup), None if hold == "none" else float(hold))
    return ports


def compare_timing(folder, mode, corner, high):
    stem = corner if mode == "func" else f"{mode}_{corner}"
    label = corner if mode == "func" else f"{mode} {corner}"
    flat_rows = read_table(folder, "flat", stem)
    model_rows = read_table(folder, "model", stem)
    if flat_rows is None or model_rows is None:
        return

    # The model may be pessimistic by the clock reconvergence credit that flat timing takes
    # between a reference pin and a register, which is at most the spread of early and late
    # arrival at the reference pin. Shift mode takes the same bound because its clocks run
    # through the same tree with the same derates, and only their period differs.
    # On top of that come the model's table interpolations: where the reference pin is the
    # launching register itself (cluster_data[41] in the release 1.2 layout), the credit is
    # the whole spread, and the model read 0.3 to 0.4 ps more pessimistic than that.
    spreads = [float(row[4]) - float(row[3]) for row in flat_rows if row[0] == "reference" and len(row) == 5]
    if not spreads:
        miss(f"timing {label}: the flat table gives no reference arrival")
        return
    low = -max(spreads) - INTERPOLATION_PS
    print(f"timing {label}: model minus flat slack allowed from {low:+.1f} to {high:+g} ps")
    flat = port_slacks(flat_rows, f"flat {label}")
    model = port_slacks(model_rows, f"model {label}")
    if not flat:
        miss(f"timing {label}: the flat table lists no port")
        return
    for name in sorted(set(flat) ^ set(model)):
        miss(f"timing {label}: port {name} only in the {'flat' if name in flat else 'model'} timing")
    compared = 0
    inward = 0
    worst = {}
    for name in sorted(set(flat) & set(model)):
        for side, index in (("setup", 1), ("hold", 2)):
            flat_slack, model_slack = flat[name][index], model[name][index]
            if flat_slack is None and model_slack is None:
                continue

            # An input's slacks into the block that equal its port's on both sides are
            # the port's comparison over again, and would count its miss twice.
            if name.endswith(" to registers"):
                port = name[:-len(" to registers")]
                if port in flat and port in model and (flat[port][index], model[port][index]) == (flat_slack, model_slack):
                    continue
                inward += 1
            if flat_slack is None or model_slack is None:
                miss(f"timing {label}: {name} {side} slack flat {flat_slack}, model {model_slack}")
                continue
            compared += 1
            difference = model_slack - flat_slack
            for bound, pick in (("low", min), ("high", max)):
                key = (side, bound)
                if key not in worst or pick(difference, worst[key][0]) == difference:
                    worst[key] = (difference, name)
            if not low <= difference <= high:
                miss(f"timing {label}: {name} {side} slack model {model_slack:.1f} ps, flat {flat_slack:.1f} ps ({difference:+.1f})")
    if not compared:
        miss(f"timing {label}: no port has a slack to compare")
        return
    for side in ("setup", "hold"):
        if (side, "low") in worst:
            (low_value, low_name), (high_value, high_name) = worst[(side, "low")], worst[(side, "high")]
            print(f"timing {label}: {side} model minus flat {low_value:+.1f} ({low_name}) to {high_value:+.1f} ps ({high_name})")
    ports = sum(1 for name in flat if not name.endswith(" to registers"))
    print(f"timing {label}: {compared} port slacks compared, {ports} ports"
          + (f", {inward} of the slacks on inputs with their paths to outputs cut" if inward else ""))


def check_load(folder, corner):
    rows = read_table(folder, "load", corner)
    if rows is None:
        return
    summary = [row for row in rows if row[0] == "nets"]
    if len(summary) != 1:
        miss(f"load {corner}: no net count in the table")
        return
    for row in rows:
        if row[0] == "unannotated":
            miss(f"load {corner}: net {row[2]} (driver {row[1]}) has no parasitics")
    unloaded = sum(1 for row in rows if row[0] == "unloaded")
    print(f"load {corner}: {summary[0][1]} nets, {summary[0][5]} loaded nets unannotated, {unloaded} drivers without load")


# Geometry

def nm(value):
    return round(float(value) * 1000)


def read_lef(path, top):
    text = path.read_text()
    macro = re.search(rf"^\s*MACRO\s+{re.escape(top)}\b(.*?)^\s*END\s+{re.escape(top)}\b", text, re.S | re.M)
    if not macro:
        miss(f"LEF: {path} has no macro {top}")
        return None, {}
    body = macro.group(1)
    size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, block = pin.group(1), pin.group(2)
        direction = re.search(r"\bDIRECTION\s+(\w+)", block)
        shapes = set()
        layer = None
        words = block.replace(";", " ; ").split()
        for i, word in enumerate(words):
            if word == "LAYER":
                layer = words[i + 1]
            elif word == "RECT":
                numbers = words[i + 3:i + 7] if words[i + 1] == "MASK" else words[i + 1:i + 5]
                x1, y1, x2, y2 = (nm(value) for value in numbers)
                shapes.add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif word in ("POLYGON", "VIA"):
                miss(f"LEF: pin {name} has a {word}, which this check does not compare")
        pins[name] = (direction.group(1) if direction else None, shapes)
    return ((nm(size.group(1)), nm(size.group(2))) if size else None), pins


# DEF orientations as (x, y) -> (a*x + b*y, c*x + d*y)
ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
          "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}


def read_def(path):
    units = None
    die = None
    pins = {}
    section = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("PINS"):
                section = [line]
            elif section:
                if line.startswith("END PINS"):
                    break
                section.append(line)
    if units is None or die is None or not section:
        miss(f"DEF: {path} lacks its units, die area or pins")
        return None, {}
    scale = 1000 / units
    for entry in " ".join(section[1:]).split(" - ")[1:]:
        words = entry.replace("(", " ").replace(")", " ").split()
        name = words[0]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        direction, shapes = pins.setdefault(name, (direction, set()))
        port = []
        i = 1
        while i < len(words):
            if words[i] == "LAYER":
                layer = words[i + 1]
                i += 2
                if words[i] == "MASK":
                    i += 2
                if words[i] == "SPACING" or words[i] == "DESIGNRULEWIDTH":
                    i += 2
                port.append((layer, *(int(value) for value in words[i:i + 4])))
                i += 4
            elif words[i] in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[i + 1]), int(words[i + 2]), words[i + 3]
                a, b, c, d = ORIENT[orient]
                for layer, x1, y1, x2, y2 in port:
                    corners = [(a * px + b * py + x, c * px + d * py + y) for px, py in ((x1, y1), (x2, y2))]
                    xs, ys = [p[0] for p in corners], [p[1] for p in corners]
                    shapes.add((layer, round(min(xs) * scale), round(min(ys) * scale), round(max(xs) * scale), round(max(ys) * scale)))
                port = []
                i += 4
            elif words[i] == "POLYGON":
                miss(f"DEF: pin {name} has a polygon, which this check does not compare")
                i += 1
            else:
                i += 1
        if port:
            miss(f"DEF: pin {name} has shapes without a placement")
    width = round((die[2] - die[0]) * scale)
    height = round((die[3] - die[1]) * scale)
    if die[0] or die[1] or len(die) != 4:
        miss(f"DEF: die area {die} is not a rectangle from the origin")
    return (width, height), pins


def compare_pins(lef_pins, def_pins):
    for name in sorted(set(lef_pins) ^ set(def_pins)):
        miss(f"LEF: pin {name} only in the {'LEF' if name in lef_pins else 'routed DEF'}")
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_direction, lef_shapes = lef_pins[name]
        def_direction, def_shapes = def_pins[name]
        if lef_direction != def_direction:
            miss(f"LEF: pin {name} is {lef_direction} in the LEF and {def_direction} in the DEF")
        if lef_shapes != def_shapes:
            extra = sorted(lef_shapes - def_shapes)[:2]
            lacking = sorted(def_shapes - lef_shapes)[:2]
            miss(f"LEF: pin {name} shapes differ from the DEF's (LEF only {extra}, DEF only {lacking}, nm)")


def check_gds(path, top, size):
    try:
        import klayout.db as db
    except ImportError:
        miss("GDS: this Python has no klayout module")
        return
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        miss(f"GDS: {path} cannot be read: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        miss(f"GDS: top cells {tops}, expected {top} alone")
        return
    box = layout.top_cell().bbox()
    extent = tuple(round(value * layout.dbu * 1000) for value in (box.left, box.bottom, box.right, box.top))
    print(f"GDS: {top} spans {extent[0] / 1000:g},{extent[1] / 1000:g} to {extent[2] / 1000:g},{extent[3] / 1000:g} um")
    if size and extent != (0, 0, *size):
        miss(f"GDS: {top} spans {extent} nm, the LEF's size is {size} nm")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--tables", required=True, type=pathlib.Path)
    parser.add_argument("--timed", required=True, help="corners timed in functional mode, separated by spaces")
    parser.add_argument("--shift-timed", required=True, help="corners timed in shift mode, separated by spaces")
    parser.add_argument("--loaded", required=True, help="corners whose SPEF is loaded")
    parser.add_argument("--optimism", required=True, type=float, help="ps by which the model may read more slack than flat timing")
    args = parser.parse_args()

    for corner in args.timed.split():
        compare_timing(args.tables, "func", corner, args.optimism)
    for corner in args.shift_timed.split():
        compare_timing(args.tables, "shift", corner, args.optimism)
    for corner in args.loaded.split():
        check_load(args.tables, corner)

    lef_path = args.views / f"{args.top}.lef"
    size = None
    if not lef_path.is_file():
        miss(f"LEF: no {lef_path}")
    elif not args.def_file.is_file():
        miss(f"DEF: no routed DEF {args.def_file}")
    else:
        size, lef_pins = read_lef(lef_path, args.top)
        die, def_pins = read_def(args.def_file)
        if size != die:
            miss(f"LEF: size {size} nm, the routed DEF's die is {die} nm")
        compare_pins(lef_pins, def_pins)
        print(f"LEF: size {size[0] / 1000:g} x {size[1] / 1000:g} um, {len(lef_pins)} pins against {len(def_pins)} in the DEF"
              if size else "LEF: no size")

    gds_path = args.views / f"{args.top}.gds"
    if gds_path.is_file():
        check_gds(gds_path, args.top, size)
    else:
        miss(f"GDS: no {gds_path}")

    if misses:
        print(f"VIEWS CHECK FAIL: {len(misses)} misses")
        sys.exit(1)
    print("VIEWS CHECK PASS")


if __name__ == "__main__":
    main()
