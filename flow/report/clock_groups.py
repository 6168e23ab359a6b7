#!/usr/bin/env python3
import math
import os
import sys

REPORT = os.environ.get("REPORT_DIR", "build/report")
CORNERS = ("slow", "typ", "fast")
COLUMNS = ["kind", "clock", "group", "unit", "gate", "latency_ns", "pin", "note"]
KINDS = ("register", "macro", "partition")

# This release's goal for the port registers. The specification's limit on
# port skew is the one that sign-off checks, and it is not repeated here.
GOAL = "0.40"
BOUND = os.environ.get("REPORT_PORT_BOUND", GOAL)


class Unreadable(Exception):
    pass


def read_table(corner):
    path = f"{REPORT}/clock_groups_{corner}_registers.txt"
    try:
        with open(path) as table:
            lines = table.read().split("\n")
    except OSError:
        raise Unreadable(f"cannot read {path}")
    table = {"path": path, "sources": [], "means": {}, "rules": [], "gates": [], "rows": []}
    header = None
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        where = f"{path} line {number}"
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            if key == "corner":
                table["corner"] = value
            elif key in ("database", "parasitics", "library", "constraints"):
                table["sources"].append((key, value))
            elif key == "mean":
                clock, _, mean = value.partition(" ")
                table["means"][clock] = number_of(mean, where)
            elif key == "rule" and value.count("\t") == 2:
                table["rules"].append(value.split("\t"))
            elif key == "gate":
                table["gates"].append(value)
            elif key == "rows":
                if not value.isdigit():
                    raise Unreadable(f"cannot parse {where}: {line}")
                table["count"] = int(value)
                if len(table["rows"]) != table["count"]:
                    raise Unreadable(f"{where} counts {value} rows, the table holds {len(table['rows'])}")
            else:
                raise Unreadable(f"cannot parse {where}: {line}")
            continue
        if "count" in table:
            raise Unreadable(f"{where} follows the row count: {line}")
        fields = line.split("\t")
        if header is None:
            if fields != COLUMNS:
                raise Unreadable(f"{where} is not the column line {' '.join(COLUMNS)}")
            header = fields
            continue
        if len(fields) != len(COLUMNS) or fields[0] not in KINDS:
            raise Unreadable(f"cannot parse {where}: {line}")
        row = dict(zip(COLUMNS, fields))
        row["latency"] = number_of(row["latency_ns"], where)
        table["rows"].append(row)
    if table.get("corner") != corner:
        raise Unreadable(f"{path} holds no corner line for {corner}")
    if header is None:
        raise Unreadable(f"{path} has no column line")
    if "count" not in table:
        raise Unreadable(f"{path} ends without its row count, after {len(table['rows'])} rows")
    groups = {rule[0] for rule in table["rules"]}
    for row in table["rows"]:
        if row["kind"] == "register" and not {row["group"], row["unit"]} <= groups:
            raise Unreadable(f"{path}: {row['pin']} is in group {row['group']} of unit {row['unit']}, which no rule names")
    return table


def number_of(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"cannot parse {where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: {text} is not a finite arrival")
    return value


def spread(values):
    return min(values), sum(values) / len(values), max(values)


def is_port(group):
    return group.startswith("port_")


