#!/usr/bin/env python3
"""Copies a stitched netlist and its chain record with one chain broken."""

import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks", "scan_shift"))
from netlist import Netlist, plain  # noqa: E402
from chains import read_record  # noqa: E402


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def reconnect(text, instance, pin, net):
    """Points one pin of one instance at another net, in the netlist's own text."""
    start = re.search(re.escape(verilog_name(instance)) + r"\s*\(", text)
    if start is None:
        sys.exit(f"instance {instance} not found")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin, lambda _: f".{pin}({net})", statement)
    if count != 1:
        sys.exit(f"pin {pin} of {instance} not found")
    return text[:start.start()] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["skip", "cut", "unrecorded"])
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-record", required=True)
    arguments = parser.parse_args()

    record = read_record(arguments.record)
    flops = record[arguments.chain]["flops"]
    text = open(arguments.netlist).read()

    if arguments.fault == "skip":
        # One flop stepped over, so the chain is one short of its record
        netlist = Netlist(arguments.netlist)
        middle = len(flops) // 2
        before = netlist.instances[flops[middle - 1]]
        net = before.pins["QN"]
        text = reconnect(text, flops[middle + 1], "SI", net + " " if net.startswith("\\") else net)
        print(f"chain {arguments.chain}: {flops[middle + 1]} now shifts from {flops[middle - 1]}, past {flops[middle]}")
    elif arguments.fault == "cut":
        # Scan output driven low
        netlist = Netlist(arguments.netlist)
        port = f"scan_out[{arguments.chain}]"
        drivers = [instance for instance in netlist.instances.values()
                   if any(net == port for pin, net in instance.pins.items() if pin in ("Y", "QN", "Q"))]
        if len(drivers) != 1 or "A" not in drivers[0].pins:
            sys.exit(f"{port} has no single buffer driving it")
        text = reconnect(text, plain(drivers[0].name), "A", "1'b0")
        print(f"chain {arguments.chain}: {port} now driven low")

    with open(arguments.out_netlist, "w") as out:
        out.write(text)

    if arguments.fault == "unrecorded":
        # Chain left out of the record
        with open(arguments.record) as source, open(arguments.out_record, "w") as out:
            keep = True
            for line in source:
                header = re.match(r"chain (\d+) ", line)
                if header:
                    keep = int(header.group(1)) != arguments.chain
                if keep:
                    out.write(line)
        print(f"chain {arguments.chain}: left out of the record")
    else:
        shutil.copyfile(arguments.record, arguments.out_record)


if __name__ == "__main__":
    main()
