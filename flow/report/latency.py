#!/usr/bin/env python3
import os
import re
import sys
import tomllib

LOG = os.environ.get("REPORT_LATENCY_LOG", "build/latency/run.log")
NUMBERS = {"two": 2, "three": 3, "four": 4, "five": 5, "six": 6, "seven": 7, "eight": 8}


class Missing(Exception):
    pass


def main():
    with open("doc/plan.rst") as plan:
        found = re.search(r"An engine's read takes (\w+) clock edges from its request port", plan.read())
    if not found or found.group(1) not in NUMBERS:
        raise Missing("no read latency in the Kampar-EDT plan, Read path and latency")
    latency_limit = NUMBERS[found.group(1)]

    with open("signoff/kampar_edt.limits.toml", "rb") as limits:
        goals = [goal for goal in tomllib.load(limits).get("goal", []) if goal.get("figure") == "bench_window_cycles"]
    if len(goals) != 1 or "max" not in goals[0]:
        raise Missing("no bench_window_cycles goal in the kampar_edt limits")
    window_limit = goals[0]["max"]

    # one engine per bank
    with open("rtl/kampar_pkg.sv") as package:
        found = re.search(r"localparam int Banks = (\d+);", package.read())
    if not found:
        raise Missing("no Banks in kampar_pkg")
    engines = int(found.group(1))

    with open(LOG) as log:
        text = log.read()
    latencies = {(int(engine), int(read_pass)): int(cycles) for engine, read_pass, cycles in
                 re.findall(r"^read_latency engine (\d+) pass (\d+) = (\d+) cycles", text, re.M)}
    windows = re.findall(r"^window_cycles (\d+)$", text, re.M)
    absent = [f"engine {engine} pass {read_pass}" for engine in range(engines) for read_pass in (0, 1)
              if (engine, read_pass) not in latencies]
    if absent:
        raise Missing(f"no read latency for {', '.join(absent)} in {LOG}")
    if len(windows) != 1:
        raise Missing(f"{len(windows)} window_cycles lines in {LOG}, expected one")

    print(f"read latency and window time, {LOG}")
    print()
    print("engine  pass    read latency (cycles)  limit")
    failures = []
    for (engine, read_pass), cycles in sorted(latencies.items()):
        print(f"{engine:6}  {('column', 'row')[read_pass]:6} {cycles:22}  {latency_limit}")
        if cycles > latency_limit:
            failures.append(f"engine {engine} pass {read_pass} takes {cycles} cycles")
    window = int(windows[0])
    print()
    print(f"window time {window:,} cycles, limit {window_limit:,}")
    if window > window_limit:
        failures.append(f"window time {window:,} cycles")
    print()
    if failures:
        print(f"latency: FAIL {', '.join(failures)}")
        return 1
    print(f"latency: PASS, at most {latency_limit} cycles at every engine port, window within {window_limit:,} cycles")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as problem:
        print(f"latency: FAIL cannot read {problem.filename}")
        sys.exit(1)
    except (Missing, ValueError) as problem:
        print(f"latency: FAIL {problem}")
        sys.exit(1)
