#!/usr/bin/env python3
import math
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

TOP = "kampar_edt"
METALS = [("m1", "Metal1"), ("m2", "Metal2"), ("m3", "Metal3"), ("m4", "Metal4"), ("m5", "Metal5"),
          ("tm1", "TopMetal1"), ("tm2", "TopMetal2")]
VIAS = [("v1", "Via1"), ("v2", "Via2"), ("v3", "Via3"), ("v4", "Via4"), ("tv1", "TopVia1"), ("tv2", "TopVia2")]

# the deck's cumulative value names, as in its step tables
METAL_SUMS = ["m1_ratio"] + [f"sum_m1_{short}" for short, _ in METALS[1:]]
VIA_SUMS = ["sum_v1"] + [f"sum_v1_{short}" for short, _ in VIAS[1:]]


class Fault(Exception):
    pass


# The edit must change exactly these lines of the kit's deck, in this order,
# so that a new kit release stops the report instead of running a deck that
# the edit missed.
def check_deck(original_path, edited_path, rule_dir):
    expected = [
        f"script_dir = '{rule_dir}'",
        '{ "d" => diode, var => eval(layer.to_s) },',
        "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\"",
        "diode_presence = evaluate_nets(gate, { 'd' => diode }, \"put('has_diode', 0)\")",
    ]
    with open(original_path) as file:
        original = file.read().splitlines()
    with open(edited_path) as file:
        edited = file.read().splitlines()
    if len(original) != len(edited):
        raise Fault(f"the edit changed the line count of the deck ({len(original)} to {len(edited)})")
    changed = [(number + 1, new.strip()) for number, (old, new) in enumerate(zip(original, edited)) if old != new]
    texts = [text for _, text in changed]
    lines = ", ".join(str(number) for number, _ in changed)
    for text in expected:
        if text not in texts:
            raise Fault(f"the edited deck {edited_path} lacks: {text}")
    if texts != expected:
        raise Fault(f"the edit changed {len(changed)} lines of {original_path} (lines {lines}), not the expected {len(expected)}")
    print(f"strict deck {edited_path}: {len(changed)} lines changed from {original_path} (lines {lines})")


def rule_of(categories, name):
    if name not in categories:
        raise Fault(f"no category {name}")
    found = re.search(r"= ([0-9.]+)\.$", categories[name] or "")
    if not found:
        raise Fault(f"no rule value in the description of {name}")
    return float(found.group(1))


def parse_polygon(text):
    found = re.fullmatch(r"polygon: \(([^()]*)\)", text)
    if not found:
        return None
    # holes follow a '/' and never move the hull
    points = []
    try:
        for pair in found.group(1).split("/")[0].split(";"):
            x, y = pair.split(",")
            points.append((float(x), float(y)))
    except ValueError:
        return None
    if len(points) < 3:
        return None
    return points


def read_lyrdb(path):
    try:
        root = ElementTree.parse(path).getroot()
    except OSError as problem:
        raise Fault(f"cannot read {path}: {problem.strerror}")
    except ElementTree.ParseError as problem:
        raise Fault(f"cannot parse {path}: {problem}")
    if root.tag != "report-database":
        raise Fault(f"{path} is not a KLayout report database")
    if root.findtext("top-cell") != TOP:
        raise Fault(f"{path} is for top cell {root.findtext('top-cell')}, not {TOP}")

    categories = {}
    for category in root.iter("category"):
        categories[category.findtext("name")] = category.findtext("description")
    metal_rule = rule_of(categories, "Ant.b_Metal1")
    via_rule = rule_of(categories, "Ant.d_Via1")
    for _, layer in METALS:
        if rule_of(categories, f"Ant.b_{layer}") != metal_rule:
            raise Fault(f"Ant.b_{layer} has a rule other than Ant.b_Metal1's {metal_rule:g}")
    for _, layer in VIAS:
        if rule_of(categories, f"Ant.d_{layer}") != via_rule:
            raise Fault(f"Ant.d_{layer} has a rule other than Ant.d_Via1's {via_rule:g}")

    items = root.find("items")
    if items is None:
        raise Fault(f"{path} has no items section")
    parsed = []
    for number, item in enumerate(items.findall("item"), 1):
        category = (item.findtext("category") or "").strip("'")
        if category not in categories:
            raise Fault(f"item {number} has an unknown category '{category}'")
        cell = item.findtext("cell")
        if cell != TOP:
            raise Fault(f"item {number} ({category}) lies in cell {cell}, not {TOP}, so its location is not the top's")
        polygon = None
        values = {}
        for value in item.iterfind("values/value"):
            text = value.text or ""
            shape = parse_polygon(text)
            found = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if shape and polygon is None:
                polygon = shape
                continue
            try:
                figure = float(found.group(2)) if found else math.nan
            except ValueError:
                figure = math.nan
            if not math.isfinite(figure):
                raise Fault(f"item {number} ({category}) has a value that cannot be parsed: {text[:80]}")
            values[found.group(1)] = figure
        if polygon is None:
            raise Fault(f"item {number} ({category}) has no polygon")
        if values.get("has_diode", 0.0) != 0.0:
            raise Fault(f"item {number} ({category}) counts a protection diode, so the deck is not the strict one")
        parsed.append({"number": number, "category": category, "polygon": polygon, "values": values})
    return metal_rule, via_rule, parsed


