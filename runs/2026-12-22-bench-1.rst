2026-12-22-bench-1: testbench, mutants and the directed latency test
===================================================================

Inputs: commit ``d8ad71a``, ``make ci`` in a fresh clone.

The top's testbench runs fourteen items in ``signoff run --only
lock,design,bench,mutants``: nine runs of the bench plus the clock, reset and
instance checks. Every run passes, and the workload run on the pop-maximizing
window (15,226 pops, 94% of the 16,128 bound) gives the window time.

::

    PASS  bench        14 of 14 items passed, 45 s
    PASS  mutants      2 of 2 items passed, 230 s
    figures: bench_window_cycles=18959

The directed test measures the read latency at every engine's ports::

    read_latency engine 0 pass 0 = 4 cycles (largest with contention 5)
    ...
    read_latency engine 3 pass 1 = 4 cycles (largest with contention 5)
    window_cycles 18959
    LATENCY TEST PASS

Its second run, with the limit lowered to 3 cycles, fails as it must.

The first mutant run (before this commit) caught 25 of 30 in the draw over all
modules, one short of the bar. The survivors were read one by one, and the
bench gained four things that a user of the block relies on: a run in test
mode (a reset synchronizer bypass stuck in reset survived), BIST inputs
toggling at random while ``bist_en`` is low, a write response pending across
an AXI reset (``s_axi_bvalid`` without reset survived), and a stack write as
the last BIST access before a window (a BIST write leaking into functional
port B survived). The same run also showed that the bench judged the distance
stream one edge late at a core reset; the interface now gives the edge count
of reset assertion and release, and the bench follows it.

========================= ================ ================
Draw                      Before           After
========================= ================ ================
all modules (bar 26/30)   25               26
control (bar 14/20)       15               16
========================= ================ ================

A later run of the same check (after commit ``d8ad71a``) left a refill address
bit of the stack stuck at 0 alive: no case refilled the stack from above
address 63. The model now generates a case ``deep`` (rows 0 to 3 pop 99
vertices each) and the bench's cases run includes it; the draw over all
modules then caught 27 of 30 and the control draw 16 of 20.

The remaining survivors are listed in the README with their reasons. Not run:
coverage, gate-level simulation, the engine level's own mutant draw.
