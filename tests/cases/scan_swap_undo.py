#!/usr/bin/env python3
"""Writes a copy of a DEF in which every scan flop is its plain twin again, as before the scan swap."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)

    # SDFHxN takes DFFHQNxN, which has the same D, CLK and QN pins and lacks SE and SI.
    swapped = set()

    def plain(match):
        swapped.add(match.group(1))
        return f"- {match.group(1)} DFFHQNx{match.group(2)}_ASAP7_75t_{match.group(3)}"

    components = re.sub(r"- (\S+) SDFHx(\d)_ASAP7_75t_(L|R|SL)\b", plain, text[start:end])
    if not swapped:
        sys.exit(f"no scan flops in {arguments.source}")

    nets_start = text.index("\nNETS ", end)
    nets_end = text.index("\nEND NETS", nets_start)

    def keep(match):
        return "" if match.group(1) in swapped and match.group(2) in ("SE", "SI") else match.group(0)

    nets = re.sub(r"\( (\S+) (\w+) \) ?", keep, text[nets_start:nets_end])
    open(arguments.out, "w").write(text[:start] + components + text[end:nets_start] + nets + text[nets_end:])
    print(f"scan-swap-undo: {len(swapped)} scan flops made plain")


if __name__ == "__main__":
    main()
