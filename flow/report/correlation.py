#!/usr/bin/env python3
import argparse
import math
import os
import sys

LEVELS = ("kampar_edt", "kampar_engine")
MODES = ("func", "shift")
ORDERS = ("sdc_first", "spef_first")
# check, side, flow scene, sign-off corner
CHECKS = (("setup", "max", "slow", "slow_1p08V_125C"), ("hold", "min", "fast", "fast_1p32V_m40C"))


class Missing(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def worst_of(slacks, name, kind, slack):
    if not math.isfinite(slack):
        raise ValueError
    if name not in slacks or slack < slacks[name][1]:
        slacks[name] = (kind, slack)


# sign-off's slack, worst and reference lines of one mode and corner
def signoff_timing(path, side):
    try:
        with open(path) as table:
            lines = table.read().split("\n")
    except OSError as error:
        raise Missing(f"cannot read {path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "end":
        raise Missing(f"{path} does not close with its end line, so it is cut short")
    slacks = {}
    worst = None
    references = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "slack":
                _, line_side, kind, port, slack, endpoint, _ = fields
                if line_side not in ("max", "min") or port not in ("0", "1") or not endpoint:
                    raise ValueError
                if line_side == side:
                    worst_of(slacks, plain(endpoint), kind, float(slack))
            elif fields[0] == "worst":
                _, line_side, slack = fields
                if line_side == side:
                    worst = float(slack)
            elif fields[0] == "reference":
                _, clock, pin, arrival = fields
                references[clock] = (plain(pin), float(arrival))
        except ValueError:
            raise Missing(f"{path}:{number}: cannot parse '{line[:100]}'")
    if not slacks:
        raise Missing(f"{path} has no {side} slack lines")
    if worst is None:
        raise Missing(f"{path} has no worst {side} line")
    lowest = min(slack for _, slack in slacks.values())
    if abs(lowest - worst) > 1e-6:
        raise Missing(f"{path}: worst {side} slack {worst:.6f} ns, but its endpoints give {lowest:.6f} ns")
    if not references:
        raise Missing(f"{path} has no reference lines")
    return slacks, worst, references


# one endpoint file that report_endpoint_slacks wrote
def flow_endpoints(path):
    try:
        with open(path) as table:
            lines = table.read().split("\n")
    except OSError as error:
        raise Missing(f"cannot read {path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or not lines[-1].startswith("end\t"):
        raise Missing(f"{path} does not close with its end line, so it is cut short")
    slacks = {}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        try:
            endpoint, kind, slack = fields
            if not endpoint or not kind:
                raise ValueError
            worst_of(slacks, plain(endpoint), kind, float(slack))
        except ValueError:
            raise Missing(f"{path}:{number}: cannot parse '{line[:100]}'")
    try:
        count = int(lines[-1].split("\t")[1])
    except (ValueError, IndexError):
        raise Missing(f"{path}: cannot parse its end line '{lines[-1]}'")
    if count != len(slacks) or count != len(lines) - 1:
        raise Missing(f"{path} holds {len(lines) - 1} endpoints, its end line says {count}")
    if not slacks:
        raise Missing(f"{path} has no endpoints")
    return slacks


# clock, scene: pin, arrival when chosen, arrival as timed, mean
def flow_references(path):
    try:
        with open(path) as table:
            lines = [line for line in table.read().split("\n") if line]
    except OSError as error:
        raise Missing(f"cannot read {path}: {error.strerror}")
    references = {}
    for number, line in enumerate(lines, 1):
        try:
            kind, clock, pin, scene, chosen, timed, mean = line.split("\t")
            if kind != "reference":
                raise ValueError
            references[clock, scene] = (plain(pin), float(chosen), float(timed), float(mean))
        except ValueError:
            raise Missing(f"{path}:{number}: cannot parse '{line[:100]}'")
    if not references:
        raise Missing(f"{path} has no reference lines")
    return references


def listed(signoff, flow, count):
    def worst(slacks):
        return sorted(slacks, key=lambda name: (slacks[name][1], name))[:count]
    names = set(worst(signoff)) | set(worst(flow))
    order = {name: (signoff[name][1] if name in signoff else flow[name][1], name) for name in names}
    return sorted(names, key=order.get)


def slack_text(value):
    return "missing" if value is None else f"{value:+.4f}"


def compare(level, mode, order, check, side, scene, corner, report_dir, signoff_dir, count):
    signoff, signoff_worst, signoff_references = signoff_timing(
        f"{signoff_dir}/timing/{mode}/{corner}/sta.tsv", side)
    flow = flow_endpoints(f"{report_dir}/{level}/{mode}/{order}/{scene}_{side}.txt")
    problems = []
    rows = []
    largest = (0.0, None)
    for name in listed(signoff, flow, count):
        expected = signoff.get(name)
        found = flow.get(name)
        if expected is None or found is None:
            problems.append(f"{name} ({check}) is missing {'at sign-off' if expected is None else 'in the flow'}")
            rows.append((name, (expected or found)[0], expected and expected[1], found and found[1], None))
            continue
        if expected[0] != found[0]:
            problems.append(f"{name} is a {expected[0]} check at sign-off and a {found[0]} check in the flow")
        difference = found[1] - expected[1]
        if abs(difference) > abs(largest[0]) + 1e-6:
            largest = (difference, name)
        rows.append((name, expected[0], expected[1], found[1], difference))

    print(f"{level} {mode} {check} at {scene} ({corner}), flow read {order.replace('_', ' ')}")
    width = max(len(row[0]) for row in rows)
    print(f"  {'endpoint':{width}}  {'kind':13}  {'sign-off':>9}  {'flow':>9}  {'difference':>10}")
    for name, kind, expected, found, difference in rows:
        text = "" if difference is None else f"{difference:+10.4f}"
        print(f"  {name:{width}}  {kind:13}  {slack_text(expected):>9}  {slack_text(found):>9}  {text:>10}")
    flow_worst = min(slack for _, slack in flow.values())
    only_signoff = len(set(signoff) - set(flow))
    only_flow = len(set(flow) - set(signoff))
    where = f" at {largest[1]}" if largest[1] else ""
    print(f"  largest difference {largest[0]:+.4f} ns{where}")
    print(f"  worst slack: sign-off {signoff_worst:+.4f} ns, flow {flow_worst:+.4f} ns")
    print(f"  endpoints: sign-off {len(signoff)}, flow {len(flow)}, "
          f"only at sign-off {only_signoff}, only in the flow {only_flow}")
    print()
    return {"signoff_worst": signoff_worst, "flow_worst": flow_worst, "largest": largest,
            "listed": len(rows), "problems": problems, "references": signoff_references}


def references(level, mode, order, report_dir, signoff_by_corner):
    flow = flow_references(f"{report_dir}/{level}/{mode}/{order}/reference.txt")
    problems = []
    print(f"{level} {mode} reference pins, flow read {order.replace('_', ' ')} (ns)")
    print(f"  {'clock':8} {'corner':6} {'side':9} {'pin':50} {'arrival':>8} {'mean':>8} {'offset':>8}")
    for _, _, scene, corner in CHECKS:
        for clock, (pin, arrival) in sorted(signoff_by_corner[corner].items()):
            print(f"  {clock:8} {scene:6} {'sign-off':9} {pin:50} {arrival:8.4f}")
            if (clock, scene) not in flow:
                problems.append(f"{level} {mode}: the flow chose no reference pin for {clock} at {scene}")
                continue
            flow_pin, chosen, timed, mean = flow[clock, scene]
            print(f"  {'':8} {'':6} {'flow':9} {flow_pin:50} {timed:8.4f} {mean:8.4f} {timed - arrival:+8.4f}")
            if abs(chosen - timed) > 1e-6:
                print(f"  {'':8} {'':6} {'':9} {'arrival when chosen, without parasitics':50} {chosen:8.4f}")
        for clock, flow_scene in sorted(flow):
            if flow_scene == scene and clock not in signoff_by_corner[corner]:
                problems.append(f"{level} {mode}: sign-off has no reference pin for {clock} at {corner}")
    print()
    return problems


def run_name(text):
    level, _, order = text.partition(":")
    if level not in LEVELS or order not in ORDERS:
        raise argparse.ArgumentTypeError(f"'{text}' is not LEVEL:ORDER with a level of {LEVELS} and an order of {ORDERS}")
    return level, order


def main():
    parser = argparse.ArgumentParser()
    build = os.environ.get("REPORT_BUILD", "build")
    parser.add_argument("--report-dir", default=os.environ.get("REPORT_DIR", "build/report") + "/correlation")
    parser.add_argument("--top-signoff", default=f"{build}/signoff/kampar_edt")
    parser.add_argument("--engine-signoff", default=f"{build}/signoff/kampar_engine")
    parser.add_argument("--bound", type=float, default=float(os.environ.get("CORRELATION_BOUND", "0.02")))
    parser.add_argument("--engine-bound", type=float, default=None)
    parser.add_argument("--count", type=int, default=50)
    parser.add_argument("--check", type=run_name, action="append", default=None,
                        help="LEVEL:ORDER held to the bound")
    parser.add_argument("--show", type=run_name, action="append", default=[],
                        help="LEVEL:ORDER compared and listed only")
    arguments = parser.parse_args()
    engine_bound = arguments.engine_bound
    if engine_bound is None:
        engine_bound = float(os.environ.get("CORRELATION_ENGINE_BOUND", arguments.bound))
    bounds = {"kampar_edt": arguments.bound, "kampar_engine": engine_bound}
    signoff_dirs = {"kampar_edt": arguments.top_signoff, "kampar_engine": arguments.engine_signoff}
    checked = arguments.check or [("kampar_edt", "spef_first"), ("kampar_engine", "sdc_first")]
    runs = [(level, order, True) for level, order in checked] + \
           [(level, order, False) for level, order in arguments.show if (level, order) not in checked]

    print(f"flow final timing against sign-off, endpoint by endpoint: the worst {arguments.count} "
          f"endpoints at sign-off and any other among the flow's worst {arguments.count}")
    for level in LEVELS:
        print(f"  {level}: sign-off {signoff_dirs[level]}, bound {bounds[level]} ns")
    print(f"  flow {arguments.report_dir}")
    print()

    failures = []
    summary = []
    for level, order, judged in runs:
        for mode in MODES:
            signoff_by_corner = {}
            for check, side, scene, corner in CHECKS:
                try:
                    result = compare(level, mode, order, check, side, scene, corner, arguments.report_dir,
                                     signoff_dirs[level], arguments.count)
                except Missing as error:
                    failures.append(str(error))
                    summary.append((level, order, mode, check, None, None, None, "cannot run", judged))
                    continue
                signoff_by_corner[corner] = result["references"]
                problems = [f"{level} {mode} {check}: {problem}" for problem in result["problems"]]
                difference = result["largest"][0]
                if abs(difference) > bounds[level]:
                    problems.append(f"{level} {mode} {check}: largest difference {difference:+.4f} ns at "
                                    f"{result['largest'][1]} over the bound of {bounds[level]} ns")
                verdict = "fail" if problems else "pass"
                if judged:
                    failures.extend(problems)
                else:
                    verdict = f"{verdict}, shown only"
                summary.append((level, order, mode, check, result["signoff_worst"], result["flow_worst"],
                                difference, verdict, judged))
            if len(signoff_by_corner) == len(CHECKS):
                try:
                    problems = references(level, mode, order, arguments.report_dir, signoff_by_corner)
                except Missing as error:
                    failures.append(str(error))
                    continue
                if judged:
                    failures.extend(problems)

    print("summary (slack in ns, difference is flow less sign-off)")
    print(f"  {'level':14} {'order':11} {'mode':6} {'check':6} {'sign-off':>9} {'flow':>9} {'largest':>9}  verdict")
    for level, order, mode, check, expected, found, difference, verdict, _ in summary:
        print(f"  {level:14} {order:11} {mode:6} {check:6} {slack_text(expected):>9} {slack_text(found):>9} "
              f"{slack_text(difference):>9}  {verdict}")
    print()

    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"correlation: FAIL {len(failures)} problems, first: {failures[0]}")
        return 1
    largest = max(abs(row[6]) for row in summary if row[8])
    print(f"correlation: PASS largest difference {largest:.4f} ns over {len([row for row in summary if row[8]])} "
          f"tables, bounds {bounds['kampar_edt']} ns (top) and {bounds['kampar_engine']} ns (partition)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