# Cumulative ratios layer by layer from the deck's own per-layer ratios,
# checked against every sum the item carries.
def cumulative(entry, layers, sums):
    values = entry["values"]
    names = [f"{short}_ratio" for short, _ in layers]
    if not all(name in values for name in names):
        return None
    running = 0.0
    totals = []
    for name, sum_name in zip(names, sums):
        running += values[name]
        totals.append(running)
        if sum_name in values and abs(values[sum_name] - running) > 1e-6 * max(1.0, running):
            raise Fault(f"item {entry['number']} ({entry['category']}) gives {sum_name} {values[sum_name]:g}, "
                        f"its layers add to {running:g}")
    return totals


# an Ant.b or Ant.d item must reach the rule at its own layer
def check_flag(entry, totals, layers, prefix, rule):
    if not entry["category"].startswith(prefix):
        return
    if totals is None:
        raise Fault(f"item {entry['number']} ({entry['category']}) lacks the per-layer ratios")
    names = [name for _, name in layers]
    layer = entry["category"][len(prefix):]
    if layer not in names:
        raise Fault(f"item {entry['number']} has an unknown layer in its category {entry['category']}")
    index = names.index(layer)
    if totals[index] < rule:
        raise Fault(f"item {entry['number']} ({entry['category']}) is under the rule ({totals[index]:g} < {rule:g})")


def name_gates(centres, database, output_dir):
    points = os.path.join(output_dir, "gates.txt")
    names = os.path.join(output_dir, "names.txt")
    with open(points, "w") as file:
        for index, (x, y) in enumerate(centres):
            file.write(f"{index} {x:.4f} {y:.4f}\n")
    if os.path.exists(names):
        os.remove(names)
    environment = dict(os.environ, ANTENNA_DB=database, ANTENNA_POINTS=points, ANTENNA_NAMES=names,
                       QT_QPA_PLATFORM="offscreen")
    log = os.path.join(output_dir, "names.log")
    with open(log, "w") as file:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 "flow/report/antenna_names.tcl"], env=environment, stdout=file,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(names):
        raise Fault(f"openroad could not name the gates (status {status}), see {log}")
    found = {}
    with open(names) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Fault(f"cannot parse {names}: {line.strip()}")
            found[int(fields[0])] = fields[1:]
    missing = [index for index in range(len(centres)) if index not in found]
    if missing:
        raise Fault(f"{names} lacks gates {missing[:5]}")
    return [found[index] for index in range(len(centres))]


