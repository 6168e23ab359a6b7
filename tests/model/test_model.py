#!/usr/bin/env python3
import filecmp
import os
import sys
import tempfile

import numpy as np

RepoRoot = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(RepoRoot, "model"))
import gen_cases
import kampar_model as model

CaseDir = os.path.join(RepoRoot, "tests", "cases")
results = []


def check(name, ok, detail=""):
    results.append(ok)
    print("%s %s%s" % ("PASS" if ok else "FAIL", name, ": " + detail if detail else ""))


def random_windows(count, seed):
    rng = np.random.RandomState(seed)
    for number in range(count):
        density = 10 ** rng.uniform(-3.5, -0.15)
        flags = rng.random_sample((model.WindowSize, model.WindowSize)) < density
        pixels = rng.randint(0, 128, size=flags.shape).astype(np.uint8)
        pixels[flags] |= model.EdgeFlag
        yield "random window %d (density %.4f)" % (number, density), pixels


def read_hex(path):
    with open(path) as lines:
        return [int(line, 16) for line in lines if not line.startswith("//")]


# envelope model against brute force
windows = list(gen_cases.cases()) + list(random_windows(50, 7))
for name, pixels in windows:
    window = model.Window(pixels)
    reference = model.brute_force(pixels)
    wrong = int((window.row_words != reference).sum())
    check("%s matches brute force" % name, wrong == 0, "%d pixels differ" % wrong if wrong else "")

# column pass never pops and never skips a vertex
column_pops = 0
column_extra = 0
for name, pixels in windows:
    window = model.Window(pixels)
    column_pops += int(window.column_pops.sum())
    column_extra += int(window.column_extra.sum())
ok = column_pops == 0 and column_extra == 0
check("column pass has no pops and no extra advances", ok,
      "" if ok else "%d pops, %d extra advances" % (column_pops, column_extra))

# bit 6 and the orientation of non-edge pixels are ignored
pixels = dict(windows)["random_10"]
flags = (pixels & model.EdgeFlag) != 0
clean = np.where(flags, pixels & (model.EdgeFlag | model.OrientMask), 0).astype(np.uint8)
same = np.array_equal(model.Window(clean).row_words, model.Window(pixels).row_words)
check("reserved bit and idle orientation ignored", same)

# the agreement check must fail on a swapped tie rule
for name in ["ties", "workload"]:
    wrong = model.mismatches(dict(windows)[name], tie_order="row")
    check("%s against a row-first brute force fails as it must" % name, wrong > 0,
          "%d pixels differ" % wrong)

# committed cases equal a fresh generation
with tempfile.TemporaryDirectory() as fresh:
    gen_cases.generate(fresh)
    names = sorted(os.listdir(fresh))
    # other generators keep their cases in folders of their own
    committed = sorted(name for name in os.listdir(CaseDir)
                       if os.path.isfile(os.path.join(CaseDir, name))) if os.path.isdir(CaseDir) else []
    missing = sorted(set(names) - set(committed))
    extra = sorted(set(committed) - set(names))
    check("case file list", not missing and not extra,
          "missing %s, extra %s" % (missing, extra) if missing or extra else "")
    _, differ, absent = filecmp.cmpfiles(fresh, CaseDir, names, shallow=False)
    check("case files equal a fresh generation", not differ and not absent,
          "differ %s, absent %s" % (differ, absent) if differ or absent else "")

# committed cases round trip through the model
for name, _ in gen_cases.cases():
    base = os.path.join(CaseDir, name)
    try:
        edges = read_hex(base + ".edge.hex")
        columns = read_hex(base + ".col.hex")
        distances = read_hex(base + ".dist.hex")
    except OSError as error:
        check("%s case files readable" % name, False, str(error))
        continue
    counts = (len(edges), len(columns), len(distances))
    if counts != (model.EdgeBeats, model.DistBeats, model.DistBeats):
        check("%s case file lengths" % name, False, "%d, %d, %d lines" % counts)
        continue
    window = model.Window(model.unpack_edges(edges))
    ok = window.column_beats() == columns and window.dist_beats() == distances
    check("%s case files reproduce from their edge stream" % name, ok)

passed = sum(results)
failed = len(results) - passed
print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
