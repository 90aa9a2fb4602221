#!/usr/bin/env python3
"""Writes a copy of a netlist in which the cell driving one output port has every input left open."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks", "scan_shift"))
from netlist import Netlist, plain  # noqa: E402

OPEN_NET = "xprop_case_open"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", default="irq")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out-netlist", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    drivers = [(instance, pin) for instance in netlist.instances.values()
               for pin, net in instance.pins.items() if net == arguments.port and pin in ("Y", "QN", "Q", "CON", "SN")]
    if len(drivers) != 1:
        sys.exit(f"{arguments.port} has {len(drivers)} drivers")
    driver, output = drivers[0]

    # Every input of the driver goes to one undriven wire.
    text = open(arguments.netlist).read()
    name = driver.name + " " if driver.name.startswith("\\") else driver.name
    start = re.search(re.escape(name) + r"\s*\(", text)
    end = text.index(";", start.end())
    statement = text[start.start():end]
    opened = re.sub(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)",
                    lambda pin: pin.group(0) if pin.group(1) == output else f".{pin.group(1)}({OPEN_NET})", statement)
    text = text[:start.start()] + opened + text[end:]

    # The wire is declared after the last port declaration.
    last_port = max(match.end() for match in re.finditer(r"^\s*(input|output)\b[^;]*;", text, flags=re.M))
    text = text[:last_port] + f"\n  wire {OPEN_NET};" + text[last_port:]

    with open(arguments.out_netlist, "w") as out:
        out.write(text)
    print(f"{arguments.port}: inputs of {driver.cell} {plain(driver.name)} left open")


if __name__ == "__main__":
    main()
