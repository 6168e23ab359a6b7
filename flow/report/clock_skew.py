#!/usr/bin/env python3
import math
import os
import sys
import tomllib

REPORT = os.environ.get("REPORT_DIR", "build/report")
CORNERS = ("slow", "fast")
FIGURES = {"clock_skew_ns": "skew", "clock_latency_ns": "latency"}


class Missing(Exception):
    pass


# limits on the figures, from either level's configuration, as a goal or a bar
def limits():
    found = {}
    for name in ("kampar_edt", "kampar_engine"):
        for path in (f"signoff/{name}.toml", f"signoff/{name}.limits.toml"):
            with open(path, "rb") as config:
                data = tomllib.load(config)
            for figure in FIGURES:
                if figure in data.get("limits", {}):
                    found[figure] = (data["limits"][figure], path)
            for goal in data.get("goal", []):
                if goal.get("figure") in FIGURES and "max" in goal:
                    found[goal["figure"]] = (goal["max"], path)
    return found


def arrivals(corner):
    path = f"{REPORT}/clock_arrival_{corner}.txt"
    with open(path) as table:
        lines = table.read().split("\n")
    sources = [line for line in lines if line.startswith("#")]
    lines = [line for line in lines if not line.startswith("#")]
    if not lines or lines[0].split() != ["clock", "group", "kind", "pins", "min_ns", "max_ns", "mean_ns"]:
        raise Missing(f"{path} has no arrival table")
    rows = {}
    for line in lines[1:]:
        if line.strip():
            clock, group, kind, pins, low, high, mean = line.split()
            rows[clock, group, kind] = (int(pins), float(low), float(high), float(mean))
            if not all(math.isfinite(value) for value in rows[clock, group, kind]):
                raise Missing(f"{path} has no finite arrival for {clock} {group} {kind}")
    for clock in ("clk", "axi_clk"):
        if (clock, "all", "flops") not in rows:
            raise Missing(f"no {clock} flops in {path}")
    if not [key for key in rows if key[0] == "clk" and key[1].startswith("u_") and key[2] == "flops"]:
        raise Missing(f"no partition flops on clk in {path}")
    return rows, sources


def main():
    bounds = limits()
    tables = {}
    print("clock insertion delay and skew over every flop of both levels (flat timing)")
    for corner in CORNERS:
        tables[corner], sources = arrivals(corner)
        for source in sources:
            print(f"  {corner}: {source.lstrip('# ')}")
    print()
    print("clock    corner  flops  latency min (ns)  latency max (ns)  skew (ns)  top mean (ns)  partitions mean (ns)")
    failures = []
    for corner, rows in tables.items():
        for clock in ("clk", "axi_clk"):
            pins, low, high, _ = rows[clock, "all", "flops"]
            top = rows.get((clock, "top", "flops"))
            means = [row[3] for key, row in rows.items() if key[0] == clock and key[1].startswith("u_") and key[2] == "flops"]
            spread = f"{min(means):.3f} to {max(means):.3f}" if means else "none"
            print(f"{clock:8} {corner:6} {pins:6} {low:17.3f} {high:17.3f} {high - low:10.3f} "
                  f"{top[3] if top else float('nan'):14.3f}  {spread}")
            for figure, value in (("clock_skew_ns", high - low), ("clock_latency_ns", high)):
                if figure in bounds and value > bounds[figure][0]:
                    failures.append(f"{clock} {FIGURES[figure]} {value:.3f} ns at {corner} over {bounds[figure][0]} ns")
        macros = rows.get(("clk", "all", "macros"))
        if macros:
            print(f"{'':8} {corner:6} macro clock pins on clk: {macros[1]:.3f} to {macros[2]:.3f} ns")
    print()
    if failures:
        print(f"clock skew: FAIL {', '.join(failures)}")
        return 1
    if not bounds:
        print("clock skew: REPORT only, the specification sets no clock skew or insertion delay limit")
        return 0
    print("clock skew: PASS, " + ", ".join(f"{FIGURES[figure]} within {value} ns ({path})"
                                           for figure, (value, path) in bounds.items()))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as problem:
        print(f"clock skew: FAIL cannot read {problem.filename}")
        sys.exit(1)
    except (Missing, ValueError, KeyError) as problem:
        print(f"clock skew: FAIL {problem}")
        sys.exit(1)
