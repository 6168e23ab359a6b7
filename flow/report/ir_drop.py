#!/usr/bin/env python3
import csv
import glob
import os
import re
import sys

BUILD = os.environ.get("REPORT_BUILD", "build")
RAILS = ("VDD", "VSS")


class Missing(Exception):
    pass


def newest_run(level):
    runs = glob.glob(f"{BUILD}/signoff/{level}") + glob.glob(f"{BUILD}/signoff/{level}.*")
    runs = [run for run in runs if all(os.path.exists(f"{run}/{file}") for file in ("report.json", "ir/VDD.log", "ir/VSS.log"))]
    if not runs:
        raise Missing(f"no finished sign-off run {BUILD}/signoff/{level}* with ir/VDD.log and ir/VSS.log")
    return max(runs, key=lambda run: os.path.getmtime(f"{run}/ir/VDD.log"))


# the solver's last report in a log, in volts
def figure(path, name):
    with open(path) as log:
        found = re.findall(rf"^{name}\s*:\s*(\S+) V", log.read(), re.M)
    if not found:
        raise Missing(f"no '{name}' in {path}")
    return float(found[-1])


# worst drop at each named instance, from the solver's pin voltages
def drops_at(path, instances, nominal):
    worst = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            name = row["Instance"].replace("\\", "")
            if name in instances:
                worst[name] = max(abs(float(row["Voltage"]) - nominal), worst.get(name, 0.0))
    return worst


def main():
    with open("doc/plan.rst") as plan:
        found = re.search(r"static IR drop is limited to (\d+(?:\.\d+)?)% per rail", plan.read())
    if not found:
        raise Missing("no IR drop limit in the Kampar-EDT plan, Power")
    limit = float(found.group(1))

    top = newest_run("kampar_edt")
    engine = newest_run("kampar_engine")
    with open(f"{top}/layout/final.v") as netlist:
        partitions = re.findall(r"^\s*kampar_engine\s+\\?(\S+)\s*\(", netlist.read(), re.M)
    if not partitions:
        raise Missing(f"no kampar_engine instance in {top}/layout/final.v")
    supply = figure(f"{engine}/ir/VDD.log", "Supply voltage")
    if figure(f"{top}/ir/VDD.log", "Supply voltage") != supply:
        raise Missing("the supplies of the two runs differ")

    print("static IR drop over both levels")
    print(f"  top        {top}")
    print(f"  partition  {engine}")
    print(f"supply {supply:.2f} V, limit {limit:g}% per rail ({limit * supply * 10:.1f} mV)")
    print()
    print("rail  top worst (mV)  partition worst (mV)  sum (mV)  sum (%)")
    failures = []
    details = []
    for rail in RAILS:
        own = figure(f"{engine}/ir/{rail}.log", "Worstcase IR drop")
        upper = figure(f"{top}/ir/{rail}.log", "Worstcase IR drop")
        total = upper + own
        share = 100.0 * total / supply
        print(f"{rail:5} {1000 * upper:14.3f} {1000 * own:21.3f} {1000 * total:9.3f} {share:8.3f}")
        if share > limit:
            failures.append(f"{rail} {share:.2f}%")
        nominal = supply if rail == "VDD" else 0.0
        drops = drops_at(f"{top}/ir/{rail}.voltage.csv", partitions, nominal)
        for partition in partitions:
            at = f"{1000 * drops[partition]:.3f}" if partition in drops else "no row"
            details.append(f"{rail:5} {partition:11} {at:>17}")

    # The partition's own drop counts from its supply pins, so the top's drop
    # there is the nearer figure. The judged sum takes the top's worst.
    print()
    print("rail  partition   top at its pins (mV)")
    print("\n".join(details))
    print()
    if failures:
        print(f"ir drop: FAIL {', '.join(failures)} over {limit:g}%")
        return 1
    print(f"ir drop: PASS, the worst drops of both levels add to at most {limit:g}% on each rail")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as problem:
        print(f"ir drop: FAIL cannot read {problem.filename}")
        sys.exit(1)
    except (Missing, KeyError, ValueError) as problem:
        print(f"ir drop: FAIL {problem}")
        sys.exit(1)
