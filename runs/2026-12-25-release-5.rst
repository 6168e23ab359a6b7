2026-12-25-release-5: release 1.3 from a clean checkout
=======================================================

Inputs: a clean clone of commit ``e8e9549`` with an empty build folder
(``/var/cache`` folder of its own), ``make release`` (``signoff run
--release`` at both levels, the hand-off and the project's reports), 15
cores. It ended with exit 0 after 105 minutes. The tag ``v1.3`` names this
commit.

Sign-off, at the release bars::

    SIGNOFF PASS kampar_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kampar_edt: 31 passed; not applicable: frozen, rebuilt, faults

Both ``goals`` checks and both ``record`` checks passed: the partition's
figures are those of release 1.2, and the top's those of top-23's
``--record`` run (setup +0.179 ns, hold +0.070 ns, power 76.49 mW). The top's
``6_final.odb`` and ``6_final.gds`` are byte-identical to top-23's, and the
hand-off's ``MANIFEST.sha256`` is the same file as top-23's (``kampar_edt.gds``
``ffa50a44...``, ``kampar_engine.gds`` ``dfeb3318...``), so every figure of
top-23's record stands for this release.

Reports::

    flat timing slow: PASS, setup slack at least 0
    flat timing fast: PASS, hold slack at least 0
    clock groups: PASS every port register within 0.40 ns of its clock's mean at slow, typ, fast
    correlation: PASS largest difference 0.0007 ns over 8 tables
    utilization kampar_engine: PASS 55.7%, the plan's 56%
    ir drop: PASS, the worst drops of both levels add to at most 3% on each rail
    channels: PASS, no plain channel beside a partition wider than 30 um
    latency: PASS on the RTL and the gate-level netlists, at most 4 cycles at every engine port, window within 28,000 cycles
    scan engine: PASS (and fails as expected with a cut chain)
    scan top: PASS (and fails as expected with a cut chain)
    antenna: PASS, no gate input at or over 200 (the deck lists no item)
    hand-off sdc kampar_edt.func.slow: PASS setup and hold within 0.002 ns of sign-off
    (and the other eleven level, mode and corner files)

Stage times (s): partition route 331, its two repair rounds 192 and 179;
top placement 108, tree 71, global route 178, detailed route 1,071, repair
rounds 882 and 305.

Not run in this release: ``make test-report`` (each report on a bad input),
which was run on top-23's build folder for the hand-off SDC check only.
