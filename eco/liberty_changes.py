#!/usr/bin/env python3
"""Report what changed in the block's timing models between release 1.1 and release 1.2."""

import argparse
import pathlib
import re
import sys

DELAYS = ("cell_rise", "cell_fall")
CONSTRAINTS = ("rise_constraint", "fall_constraint")
# The models write values to 0.01 ps, so a smaller change is rounding.
ROUNDING = 0.005

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Unreadable(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


# Parsing
def parse(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position] != value:
            found = tokens[position] if position < len(tokens) else "the end"
            raise Unreadable(f"{path}: expected '{value}', found {found} at token {position}")
        position += 1

    def statements(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                position += 1
                start = position
                while position < len(tokens) and tokens[position] != ";":
                    position += 1
                group.attributes[name] = " ".join(unquote(token) for token in tokens[start:position])
                expect(";")
            elif position < len(tokens) and tokens[position] == "(":
                position += 1
                args = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(unquote(tokens[position]))
                    position += 1
                expect(")")
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    statements(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    group.attributes[name] = args
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise Unreadable(f"{path}: unexpected '{name}' at token {position - 1}")

    top = Group("file", [])
    statements(top)
    if position != len(tokens):
        raise Unreadable(f"{path}: unbalanced '}}' at token {position}")
    return top


def numbers(strings):
    try:
        return [[float(value) for value in string.split(",")] for string in strings]
    except ValueError as error:
        raise Unreadable(str(error))


# Model contents
class Model:
    def __init__(self, path):
        try:
            text = path.read_text()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        libraries = parse(text, path).children("library")
        if len(libraries) != 1:
            raise Unreadable(f"{path}: {len(libraries)} library groups")
        library = libraries[0]
        cells = library.children("cell")
        if len(cells) != 1:
            raise Unreadable(f"{path}: {len(cells)} cells, the block model has one")
        cell = cells[0]
        self.area = cell.attributes.get("area")
        self.templates = {}
        for template in library.children("lu_table_template"):
            self.templates[template.args[0]] = [numbers(template.attributes[key])[0]
                                                for key in ("index_1", "index_2", "index_3") if key in template.attributes]
        self.pins = {}
        for pin in cell.children("pin"):
            self.add_pin(pin, path)
        for bus in cell.children("bus"):
            for pin in bus.children("pin"):
                self.add_pin(pin, path)
        if not self.pins:
            raise Unreadable(f"{path}: the cell has no pins")

    def add_pin(self, pin, path):
        name = pin.args[0]
        if name in self.pins:
            raise Unreadable(f"{path}: pin {name} twice")
        arcs = {}
        for timing in pin.children("timing"):
            label = " ".join(part for part in (timing.attributes.get("related_pin"),
                                                timing.attributes.get("timing_type", "combinational"),
                                                timing.attributes.get("timing_sense")) if part)
            if "when" in timing.attributes:
                label += f" when {timing.attributes['when']}"
            if "sdf_cond" in timing.attributes:
                label += " (sdf_cond)"
            count = sum(1 for key in arcs if key.split(" #")[0] == label)
            key = label if count == 0 else f"{label} #{count + 1}"
            arcs[key] = {table.kind: self.table(table, path, name)
                         for table in timing.groups if table.kind in DELAYS + CONSTRAINTS}
        self.pins[name] = {"direction": pin.attributes.get("direction"), "arcs": arcs}

    def table(self, group, path, pin):
        template = group.args[0] if group.args else "scalar"
        if template == "scalar":
            axes = []
        elif template in self.templates:
            axes = list(self.templates[template])
        else:
            raise Unreadable(f"{path}: pin {pin} uses the undefined template {template}")
        for number, key in enumerate(("index_1", "index_2", "index_3")):
            if key in group.attributes:
                axes[number:number + 1] = numbers(group.attributes[key])
        if "values" not in group.attributes:
            raise Unreadable(f"{path}: a {group.kind} table of pin {pin} has no values")
        rows = numbers(group.attributes["values"])
        grid = rows[0] if len(axes) <= 1 else rows
        if len(axes) == 0 and len(grid) != 1 or len(axes) == 1 and len(grid) != len(axes[0]) \
                or len(axes) == 2 and (len(grid) != len(axes[0]) or any(len(row) != len(axes[1]) for row in grid)):
            raise Unreadable(f"{path}: a {group.kind} table of pin {pin} does not fit its indices")
        return axes, grid[0] if not axes else grid


# Comparison
def interpolate(axes, grid, point):
    if not axes:
        return grid
    axis = axes[0]
    if len(axis) == 1:
        return interpolate(axes[1:], grid[0], point[1:])
    segment = 0
    while segment < len(axis) - 2 and point[0] > axis[segment + 1]:
        segment += 1
    low, high = axis[segment], axis[segment + 1]
    fraction = (point[0] - low) / (high - low)
    below = interpolate(axes[1:], grid[segment], point[1:])
    above = interpolate(axes[1:], grid[segment + 1], point[1:])
    return below + fraction * (above - below)


def points(axes, grid):
    if not axes:
        yield (), grid
        return
    for index, value in zip(axes[0], grid):
        for rest, entry in points(axes[1:], value):
            yield (index, *rest), entry


def table_change(base, eco):
    """Largest change of release 1.2's table against release 1.1's, on release 1.1's index points."""
    base_axes, base_grid = base
    eco_axes, eco_grid = eco
    if len(base_axes) != len(eco_axes):
        return None
    largest = None
    for point, before in points(base_axes, base_grid):
        after = interpolate(eco_axes, eco_grid, point)
        if largest is None or abs(after - before) > abs(largest[0]):
            largest = (after - before, point, before, after)
    return largest


def compare(base, eco, name):
    lines = []
    base_pins, eco_pins = set(base.pins), set(eco.pins)
    lost, gained = sorted(base_pins - eco_pins), sorted(eco_pins - base_pins)
    same = sorted(base_pins & eco_pins)
    arcs = {"both": 0, "release 1.1 only": 0, "release 1.2 only": 0}
    rows = []
    notes = []
    for pin in same:
        before, after = base.pins[pin], eco.pins[pin]
        if before["direction"] != after["direction"]:
            notes.append(f"  {pin}: direction {before['direction']} in release 1.1, {after['direction']} in release 1.2")
        for arc in sorted(set(before["arcs"]) - set(after["arcs"])):
            arcs["release 1.1 only"] += 1
            notes.append(f"  {pin}: arc {arc} only in release 1.1")
        for arc in sorted(set(after["arcs"]) - set(before["arcs"])):
            arcs["release 1.2 only"] += 1
            notes.append(f"  {pin}: arc {arc} only in release 1.2")
        largest = None
        for arc in sorted(set(before["arcs"]) & set(after["arcs"])):
            arcs["both"] += 1
            for kind in DELAYS + CONSTRAINTS:
                old, new = before["arcs"][arc].get(kind), after["arcs"][arc].get(kind)
                if (old is None) != (new is None):
                    notes.append(f"  {pin}: {arc} has its {kind} only in {'release 1.1' if new is None else 'release 1.2'}")
                    continue
                if old is None:
                    continue
                change = table_change(old, new)
                if change is None:
                    notes.append(f"  {pin}: {arc} {kind} has {len(old[0])} indices in release 1.1 and {len(new[0])} in release 1.2")
                elif largest is None or abs(change[0]) > abs(largest[0][0]):
                    largest = (change, arc, kind)
        if largest and abs(largest[0][0]) >= ROUNDING:
            (change, point, old_value, new_value), arc, kind = largest
            where = ", ".join(f"{value:g}" for value in point)
            rows.append((abs(change), pin, f"{change:+.2f}", f"{old_value:.2f}", f"{new_value:.2f}",
                         f"{arc}, {kind}" + (f" at ({where})" if where else "")))
    area = "area as before" if base.area == eco.area else f"area {base.area} in release 1.1, {eco.area} in release 1.2"
    summary = (f"{name}: {len(same)} pins in both, {len(lost)} only in release 1.1, {len(gained)} only in release 1.2; "
               f"arcs {arcs['both']} in both, {arcs['release 1.1 only']} only in release 1.1, {arcs['release 1.2 only']} only in release 1.2; "
               f"{len(rows)} pins changed")
    if rows:
        top = max(rows)
        summary += f", largest {top[2]} ps on {top[1]}"
    lines.append(summary)
    lines.append(f"  {area}")
    lines += [f"  pin {pin} only in release 1.1" for pin in lost]
    lines += [f"  pin {pin} only in release 1.2" for pin in gained]
    lines += notes
    if rows:
        header = ("pin", "change (ps)", "release 1.1", "release 1.2", "where")
        table = [header] + [row[1:] for row in sorted(rows, key=lambda row: (-row[0], row[1]))]
        widths = [max(len(row[column]) for row in table) for column in range(4)]
        for row in table:
            lines.append("  " + "  ".join(f"{row[column]:<{widths[column]}}" if column == 0 else f"{row[column]:>{widths[column]}}"
                                          for column in range(4)) + "  " + row[4])
    return lines, lost, gained, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, type=pathlib.Path, help="release 1.1's views folder")
    parser.add_argument("--eco", required=True, type=pathlib.Path, help="release 1.2's views folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", required=True, help="model names after the top, such as 'slow shift_slow'")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    report = ["Timing models of release 1.2 against release 1.1",
              f"release 1.1: {args.base}",
              f"release 1.2: {args.eco}",
              f"Each pin's largest change of a delay ({', '.join(DELAYS)}) or constraint ({', '.join(CONSTRAINTS)}),",
              "on release 1.1's index points (transition ps, load fF), release 1.2 minus release 1.1. Pins that changed by less",
              f"than {ROUNDING} ps are left out.",
              ""]
    failed = []
    for model in args.models.split():
        name = f"{args.top}_{model}.lib"
        try:
            base, eco = Model(args.base / name), Model(args.eco / name)
        except Unreadable as error:
            report += [f"{name}: cannot read {error}", ""]
            print(f"liberty-changes: cannot read {error}")
            failed.append(name)
            continue
        lines, lost, gained, summary = compare(base, eco, name)
        report += lines + [""]
        print(f"liberty-changes: {summary}")
        for pin in lost:
            print(f"MISS {name}: pin {pin} only in release 1.1")
        for pin in gained:
            print(f"MISS {name}: pin {pin} only in release 1.2")
        if lost or gained:
            failed.append(name)
    verdict = (f"liberty-changes: failed: {' '.join(failed)}" if failed
               else f"liberty-changes: {len(args.models.split())} models read, every pin set as in release 1.1")
    report.append(verdict)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(report) + "\n")
    print(verdict)
    print(f"liberty-changes: report in {args.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
