#!/usr/bin/env python3
import os
import re
import sys
import tomllib

RUNS = {
    "RTL": os.environ.get("REPORT_LATENCY_LOG", "build/latency/run.log"),
    "gate level": os.environ.get("REPORT_LATENCY_GATE_LOG", "build/latency/gate/run.log"),
}
NUMBERS = {"two": 2, "three": 3, "four": 4, "five": 5, "six": 6, "seven": 7, "eight": 8}
PASSES = ("column", "row")


class Missing(Exception):
    pass


def limits():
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
    return latency_limit, window_limit, int(found.group(1))


def read_run(log, engines):
    with open(log) as file:
        text = file.read()
    latencies = {(int(engine), int(read_pass)): int(cycles) for engine, read_pass, cycles in
                 re.findall(r"^read_latency engine (\d+) pass (\d+) = (\d+) cycles", text, re.M)}
    windows = re.findall(r"^window_cycles (\d+)$", text, re.M)
    absent = [f"engine {engine} pass {read_pass}" for engine in range(engines) for read_pass in (0, 1)
              if (engine, read_pass) not in latencies]
    if absent:
        raise Missing(f"no read latency for {', '.join(absent)} in {log}")
    if len(windows) != 1:
        raise Missing(f"{len(windows)} window_cycles lines in {log}, expected one")
    return latencies, int(windows[0])


def main():
    latency_limit, window_limit, engines = limits()

    results = {}
    failures = []
    for name, log in RUNS.items():
        try:
            results[name] = read_run(log, engines)
        except OSError as problem:
            failures.append(f"{name}: cannot read {problem.filename}")
        except (Missing, ValueError) as problem:
            failures.append(f"{name}: {problem}")

    # the gate-level run names the netlists it simulated beside its log
    sources = dict(RUNS)
    netlists = os.path.join(os.path.dirname(RUNS["gate level"]), "netlists.log")
    if os.path.exists(netlists):
        with open(netlists) as file:
            names = [line.split(maxsplit=1)[1].strip() for line in file if line.startswith("netlist ")]
        if names:
            sources["gate level"] += f" on {' and '.join(names)}"

    print("read latency and window time in cycles")
    print()
    for name, source in sources.items():
        print(f"{name:11} {source}")
    print()

    print(f"engine  pass    {'  '.join(f'{name:>10}' for name in RUNS)}   limit")
    for engine in range(engines):
        for read_pass in (0, 1):
            row = []
            for name in RUNS:
                if name not in results:
                    row.append(f"{'-':>10}")
                    continue
                cycles = results[name][0][(engine, read_pass)]
                row.append(f"{cycles:10}")
                if cycles > latency_limit:
                    failures.append(f"{name}: engine {engine} pass {read_pass} takes {cycles} cycles")
            print(f"{engine:6}  {PASSES[read_pass]:6}  {'  '.join(row)}  {latency_limit:6}")
    row = []
    for name in RUNS:
        if name not in results:
            row.append(f"{'-':>10}")
            continue
        window = results[name][1]
        row.append(f"{window:10,}")
        if window > window_limit:
            failures.append(f"{name}: window time {window:,} cycles")
    print(f"window time     {'  '.join(row)}  {window_limit:6,}")
    print()

    if failures:
        print(f"latency: FAIL {', '.join(failures)}")
        return 1
    print(f"latency: PASS on the RTL and the gate-level netlists, at most {latency_limit} cycles at every engine port,"
          f" window within {window_limit:,} cycles")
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
