2026-12-23-release-1: make release from a clean checkout
========================================================

Inputs: commit ``e53d431``, cloned afresh, with an empty build folder, on
15 cores. ``make release`` is ``make signoff`` with the release bars
(``signoff run --release``, nothing may be open): both levels from RTL to GDS,
the partition's sign-off beside the top's flow, the top's sign-off, the
project's reports and the hand-off views. It ended with exit 0 after 80
minutes.

::

    SIGNOFF PASS kampar_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_window_cycles=18959 synth_cells=15755 die_area_um2=9.675e+05
      core_area_um2=9.3601e+05 cell_area_um2=3.3192e+05 wire_length_um=9.8966e+05
      power_mw=13.66 period_ns=8.47 setup_slack_ns=0.006215 hold_slack_ns=0.033154
      timed_endpoints=14524 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS kampar_edt: 31 passed; not applicable: frozen, rebuilt, faults
    figures: bench_window_cycles=18959 synth_cells=9168 die_area_um2=8.1078e+06
      core_area_um2=7.9823e+06 cell_area_um2=3.5522e+05 wire_length_um=3.1507e+06
      power_mw=77.554 period_ns=8.47 setup_slack_ns=0.074595 hold_slack_ns=0.004206
      timed_endpoints=14986 exceptions=6 excepted_endpoints=8 max_delays_ns=4.235

Both records passed against ``runs/signoff.csv``, and the die-area goals hold
(967,496 against 967,500 um2, 8,107,810 against 8,108,000 um2). The build
repeats: the partition's netlist and the top's routed database are
byte-identical to those of engine-18 and top-13, and the top's GDS differs
only in its time stamp.

Stage times
-----------

=================================== =======
Stage                               Minutes
=================================== =======
partition, synthesis to clock tree  2.6
partition, global route             2.0
partition, detailed route           6.9
partition, two repair rounds        8.3
top, synthesis to global route      5.0
top, detailed route                 18.2
top, two repair rounds              16.6
top's sign-off, reports, views      about 20
=================================== =======

The partition's sign-off ran beside the top's flow.

Own reports
-----------

``make report`` in the same run, on the sign-off runs' databases:

============================= ==============================================================
Report                        Result
============================= ==============================================================
flat timing, slow             PASS, setup +0.006 ns, inside ``u_engine0/u_build``
flat timing, fast             PASS, hold +0.033 ns, inside ``u_engine0``
clock arrival                 ``clk`` 2.00 to 4.71 ns slow, 0.83 to 2.02 ns fast (report only)
utilization                   partition 56.0% PASS; top 68.0% recorded
static IR drop, both levels   PASS, VDD 3.47 mV (0.29%), VSS 3.09 mV (0.26%) against 36 mV
channels                      PASS; 464 functional nets across the macro rows (318 spine,
                              146 end lanes) against the plan's 409
read latency                  PASS, 4 cycles at every engine port in both passes, RTL and
                              routed netlists
window time                   PASS, 18,959 cycles on the RTL and the routed netlists
============================= ==============================================================

Hand-off views
--------------

``make handoff`` wrote ``build/handoff``: both levels' GDS, LEF (the
partition's with pin antenna areas), Liberty per corner (each in a session of
its own), the scan-inserted netlists, SPEF per corner and SDC per mode, with
``MANIFEST.sha256``::

    255e8c8b6795d1b548f35af793fdfe43d25cc71f4ef1d91dc56e7494a93731da  kampar_edt.gds
    58f04e24ec7ad76eb988f8f2d71e86feb1c414547096c3d66755b5574292f4d0  kampar_engine.gds
    fdddf40c4b586533a600938f2443d1c7a497d7ddf21583be6abda1b0d671778c  kampar_edt.lef

Not in this run: the scan shift simulations (``make test-scan-engine`` runs in
CI on the placed partition; ``make test-scan-top`` last ran on top-1), and
``make test-report``.
