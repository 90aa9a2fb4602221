#!/usr/bin/env python3
"""Traces every scan chain of a netlist against the stitching record."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, plain  # noqa: E402

CHAINS = 16
DOMAINS = {index: "clk_core" for index in range(15)} | {15: "clk_ahb"}
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


def read_record(path):
    chains = {}
    current = None
    for line in open(path):
        header = re.match(r"chain (\d+) (\S+) (\d+)", line)
        if header:
            current = int(header.group(1))
            chains[current] = {"domain": header.group(2), "length": int(header.group(3)), "flops": []}
        elif line.strip() and current is not None:
            chains[current]["flops"].append(line.strip().replace("\\", ""))
    return chains


def flop_output(flop):
    """Output net of a scan flop and whether it inverts."""
    if "QN" in flop.pins:
        return flop.pins["QN"], 1
    return flop.pins.get("Q"), 0


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.assigned = {}
        for target, source in netlist.assigns:
            if target and source:
                self.assigned.setdefault(source, []).append(target)
        self.scan_outs = set(netlist.port_bits("scan_out"))

    def reach(self, net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters, with the inversion on the way."""
        hits = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            net, inverted = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in self.scan_outs:
                hits.append(("port", net, inverted))
            for target in self.assigned.get(net, []):
                pending.append((target, inverted))
            for instance, pin in self.netlist.loads.get(net, []):
                if SCAN_FLOP.match(instance.cell) and pin == "SI":
                    hits.append(("flop", instance, inverted))
                elif pin == "A" and BUFFER.match(instance.cell):
                    pending.append((instance.pins.get("Y"), inverted))
                elif pin == "A" and INVERTER.match(instance.cell):
                    pending.append((instance.pins.get("Y"), inverted ^ 1))
        return hits

    def follow(self, index):
        """The chain as wired from scan_in[index]: flop names, the port it ends on, its inversion and any fault."""
        flops = []
        inverted = 0
        net = f"scan_in[{index}]"
        seen = set()
        while True:
            hits = self.reach(net)
            if len(hits) != 1:
                names = ", ".join(hit[1] if hit[0] == "port" else plain(hit[1].name) for hit in hits) or "nothing"
                return flops, None, inverted, f"after {len(flops)} flops the chain reaches {names}"
            kind, target, link_inversion = hits[0]
            inverted ^= link_inversion
            if kind == "port":
                return flops, target, inverted, None
            name = plain(target.name)
            if name in seen:
                return flops, None, inverted, f"the chain loops back to {name}"
            seen.add(name)
            flops.append(name)
            net, flop_inversion = flop_output(target)
            inverted ^= flop_inversion

    def record_inversion(self, flops, index):
        """Inversion along the recorded order, taken link by link from the netlist; a missing link counts as none."""
        inverted = 0
        missing = 0
        net = f"scan_in[{index}]"
        for name in flops:
            flop = self.netlist.instances.get(name)
            if flop is None:
                missing += 1
                net = None
                continue
            links = [hit for hit in self.reach(net) if hit[0] == "flop" and hit[1] is flop] if net else []
            if links:
                inverted ^= links[0][2]
            else:
                missing += 1
            net, flop_inversion = flop_output(flop)
            inverted ^= flop_inversion
        ends = [hit for hit in self.reach(net) if hit[0] == "port" and hit[1] == f"scan_out[{index}]"] if net else []
        if ends:
            inverted ^= ends[0][2]
        else:
            missing += 1
        return inverted, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    record = read_record(arguments.record)
    tracer = Tracer(netlist)
    faults = []

    for index in sorted(set(record) - set(range(CHAINS))):
        faults.append(f"chain {index}: in the record but not in the design")

    lengths = []
    inversions = []
    print(f"{'chain':>5}  {'domain':8}  {'record':>6}  {'netlist':>7}  inverts  result")
    for index in range(CHAINS):
        entry = record.get(index)
        flops, end, traced_inversion, fault = tracer.follow(index)
        chain_faults = []
        if entry is None:
            chain_faults.append("missing from the record")
            lengths.append(0)
            inversions.append(traced_inversion)
        else:
            if len(entry["flops"]) != entry["length"]:
                chain_faults.append(f"the record lists {len(entry['flops'])} flops under a length of {entry['length']}")
            if entry["domain"] != DOMAINS[index]:
                chain_faults.append(f"recorded on {entry['domain']}, expected {DOMAINS[index]}")
            inverted, missing = tracer.record_inversion(entry["flops"], index)
            if missing:
                chain_faults.append(f"recorded links missing from the netlist: {missing}")
            lengths.append(entry["length"])
            inversions.append(inverted)
        if fault:
            chain_faults.append(fault)
        elif end != f"scan_out[{index}]":
            chain_faults.append(f"ends on {end}")
        if entry is not None and not fault:
            if len(flops) != entry["length"]:
                chain_faults.append(f"{len(flops)} flops in the netlist against {entry['length']} in the record")
            elif flops != entry["flops"]:
                first = next(position for position, pair in enumerate(zip(flops, entry["flops"])) if pair[0] != pair[1])
                chain_faults.append(f"order differs from the record at flop {first} ({flops[first]})")
        recorded = entry["length"] if entry else "-"
        domain = entry["domain"] if entry else "-"
        print(f"{index:>5}  {domain:8}  {recorded:>6}  {len(flops):>7}  {'yes' if inversions[-1] else 'no':7}  "
              f"{'; '.join(chain_faults) or 'ok'}")
        faults += [f"chain {index}: {text}" for text in chain_faults]

    on_chains = sum(len(entry["flops"]) for entry in record.values())
    scan_flops = sum(1 for instance in netlist.instances.values() if SCAN_FLOP.match(instance.cell))
    print(f"scan flops in the netlist: {scan_flops}, on recorded chains: {on_chains}")

    # Expectations for the testbench
    with open(arguments.include, "w") as include:
        include.write(f"localparam int CHAINS = {CHAINS};\n")
        include.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n")
        include.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(str(bit) for bit in inversions)}}};\n")

    for fault in faults:
        print(f"TRACE FAIL {fault}")
    print("TRACE PASS" if not faults else f"TRACE FAIL {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
