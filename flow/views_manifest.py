#!/usr/bin/env python3
"""Write the manifest of the hand-off views folder."""

import argparse
import hashlib
import pathlib
import subprocess
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
KINDS = {".gds": "layout", ".lef": "abstract", ".lib": "timing model", ".v": "routed netlist",
         ".spef": "parasitics", ".sdc": "constraints"}


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout


def describe(path, top):
    name = path.name
    kind = KINDS.get(path.suffix)
    if kind is None:
        sys.exit(f"views manifest: no kind known for {name}")
    stem = name[:-len(path.suffix)]
    if path.suffix == ".sdc":
        mode = stem.split(".")[-1]
        return kind, f"mode {mode}"
    for corner, process in CORNERS.items():
        if stem == f"{top}_{corner}":
            return kind, f"corner {process} ({corner})"
        if stem == f"{top}_shift_{corner}" and path.suffix == ".lib":
            return kind, f"corner {process} ({corner}), mode shift"
    if stem != top:
        sys.exit(f"views manifest: {name} names no corner or mode")
    return kind, "every corner and mode"


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line.strip()]

    files = sorted(path for path in args.views.iterdir() if path.is_file() and path.resolve() != args.out.resolve())
    if not files:
        sys.exit(f"views manifest: {args.views} holds no views")

    lines = [f"# Hand-off views of {args.top}",
             f"run: {args.run}",
             f"commit: {commit}"]
    if changed:
        lines.append(f"tree: dirty, {len(changed)} tracked files differ from the commit")
        lines += [f"  {line}" for line in changed]
    else:
        lines.append("tree: clean")
    lines.append(f"database: {args.database}")
    lines.append("")
    rows = [describe(path, args.top) for path in files]
    width = max(len(path.name) for path in files)
    kind_width = max(len(kind) for kind, _ in rows)
    scope_width = max(len(scope) for _, scope in rows)
    for path, (kind, scope) in zip(files, rows):
        lines.append(f"{path.name:<{width}}  {kind:<{kind_width}}  {scope:<{scope_width}}  "
                     f"{path.stat().st_size:>10}  {md5(path)}")
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
