#!/usr/bin/env python3
"""Raise the timing model's setup on inputs by what the adders' carry-to-sum arcs cost."""

import argparse
import os
import pathlib
import re
import sys

# Slacks are written to 1 fs, so anything under this is rounding.
ROUNDING = 0.005
# Outputs and feedthroughs are not corrected, so the step stops if the arcs move them.
UNCORRECTED = 0.05


def fail(text):
    sys.exit(f"views_adder_arcs: {text}")


def slack(value):
    return None if value == "none" else float(value)


def read_table(path):
    lines = path.read_text().splitlines() if path.is_file() else []
    if len(lines) < 2 or not lines[0].startswith("adder arcs ") or lines[-1] != "done":
        fail(f"{path} is missing or ends early")
    clocks = {}
    raises = {}
    moved = []
    for line in lines[1:-1]:
        words = line.split()
        if words[0] == "clock" and len(words) == 3:
            clocks[words[1]] = words[2]
        elif words[0] in ("setup", "through") and len(words) == 6:
            kind, port, clock, transition, with_arcs, without_arcs = words
            if transition not in ("rise", "fall"):
                fail(f"unknown transition in '{line}'")
            with_arcs, without_arcs = slack(with_arcs), slack(without_arcs)
            if without_arcs is None:
                fail(f"{port} has no {transition} path to {clock} without the arcs")
            cost = without_arcs - with_arcs
            if cost < -UNCORRECTED:
                fail(f"{port} reads {-cost:.3f} ps less setup slack without the arcs ('{line}')")
            if kind == "through" and cost >= UNCORRECTED:
                moved.append(f"{port} {transition} to an output of {clock} by {cost:.3f} ps")
            elif kind == "setup" and cost >= ROUNDING:
                raises.setdefault((port, clock), {})[transition] = cost
        elif words[0] == "output" and len(words) == 10:
            port = words[1]
            for name, with_arcs, without_arcs in zip(("setup rise", "setup fall", "hold rise", "hold fall"), words[2:6], words[6:10]):
                with_arcs, without_arcs = slack(with_arcs), slack(without_arcs)
                if (with_arcs is None) != (without_arcs is None) or (with_arcs is not None and abs(without_arcs - with_arcs) >= UNCORRECTED):
                    moved.append(f"output {port} {name} slack {with_arcs} with the arcs, {without_arcs} without")
        else:
            fail(f"unreadable line '{line}' in {path}")
    if not any(line.split()[0] == "setup" for line in lines[1:-1]):
        fail(f"{path} times no input to a register, so the arcs' cost was not measured")
    if moved:
        fail("the carry-to-sum arcs move timing that this step does not correct:\n  " + "\n  ".join(moved))
    for port, clock in raises:
        if clock not in clocks:
            fail(f"{port} is captured by {clock}, which the table does not list")
    return clocks, raises


def block_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    i = text.index("{", start)
    while i < len(text):
        if text.startswith("/*", i):
            i = text.index("*/", i) + 2
            continue
        char = text[i]
        if char == '"':
            i = text.index('"', i + 1)
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return i + 1
        i += 1
    fail("unbalanced braces in the model")


def add(values, cost):
    def shifted(match):
        return f"{float(match.group(0)) + cost:.3f}".rstrip("0").rstrip(".")
    return re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", shifted, values)


def raise_setup(text, port, source, costs):
    start = text.find(f'pin("{port}")')
    if start < 0:
        fail(f"no pin {port} in the model")
    end = block_end(text, start)
    block = text[start:end]
    arcs = []
    for timing in re.finditer(r"\btiming\(\)\s*\{", block):
        group = block[timing.start():block_end(block, timing.start())]
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        if related and kind and related.group(1) == source and kind.group(1) in ("setup_rising", "setup_falling"):
            arcs.append((timing.start(), timing.start() + len(group)))
    if not arcs:
        fail(f"pin {port} has no setup arc related to {source}")
    for arc_start, arc_end in reversed(arcs):
        group = block[arc_start:arc_end]
        for transition, cost in costs.items():
            table = re.search(rf"\b{transition}_constraint\([^)]*\)\s*\{{\s*values\((.*?)\);", group, re.S)
            if not table:
                fail(f"pin {port} has no {transition}_constraint table in its setup arc")
            group = group[:table.start(1)] + add(table.group(1), cost) + group[table.end(1):]
        block = block[:arc_start] + group + block[arc_end:]
    return text[:start] + block + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, type=pathlib.Path, help="the model as the writer left it")
    parser.add_argument("--table", required=True, type=pathlib.Path, help="slacks with and without the arcs, from flow/views.tcl")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    if not args.model.is_file():
        fail(f"no model {args.model}")
    clocks, raises = read_table(args.table)
    text = args.model.read_text()
    for (port, clock), costs in sorted(raises.items()):
        text = raise_setup(text, port, clocks[clock], costs)

    # Record the raise under the writer's own first line
    notes = [f"/* Setup raised by flow/views_adder_arcs.py from {args.table.name} on {len(raises)} inputs, by what the"
             " full adders' carry-to-sum arcs (CON to SN) cost in flat timing, since the model writer leaves them out. */"]
    for (port, clock), costs in sorted(raises.items()):
        amounts = ", ".join(f"{transition} +{cost:.2f} ps" for transition, cost in sorted(costs.items(), reverse=True))
        notes.append(f"/*   {port} against {clock}: {amounts} */")
    first, _, rest = text.partition("\n")
    text = "\n".join([first, *notes, rest])

    temporary = args.out.with_name(args.out.name + ".part")
    temporary.write_text(text)
    os.replace(temporary, args.out)
    worst = max(((cost, port) for (port, _), costs in raises.items() for cost in costs.values()), default=(0.0, "none"))
    print(f"views_adder_arcs: {args.out.name}: setup raised on {len(raises)} inputs, "
          f"at most {worst[0]:.2f} ps ({worst[1]})")


if __name__ == "__main__":
    main()
