2026-12-23-latency-1: directed latency test on the routed netlists
==================================================================

Inputs: commit ``d232777``, ``make report-latency``. The gate-level run took
the routed netlists of signoff-1 (``layout/final.v`` of both levels' sign-off
runs) with the kit's standard-cell models and its functional SRAM models, in
functional mode. Verilator 5.046 with 4 build jobs.

Cause
-----

Under Verilator the kit's cell models never clock, because their UDPs take
the delayed nets of ``$setuphold``, which Verilator leaves undriven (a flop of
the kit's model alone kept its reset value). With those nets replaced by the
pins and zero delay everywhere, the bench failed on the netlists::

    ERROR cycle 6568: engine 0: row-pass data for 004 is 8b138c1a8b1c8c16, written 8127802b8133803b
    read_latency engine 0 pass 0 = 3 cycles (largest with contention 3)
    window_cycles 17575
    LATENCY TEST FAIL

A flop could sample the new value of the flop before it in the same edge, so
one stage of the read path was skipped and the bench counted 4,065 errors.

Fix
---

The test's copy of the cell models gives every flop output 0.1 ns, as the scan
shift simulation does. The netlist then matches the RTL in every figure. Both
runs also start every flop and memory word without reset from a random value
(seed 1), and the rerun with the latency limit at 3 cycles fails on all eight
ports at both levels.

=============================== =========== ====================== =======
Figure                          RTL         gate level (signoff-1) Limit
=============================== =========== ====================== =======
read latency, every engine and  4 cycles    4 cycles               4
pass, without contention
largest with contention         5 cycles    5 cycles               none
window time                     18,959      18,959                 28,000
simulation wall time            0.11 s      124 s                  none
build wall time                 6 s         368 s                  none
=============================== =========== ====================== =======

The two gate-level simulations (limit 4 and limit 3) run side by side, so the
whole gate-level test takes about 8 minutes with a build and 2 minutes
without.

Not checked
-----------

The gate-level run has no timing annotation and no unknown values. Verilator
simulates two states, so a flop without reset is tried at one random start
state and never as X. The clock gates use the kit's latch model at gate level
and a behavioral model on the RTL.
