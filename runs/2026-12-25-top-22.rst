2026-12-25-top-22: the top on the reset crossing RTL, two antenna misses
========================================================================

Inputs: commit ``d289027`` in an empty build folder on this machine: ``make
views-engine`` (the partition, unchanged since release 1.2), ``make
top-finish`` and ``signoff run signoff/kampar_edt.toml --record``, stopped
after its antenna check had failed and before DRC. The partition's flow gave
release 1.2's figures again (setup +0.207 ns slow, hold +0.050 ns fast), and
its own sign-off passed (SIGNOFF PASS, 30 checks, figures equal to its rows
of ``runs/signoff.csv``).

The RTL change moved the placement of the top. The two repair rounds after
routing reached setup +0.157 ns and hold +0.070 ns (fast) with 663 hold
cells, and every sign-off check that had run passed except ``antenna``::

    FAIL  antenna      0 of 1 items passed, 128 s
          fail nets: 2 nets break an antenna rule: _02891_ on Metal3 at _08173_/A1
          (ratio 322.63, at most 200.00), net11652 on Metal2 at eco3_antenna_215384/A
          (ratio 402.52, at most 200.00)

The flow's own check after the second round had found the same two nets
(``antenna violations (nets) 1 -> 2``) and finished anyway.

Cause. ``net11652`` is a reset net of the output packer. Its driver sits at
y = 1,381 um beside most of its flops, and two flops (``issue_count[6]``,
``[7]``) lie 420 um south. The first round split those two behind a buffer
(``eco3_antenna_2``, placed as ``eco3_antenna_215384``), whose input then
ended the 420 um wire, routed on Metal2. Every later round took it as the
only load near the pin and put a diode beside it, five in all, but the
router joined the diodes through Metal3, so at Metal2 the gate saw no
diffusion (required ratio 200, then 699,408 at Metal3). ``_02891_`` first
broke the rule in the last reroute of the last round, with no round left.

Fix (``e5c4733``). A pin over the rule that already has a diode within
30 um gets repeaters on the line from its driver, one for each 150 of ratio
beyond the first, and the rounds go from three to five. The flow still ends
without failing when a violation remains; sign-off's check is the gate.
Run top-23 follows from the first repair round.