def report_corner(corner, table, bound, failures, summary):
    registers = [row for row in table["rows"] if row["kind"] == "register"]
    print(f"clock groups, {corner} corner, functional mode")
    for key, value in table["sources"]:
        print(f"  {key:12} {value}")
    if not registers:
        failures.append(f"{corner}: no registers in {table['path']}")
        print("  no registers")
        print()
        return

    clocks = sorted({row["clock"] for row in registers}, key=lambda clock: (clock != "clk", clock))
    means = {}
    for clock in clocks:
        latencies = [row["latency"] for row in registers if row["clock"] == clock]
        mean = sum(latencies) / len(latencies)
        if clock not in table["means"]:
            failures.append(f"{corner}: no sign-off mean for {clock} in {table['path']}")
            continue
        means[clock] = table["means"][clock]
        # the table holds every register that sign-off counts, or the means differ
        if abs(mean - means[clock]) > 0.001:
            failures.append(f"{corner}: the {len(latencies)} {clock} registers listed give a mean of {mean:.4f} ns, "
                            f"sign-off's mean is {means[clock]:.4f} ns")
    for clock in table["means"]:
        if clock not in clocks:
            failures.append(f"{corner}: no {clock} registers in {table['path']}")

    print()
    print("  groups, first rule that matches:")
    for group, label, rule in table["rules"]:
        print(f"    {group:15} {label:24} {rule}")

    labels = {rule[0]: rule[1] for rule in table["rules"]}
    order = [rule[0] for rule in table["rules"]]
    print()
    print(f"{'clock':8} {'group':24} {'count':>5} {'min (ns)':>9} {'mean (ns)':>9} {'max (ns)':>9}"
          f" {'min-mean':>9} {'mean-mean':>9} {'max-mean':>9}")
    for clock in clocks:
        if clock not in means:
            continue
        mean = means[clock]
        for group in order + ["all"]:
            values = [row["latency"] for row in registers if row["clock"] == clock and group in (row["group"], "all")]
            if not values:
                continue
            low, average, high = spread(values)
            print(f"{clock:8} {labels.get(group, 'all registers'):24} {len(values):5d} {low:9.3f} {average:9.3f} {high:9.3f}"
                  f" {low - mean:+9.3f} {average - mean:+9.3f} {high - mean:+9.3f}")
        print()

    print(f"{'clock':8} {'clock gate':66} {'count':>5} {'mean (ns)':>9} {'mean-mean':>9} {'min-mean':>9} {'max-mean':>9}  groups")
    for clock in clocks:
        if clock not in means:
            continue
        mean = means[clock]
        gates = sorted({row["gate"] for row in registers if row["clock"] == clock}, key=lambda gate: (gate == "ungated", gate))
        for gate in gates:
            rows = [row for row in registers if row["clock"] == clock and row["gate"] == gate]
            low, average, high = spread([row["latency"] for row in rows])
            counts = {}
            for row in rows:
                counts[row["group"]] = counts.get(row["group"], 0) + 1
            groups = ", ".join(f"{group} {count}" for group, count in sorted(counts.items(), key=lambda item: -item[1]))
            print(f"{clock:8} {gate:66} {len(rows):5d} {average:9.3f} {average - mean:+9.3f}"
                  f" {low - mean:+9.3f} {high - mean:+9.3f}  {groups}")
        print()
    idle = sorted(set(table["gates"]) - {row["gate"] for row in registers})
    print(f"clock gates that clock no register: {', '.join(idle) if idle else 'none'}")
    print()

    blocks = [row for row in table["rows"] if row["kind"] != "register"]
    if blocks:
        print("clock pins left out of the mean (a partition's own tree comes after its pin)")
        print(f"{'clock':8} {'pin':44} {'arrival':>8} {'-mean':>7}  gate above; gates on the nearest net up that has any; capture")
        for row in blocks:
            mean = means.get(row["clock"], math.nan)
            note = dict(item.split("=", 1) for item in row["note"].split() if "=" in item)
            capture = ""
            if "capture" in note:
                count, _, capture_mean = note["capture"].partition("@")
                capture_mean = number_of(capture_mean, table["path"])
                capture = (f"; {count} registers behind {note.get('gates', '?')} at {capture_mean:.3f} ns,"
                           f" {capture_mean - row['latency']:.3f} ns after the macro")
            beside = "none"
            if note.get("beside", "-") != "-":
                names, _, levels = note["beside"].rpartition("@")
                beside = f"{names.replace(',', ', ')} ({levels} buffers up)"
            print(f"{row['clock']:8} {row['pin']:44} {row['latency']:8.3f} {row['latency'] - mean:+7.3f}"
                  f"  {row['gate']}; {beside}{capture}")
        print()

    print("port registers by interface and unit")
    print(f"{'clock':8} {'interface':24} {'unit':24} {'count':>5} {'min-mean':>9} {'mean-mean':>9} {'max-mean':>9}")
    for clock in clocks:
        if clock not in means:
            continue
        mean = means[clock]
        for group in order:
            for unit in order:
                values = [row["latency"] for row in registers
                          if row["clock"] == clock and row["group"] == group and row["unit"] == unit and is_port(group)]
                if values:
                    low, average, high = spread(values)
                    print(f"{clock:8} {labels[group]:24} {labels[unit]:24} {len(values):5d}"
                          f" {low - mean:+9.3f} {average - mean:+9.3f} {high - mean:+9.3f}")
    print()

    print(f"port registers, goal {bound:.2f} ns about their clock's mean")
    for clock in clocks:
        if clock not in means:
            continue
        ports = [row for row in registers if row["clock"] == clock and is_port(row["group"])]
        if not ports:
            failures.append(f"{corner}: no {clock} port registers")
            print(f"  {clock:8} none")
            continue
        mean = means[clock]
        worst = max(ports, key=lambda row: abs(row["latency"] - mean))
        outside = [row for row in ports if abs(row["latency"] - mean) > bound]
        summary.append((clock, corner, mean, len(ports), worst["latency"] - mean, len(outside)))
        print(f"  {clock:8} {len(ports)} port registers, worst {worst['latency'] - mean:+.3f} ns "
              f"({worst['pin']}, {labels[worst['group']]}), {len(outside)} outside")
        for row in sorted(outside, key=lambda row: row["latency"]):
            print(f"    outside {corner} {clock} {row['latency'] - mean:+.3f} ns  {row['latency']:.3f} ns  "
                  f"{labels[row['group']]}, {labels[row['unit']]}  {row['pin']}  {row['gate']}")
        if outside:
            failures.append(f"{corner} {clock}: {len(outside)} port registers outside {bound:.2f} ns, "
                            f"worst {worst['latency'] - mean:+.3f} ns at {worst['pin']}")
    print()