def report(lyrdb, database, output_dir):
    if not os.path.exists(database):
        raise Fault(f"no routed database {database}")
    metal_rule, via_rule, items = read_lyrdb(lyrdb)
    counts = {}
    for entry in items:
        counts[entry["category"]] = counts.get(entry["category"], 0) + 1
    summary = ", ".join(f"{name} {count}" for name, count in counts.items())
    plural = "" if len(items) == 1 else "s"
    print(f"report {lyrdb}: {len(items)} item{plural}{': ' + summary if summary else ''}")
    print(f"rules: cumulative metal {metal_rule:g}, cumulative via {via_rule:g}, no diode counted")

    if not items:
        print()
        print(f"antenna: PASS, no gate input at or over {metal_rule:g} (the deck lists no item)")
        return 0

    # one row a gate polygon, then polygons of one input merged
    shapes = {}
    for entry in items:
        shapes.setdefault(tuple(entry["polygon"]), []).append(entry)
    polygons = list(shapes)
    centres = []
    for polygon in polygons:
        xs = [x for x, _ in polygon]
        ys = [y for _, y in polygon]
        centres.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    names = name_gates(centres, database, output_dir)

    rows = {}
    for polygon, (kind, instance, master, pin, net), (x, y) in zip(polygons, names, centres):
        if kind == "none":
            raise Fault(f"no instance holds the gate at ({x:.3f}, {y:.3f})")
        entries = shapes[polygon]
        metal = [cumulative(entry, METALS, METAL_SUMS) for entry in entries]
        via = [cumulative(entry, VIAS, VIA_SUMS) for entry in entries]
        for entry, metal_totals, via_totals in zip(entries, metal, via):
            check_flag(entry, metal_totals, METALS, "Ant.b_", metal_rule)
            check_flag(entry, via_totals, VIAS, "Ant.d_", via_rule)
        # Gates inside a macro are not in this database. Gates on one net
        # carry the same ratios, so those are taken as one row.
        if kind == "inside":
            key = (instance, "inside", tuple(sorted(entries[0]["values"].items())))
        else:
            key = (instance, pin)
        row = rows.setdefault(key, {"kind": kind, "instance": instance, "master": master, "pin": pin,
                                    "net": net, "metal": None, "via": None, "categories": set(), "polygons": []})
        row["polygons"].append(polygon)
        row["categories"].update(entry["category"] for entry in entries)
        for totals in metal:
            if totals and (row["metal"] is None or totals[-1] > row["metal"][-1]):
                row["metal"] = totals
        for totals in via:
            if totals and (row["via"] is None or totals[-1] > row["via"][-1]):
                row["via"] = totals

    lines = []
    for row in rows.values():
        xs = [x for polygon in row["polygons"] for x, _ in polygon]
        ys = [y for polygon in row["polygons"] for _, y in polygon]
        line = {"worst": -1.0, "ratio": "-", "peak": "-", "via": "-", "net": row["net"],
                "rules": ", ".join(sorted({category.split("_")[0] for category in row["categories"]})),
                "location": f"x {min(xs):.2f}-{max(xs):.2f} y {min(ys):.2f}-{max(ys):.2f}"}
        if row["kind"] == "inside":
            line["where"] = f"{row['instance']} (inside {row['master']})"
            line["gate"] = line["where"]
        else:
            line["where"] = f"{row['instance']}/{row['pin']}"
            line["gate"] = f"{line['where']} ({row['master']})"
        if row["metal"]:
            totals = row["metal"]
            line["worst"] = totals[-1]
            line["ratio"] = f"{totals[-1]:.2f}"
            peak = next(index for index, total in enumerate(totals) if total >= totals[-1])
            own = totals[peak] - (totals[peak - 1] if peak else 0.0)
            line["peak"] = f"{METALS[peak][1]} ({own:.1f})"
        if row["via"]:
            line["via"] = f"{row['via'][-1]:.2f}"
        lines.append(line)
    lines.sort(key=lambda line: (-line["worst"], line["gate"]))

    columns = [("gate", "gate input"), ("net", "net"), ("ratio", "ratio"), ("peak", "peaks at (layer's own)"),
               ("via", "via ratio"), ("rules", "rules"), ("location", "location (um)")]
    widths = [max(len(title), *(len(line[key]) for line in lines)) for key, title in columns]
    print()
    print("  ".join(title.ljust(width) for (_, title), width in zip(columns, widths)).rstrip())
    for line in lines:
        print("  ".join(line[key].ljust(width) for (key, _), width in zip(columns, widths)).rstrip())
    print()

    over = [line for line in lines if line["worst"] >= metal_rule]
    others = [line for line in lines if line["worst"] < metal_rule]
    if others:
        print(f"flagged under other rules: {', '.join(line['gate'] + ' (' + line['rules'] + ')' for line in others)}")
    if not over:
        print(f"antenna: FAIL, no gate input at or over {metal_rule:g}, but {len(others)} flagged under other rules")
        return 1
    noun = "gate input" if len(over) == 1 else "gate inputs"
    print(f"antenna: FAIL, {len(over)} {noun} at or over {metal_rule:g}, worst {over[0]['worst']:.2f} at {over[0]['where']}")
    return 1


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "deck":
        check_deck(*sys.argv[2:5])
        return 0
    if len(sys.argv) == 5 and sys.argv[1] == "report":
        return report(*sys.argv[2:5])
    raise Fault("usage: antenna.py deck ORIGINAL EDITED RULE_DIR | report LYRDB DATABASE OUTPUT_DIR")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as problem:
        print(f"antenna: FAIL, cannot read {problem.filename}")
        sys.exit(1)
    except (Fault, ValueError) as problem:
        print(f"antenna: FAIL, {problem}")
        sys.exit(1)
