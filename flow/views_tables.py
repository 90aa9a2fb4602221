#!/usr/bin/env python3
"""Print the integration notes' pin table from the routed DEF, or their port timing
table from the timing models, as reStructuredText."""

import argparse
import re
import sys
from collections import OrderedDict

CLOCKS_AND_RESETS = {"clk_core": "core clock", "clk_ahb": "AHB clock", "rst_core_n": "core reset",
                     "rst_ahb_n": "AHB reset"}


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def group_name(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pins(def_file):
    units, die, entries = None, None, []
    with open(def_file) as handle:
        section = None
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS"):
                section = []
            elif section is not None:
                if line.startswith("END PINS"):
                    break
                section.append(line)
    if units is None or die is None or section is None:
        sys.exit(f"{def_file}: no units, die area or pins")
    width, height = die[2] / units, die[3] / units
    groups = OrderedDict()
    for entry in " ".join(section).split(" - ")[1:]:
        words = entry.replace("(", " ").replace(")", " ").split()
        if "SPECIAL" in words:
            continue
        name = words[0]
        direction = words[words.index("DIRECTION") + 1].lower()
        layer = words[words.index("LAYER") + 1]
        at = next(i for i, word in enumerate(words) if word in ("PLACED", "FIXED"))
        x, y = int(words[at + 1]) / units, int(words[at + 2]) / units
        edge = min((x, "west"), (width - x, "east"), (y, "south"), (height - y, "north"))[1]
        along = y if edge in ("west", "east") else x
        base, bit = group_name(name)
        group = groups.setdefault(base, {"direction": direction, "edges": set(), "layers": set(), "along": [], "bits": []})
        group["edges"].add(edge)
        group["layers"].add(layer)
        group["along"].append(along)
        if bit is not None:
            group["bits"].append(bit)
    rows = []
    for base, group in groups.items():
        bits = f"[{max(group['bits'])}:{min(group['bits'])}]" if group["bits"] else ""
        axis = "y" if group["edges"] <= {"west", "east"} else "x"
        low, high = min(group["along"]), max(group["along"])
        span = f"{axis} {low:.3f}" if low == high else f"{axis} {low:.3f} to {high:.3f}"
        rows.append((f"``{base}{bits}``", group["direction"], "/".join(sorted(group["edges"])),
                     "/".join(sorted(group["layers"])), span, CLOCKS_AND_RESETS.get(base, "")))
    print(table(("Pin", "Dir", "Edge", "Layer", "Position (um)", "Note"), rows))


def liberty_pins(path):
    text = open(path).read()
    found = OrderedDict()
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"direction : (\w+);", body).group(1)
        arcs = []
        for arc in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            block = arc.group(1)
            kind = re.search(r"timing_type : (\w+);", block)
            related = re.search(r'related_pin : "([^"]+)";', block)
            early = "sdf_cond" in block
            tables = re.findall(r"(\w+)\((\w+)\) \{\s*values\((.*?)\);", block, re.S)
            arcs.append((kind.group(1) if kind else "combinational", related.group(1) if related else "", early, tables))
        found[name] = (direction, arcs)
    return text, found


def first_values(text, template, values, load):
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', values)]
    if template == "scalar":
        return rows[0][0]
    definition = re.search(rf"lu_table_template\({template}\) \{{(.*?)\}}", text, re.S).group(1)
    variables = re.findall(r"variable_\d : (\w+);", definition)
    indices = [[float(value) for value in index.split(",")] for index in re.findall(r'index_\d\("([^"]+)"\)', definition)]
    row = rows[0]
    if "total_output_net_capacitance" in variables:
        axis = indices[variables.index("total_output_net_capacitance")]
        if variables.index("total_output_net_capacitance") == 0:
            row = [values_row[0] for values_row in rows]
        for i in range(len(axis) - 1):
            if axis[i] <= load <= axis[i + 1]:
                return row[i] + (row[i + 1] - row[i]) * (load - axis[i]) / (axis[i + 1] - axis[i])
        return row[0]
    return row[0]


def timing(libraries, load):
    per_corner = OrderedDict()
    for label, path in libraries:
        text, found = liberty_pins(path)
        groups = OrderedDict()
        for name, (direction, arcs) in found.items():
            base, _ = group_name(name)
            group = groups.setdefault(base, {"direction": direction, "clock": set(), "setup": [], "hold": [], "late": [], "early": []})
            for kind, related, early, tables in arcs:
                values = [first_values(text, template, body, load) for _, template, body in tables
                          if not _.endswith("transition")]
                if not values:
                    continue
                if kind in ("setup_rising", "recovery_rising"):
                    group["setup"].append(max(values))
                    group["clock"].add(related)
                elif kind in ("hold_rising", "removal_rising"):
                    group["hold"].append(max(values))
                    group["clock"].add(related)
                elif kind == "rising_edge":
                    group["early" if early else "late"].append(min(values) if early else max(values))
                    group["clock"].add(related)
        per_corner[label] = groups
    labels = list(per_corner)
    rows = []
    for base, group in sorted(per_corner[labels[0]].items()):
        if not group["clock"]:
            continue
        cells = []
        for label in labels:
            other = per_corner[label].get(base)
            if group["direction"] == "input":
                setup = f"{max(other['setup']):.0f}" if other and other["setup"] else "-"
                hold = f"{max(other['hold']):.0f}" if other and other["hold"] else "-"
                cells.append(f"{setup} / {hold}")
            else:
                late = f"{max(other['late']):.0f}" if other and other["late"] else "-"
                early = f"{min(other['early']):.0f}" if other and other["early"] else "-"
                cells.append(f"{early} to {late}")
        rows.append((f"``{base}``", group["direction"], "/".join(sorted(group["clock"])), *cells))
    print(table(("Port", "Dir", "Clock", *labels), rows))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="table", required=True)
    pin_parser = sub.add_parser("pins")
    pin_parser.add_argument("--def", dest="def_file", required=True)
    timing_parser = sub.add_parser("timing")
    timing_parser.add_argument("--lib", action="append", required=True, help="LABEL=FILE, in column order")
    timing_parser.add_argument("--load", type=float, default=4.0, help="output load in fF")
    args = parser.parse_args()
    if args.table == "pins":
        pins(args.def_file)
    else:
        timing([tuple(item.split("=", 1)) for item in args.lib], args.load)


if __name__ == "__main__":
    main()
