#!/usr/bin/env python3
"""Copy a views folder with one view broken: a LEF pin moved, or one setup arc of a
timing model changed. Every other view is linked, not copied."""

import argparse
import os
import pathlib
import re
import sys


def move_pin(text, pin, step):
    block = re.search(rf"^(\s*PIN\s+{re.escape(pin)}\s*$)(.*?)(^\s*END\s+{re.escape(pin)}\s*$)", text, re.S | re.M)
    if not block:
        sys.exit(f"views_break: no pin {pin} in the LEF")

    def shift(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
        return f"{match.group(1)}{x1 + step:g} {y1:g} {x2 + step:g} {y2:g}"

    body, count = re.subn(r"(RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", shift, block.group(2))
    if not count:
        sys.exit(f"views_break: pin {pin} has no RECT")
    return text[:block.start(2)] + body + text[block.end(2):]


def change_arc(text, pin, step, related=None):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"views_break: no pin {pin} in the model")
    end = text.find("\n    pin(", start + 1)
    block = text[start:end]
    source = re.escape(related) if related else r"[^\"]+"
    arc = re.search(rf"timing\(\) \{{\s*related_pin : \"{source}\";\s*timing_type : setup_rising;.*?\n      \}}\n", block, re.S)
    if not arc:
        sys.exit(f"views_break: pin {pin} has no setup arc" + (f" related to {related}" if related else ""))

    def values(match):
        numbers = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) + step:g}", match.group(1))
        return f"values({numbers});"

    changed = re.sub(r"values\((.*?)\);", values, arc.group(0), flags=re.S)
    return text[:start] + block[:arc.start()] + changed + block[arc.end():] + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["pin-moved", "arc-changed"])
    parser.add_argument("--views", required=True, type=pathlib.Path)
    parser.add_argument("--file", required=True, help="the view to break, by its name in the folder")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--step", required=True, type=float, help="um for a pin, ps for an arc")
    parser.add_argument("--related", help="the clock pin of the setup arc to change, else the pin's first setup arc")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    source = args.views / args.file
    if not source.is_file():
        sys.exit(f"views_break: no view {source}")
    args.out.mkdir(parents=True, exist_ok=True)
    for path in args.views.iterdir():
        target = args.out / path.name
        if target.exists() or target.is_symlink():
            target.unlink()
        if path.name != args.file and path.is_file():
            os.symlink(path.resolve(), target)

    text = source.read_text()
    if args.fault == "pin-moved":
        broken = move_pin(text, args.pin, args.step)
    else:
        broken = change_arc(text, args.pin, args.step, args.related)
    if broken == text:
        sys.exit("views_break: nothing changed")
    (args.out / args.file).write_text(broken)
    print(f"views_break: {args.fault} {args.pin} by {args.step:g} in {args.out / args.file}")


if __name__ == "__main__":
    main()
