#!/usr/bin/env python3
"""Lock-step comparison of two port traces of honeyeater_gpd, and the runs to make them."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
import tomllib


def run_name(plusargs):
    test = re.search(r"\+test=(\S+)", plusargs)
    seed = re.search(r"\+seed=(\d+)", plusargs)
    if not test:
        raise SystemExit(f"lockstep: no +test= in '{plusargs}'")
    return test.group(1) + (f".{seed.group(1)}" if seed else "")


def list_runs(design, config):
    with open(design) as file:
        plusargs = list(json.load(file)["bench"]["plusargs"])
    with open(config, "rb") as file:
        for bench in tomllib.load(file).get("extra_bench", []):
            plusargs += bench["plusargs"]

    runs = {}
    for line in plusargs:
        runs.setdefault(run_name(line), line)
    if not runs:
        raise SystemExit("lockstep: no runs in the design file or the configuration")
    return list(runs.items())


def verdict(path):
    """PASS, FAIL or NONE, read as the bench's own check reads a log."""
    try:
        with open(path, errors="replace") as file:
            lines = [line.rstrip("\n") for line in file]
    except OSError:
        return "NONE"
    kept = [line for line in lines if line and not line.startswith("- ")]
    if any(line.startswith("BENCH FAIL") for line in kept):
        return "FAIL"
    if kept and kept[-1] == "BENCH PASS":
        return "PASS"
    return "NONE"


class Trace:
    def __init__(self, path):
        self.path = path
        self.names = {}
        self.edges = {}
        self.ended = False
        self.problem = None
        try:
            self.read()
        except OSError as error:
            self.problem = f"no trace ({error.strerror})"
        except ValueError as error:
            self.problem = str(error)

    def read(self):
        with open(self.path) as file:
            for number, line in enumerate(file, 1):
                fields = line.split()
                if not fields:
                    continue
                kind = fields[0]
                if kind == "signals":
                    self.names[fields[1]] = fields[2:]
                    self.edges[fields[1]] = []
                elif kind in self.names:
                    values = fields[3:]
                    if len(values) != len(self.names[kind]) or int(fields[1]) != len(self.edges[kind]) + 1:
                        raise ValueError(f"unreadable line {number}")
                    self.edges[kind].append((int(fields[2]), values))
                elif kind == "end":
                    self.ended = True
                else:
                    raise ValueError(f"unreadable line {number}")
        if not self.names:
            raise ValueError("no signal list")
        if not self.ended:
            raise ValueError("cut off (no end line)")
        for domain, edges in self.edges.items():
            if not edges:
                raise ValueError(f"no {domain} edges")


def first_difference(reference, other, domain):
    """(time, edge, [(signal, reference value, other value)]) or None."""
    names = reference.names[domain]
    ours, theirs = reference.edges[domain], other.edges[domain]
    for index in range(max(len(ours), len(theirs))):
        if index >= len(ours) or index >= len(theirs):
            time = (ours if index < len(ours) else theirs)[index][0]
            mine = "edge" if index < len(ours) else "ended"
            yours = "edge" if index < len(theirs) else "ended"
            return time, index + 1, [("trace", mine, yours)]
        (time, values), (other_time, other_values) = ours[index], theirs[index]
        changed = [(name, a, b) for name, a, b in zip(names, values, other_values) if a != b]
        if other_time != time:
            changed.insert(0, ("time_ps", str(time), str(other_time)))
        if changed:
            return time, index + 1, changed
    return None


def compare(reference, other):
    """First difference over both clocks, earliest in time, or None."""
    if reference.names != other.names:
        return 0, "signals", 0, [("signal list", "", "")]
    found = []
    for domain in reference.names:
        difference = first_difference(reference, other, domain)
        if difference:
            found.append((difference[0], domain, difference[1], difference[2]))
    return min(found, key=lambda item: item[0]) if found else None


def reset_edge(trace, domain):
    """First edge at which the domain's reset port (its first signal) is found low."""
    for index, (_, values) in enumerate(trace.edges[domain]):
        if int(values[0], 16) == 0:
            return index + 1
    return None


def first_change(trace, domain, signal):
    """First edge at which a signal differs from its value one edge before, counting only
    values that the domain's reset has already set (from the edge after the first one
    that finds the reset low)."""
    column = trace.names[domain].index(signal)
    edges = trace.edges[domain]
    start = reset_edge(trace, domain)
    if start is None:
        return None
    for index in range(start + 1, len(edges)):
        if edges[index][1][column] != edges[index - 1][1][column]:
            return index + 1
    return None


def clock_name(domain):
    return {"core": "clk_core", "ahb": "clk_ahb"}.get(domain, domain)


def describe(difference, reference, dut_name):
    time, domain, edge, changed = difference
    shown = ", ".join(f"{name} ref={a} {dut_name}={b}" for name, a, b in changed[:4])
    more = f" and {len(changed) - 4} more" if len(changed) > 4 else ""
    start = reset_edge(reference, domain) if domain in reference.edges else None
    early = " (before the reset took effect)" if start is not None and edge <= start else ""
    return f"first difference at {clock_name(domain)} edge {edge} ({time / 1000:.3f} ns){early}: {shown}{more}"