def main():
    try:
        bound = float(BOUND)
    except ValueError:
        print(f"clock groups: FAIL REPORT_PORT_BOUND is {BOUND}, not a number")
        return 1
    corners = sys.argv[1:] or list(CORNERS)
    for corner in corners:
        if corner not in CORNERS:
            print(f"clock groups: FAIL {corner} is not one of {', '.join(CORNERS)}")
            return 1
    failures = []
    summary = []
    for corner in corners:
        try:
            report_corner(corner, read_table(corner), bound, failures, summary)
        except Unreadable as problem:
            failures.append(str(problem))
            print(f"clock groups, {corner} corner: {problem}")
            print()
    print(f"port registers against their clock's mean, goal {bound:.2f} ns")
    print(f"{'clock':8} {'corner':6} {'mean (ns)':>9} {'count':>5} {'worst (ns)':>10} {'outside':>7}")
    for clock, corner, mean, count, worst, outside in sorted(summary, key=lambda item: (item[0] != "clk", item[0])):
        print(f"{clock:8} {corner:6} {mean:9.3f} {count:5d} {worst:+10.3f} {outside:7d}")
    print()
    goal = f"{bound:.2f} ns is this release's goal for port registers"
    if bound != float(GOAL):
        goal = f"{bound:.2f} ns from REPORT_PORT_BOUND in place of this release's goal of {GOAL} ns"
    goal += ", not the specification's limit, which sign-off checks"
    if failures:
        print(f"clock groups: FAIL {'; '.join(failures)} ({goal})")
        return 1
    print(f"clock groups: PASS every port register within {bound:.2f} ns of its clock's mean at {', '.join(corners)} ({goal})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