def judge(run, ref_verdict, dut_verdict, reference, other, misses, dut_name):
    if reference.problem or other.problem:
        problems = [f"{side} {trace.problem}" for side, trace in (("reference", reference), ("copy", other))
                    if trace.problem]
        detail, traces = "; ".join(problems), "missing"
    else:
        difference = compare(reference, other)
        if difference:
            detail, traces = describe(difference, reference, dut_name), "differ"
        else:
            edges = "/".join(str(len(reference.edges[domain])) for domain in reference.names)
            detail, traces = f"{edges} edges", "same"

    both = (ref_verdict, dut_verdict)
    if traces != "same" or "NONE" in both:
        result = "FAIL"
    elif both == ("PASS", "PASS"):
        result = "PASS?" if run in misses else "pass"
    else:
        result = "miss" if run in misses else "FAIL"
    if "NONE" in both:
        detail += ", a run ended without a verdict"
    return traces, result, detail


def simulate(binary, run, plusargs, folder, period, timeout):
    log, trace = f"{folder}/{run}.log", f"{folder}/{run}.trace"
    for path in (log, trace):
        if os.path.exists(path):
            os.remove(path)
    command = [binary, *plusargs.split(), f"+period_ns={period}", "+verilator+rand+reset+2",
               "+verilator+seed+7", f"+lockstep_trace={trace}"]
    start = time.monotonic()
    with open(log, "w") as file:
        try:
            subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            file.write(f"lockstep: stopped after {timeout} s\n")
        except OSError as error:
            file.write(f"lockstep: cannot run {binary}: {error.strerror}\n")
    return time.monotonic() - start


def check(args):
    runs = list_runs(args.design, args.config)
    if args.only:
        runs = [(name, plusargs) for name, plusargs in runs if name in args.only.split()]
        if not runs:
            raise SystemExit(f"lockstep: none of '{args.only}' is a run")
    sides = {"ref": (args.ref_bin, f"{args.out}/ref"), "dut": (args.dut_bin, f"{args.out}/{args.dut_name}")}
    for _, folder in sides.values():
        os.makedirs(folder, exist_ok=True)

    jobs = [(side, name, plusargs) for name, plusargs in runs for side in sides]
    seconds = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(simulate, sides[side][0], name, plusargs, sides[side][1], args.period,
                               args.timeout): (side, name) for side, name, plusargs in jobs}
        for future in concurrent.futures.as_completed(futures):
            seconds[futures[future]] = future.result()

    misses = set(args.misses.split())
    status, counts = 0, {}
    print(f"{'run':<20} {'ref':<5} {args.dut_name:<5} {'traces':<8} {'result':<6} detail")
    for name, _ in runs:
        ref_folder, dut_folder = sides["ref"][1], sides["dut"][1]
        ref_verdict, dut_verdict = verdict(f"{ref_folder}/{name}.log"), verdict(f"{dut_folder}/{name}.log")
        reference, other = Trace(f"{ref_folder}/{name}.trace"), Trace(f"{dut_folder}/{name}.trace")
        traces, result, detail = judge(name, ref_verdict, dut_verdict, reference, other, misses, args.dut_name)
        if args.expect_late:
            result, detail = judge_case(args.expect_late, reference, other, (ref_verdict, dut_verdict),
                                        traces, detail)
        counts[traces] = counts.get(traces, 0) + 1
        counts[result] = counts.get(result, 0) + 1
        if result not in ("pass", "miss", "held"):
            status = 1
        print(f"{name:<20} {ref_verdict:<5} {dut_verdict:<5} {traces:<8} {result:<6} {detail}", flush=True)

    simulated = sum(seconds.values())
    print(f"{len(runs)} runs on each side, {simulated:.1f} s of simulation on {args.jobs} jobs; traces: "
          + ", ".join(f"{counts.get(key, 0)} {key}" for key in ("same", "differ", "missing")))
    if args.expect_late and not counts.get("differ"):
        print("lockstep case: no run showed the late port, so the case shows nothing")
        status = 1
    return status


def judge_case(expect_late, reference, other, both, traces, detail):
    """The case holds when the late port is the first and only difference, exactly at the
    edge where its reference value first changes after reset, or when it never changes
    and the traces match."""
    if "NONE" in both or traces == "missing":
        return "broken", detail + ", so the runs cannot be compared"
    domain, signal = expect_late.split(":")
    edge = first_change(reference, domain, signal)
    difference = compare(reference, other)
    if edge is None:
        if difference is None:
            return "held", f"{signal} never changes in the reference, traces same"
        return "broken", f"{signal} never changes in the reference, yet the traces differ: {detail}"
    if difference is None:
        return "broken", f"{signal} changes at {clock_name(domain)} edge {edge}, yet the traces match"
    _, found_domain, found_edge, changed = difference
    if found_domain == domain and found_edge == edge and [name for name, _, _ in changed] == [signal]:
        return "held", detail
    return "broken", f"expected {signal} alone at {clock_name(domain)} edge {edge}, found {detail}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ref-bin", required=True)
    parser.add_argument("--dut-bin", required=True)
    parser.add_argument("--dut-name", default="grade")
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", required=True, help="design file whose bench plusargs give the runs")
    parser.add_argument("--config", required=True, help="sign-off configuration with the extra bench")
    parser.add_argument("--period", required=True, help="core clock period in ns")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    parser.add_argument("--misses", default="", help="runs known to fail the bench on both sides")
    parser.add_argument("--only", default="", help="these runs alone")
    parser.add_argument("--expect-late", metavar="DOMAIN:SIGNAL",
                        help="judge a case whose SIGNAL is one edge late instead")
    return check(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
