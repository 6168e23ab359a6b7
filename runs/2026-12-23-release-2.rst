2026-12-23-release-2: make release from a clean checkout
========================================================

Inputs: commit ``31884e8`` (release-1's design and flow with top-14's hold
repair on the reset pins and the scan shift report), cloned afresh, with an
empty build folder, on 15 cores. ``make release`` ran both levels from RTL to
GDS, the partition's sign-off beside the top's flow, the top's sign-off at
the release bars, the project's reports and the hand-off views. It ended with
exit 0 after 77 minutes.

::

    SIGNOFF PASS kampar_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_window_cycles=18959 synth_cells=15755 die_area_um2=9.675e+05
      core_area_um2=9.3601e+05 cell_area_um2=3.3192e+05 wire_length_um=9.8966e+05
      power_mw=13.66 period_ns=8.47 setup_slack_ns=0.006215 hold_slack_ns=0.033154
      timed_endpoints=14524 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS kampar_edt: 31 passed; not applicable: frozen, rebuilt, faults
    figures: bench_window_cycles=18959 synth_cells=9168 die_area_um2=8.1078e+06
      core_area_um2=7.9823e+06 cell_area_um2=3.5523e+05 wire_length_um=3.1508e+06
      power_mw=77.553 period_ns=8.47 setup_slack_ns=0.075088 hold_slack_ns=0.08264
      timed_endpoints=14986 exceptions=6 excepted_endpoints=8 max_delays_ns=4.235

Both records passed against ``runs/signoff.csv``, the die-area goals hold,
and both reports carry ``release: true`` with nothing left unrun (signoff
1.6d). The build repeats: the partition's database is byte-identical to
release-1's, and the top's routed database and netlist to top-14's.

Top sign-off by mode and corner
-------------------------------

================= ========== ========== ============== ==============
Corner            setup,     hold,      hold, shift    widest ``clk``
                  func (ns)  func (ns)  (ns)           port register
================= ========== ========== ============== ==============
slow              +0.075     +0.226     +0.251         0.493 ns
typical           +1.934     +0.151     +0.151         0.314 ns
fast              +2.845     +0.083     +0.083         0.219 ns
================= ========== ========== ============== ==============

The port register bound is 0.5 ns from the mean clock arrival in functional
mode. Clock slew at the typical corner is 105.8 ps against 150 ps.

Stage times
-----------

=================================== =======
Stage                               Minutes
=================================== =======
partition, synthesis to clock tree  3.2
partition, global route             2.3
partition, detailed route           7.1
partition, two repair rounds        7.9
top, synthesis to global route      4.3
top, detailed route                 17.3
top, two repair rounds              16.3
top's sign-off, reports, views      about 18
=================================== =======

The partition's sign-off ran beside the top's flow.

Own reports
-----------

``make report`` in the same run, on the sign-off runs' databases:

============================= ==============================================================
Report                        Result
============================= ==============================================================
flat timing, slow             PASS, setup +0.006 ns, inside a partition
flat timing, fast             PASS, hold +0.033 ns, inside a partition
utilization                   partition 56.0% PASS; top 68.0% recorded
static IR drop, both levels   PASS, VDD 3.47 mV (0.29%), VSS 3.09 mV (0.26%) against 36 mV
channels                      PASS; 464 functional nets across the macro rows against the
                              plan's 409
read latency                  PASS, 4 cycles at every engine port in both passes, RTL and
                              routed netlists
window time                   PASS, 18,959 cycles on the RTL and the routed netlists
scan shift                    PASS, every chain of both routed databases (partition 584,
                              585, 585, 585; top 950, 951, 951, 104), and a cut link fails
============================= ==============================================================

The latency log shows ``LATENCY TEST FAIL`` twice: those are the runs with
the limit set to 3 cycles, which must fail.

Hand-off views
--------------

``make handoff`` wrote ``build/handoff`` with ``MANIFEST.sha256``::

    8754ed299cc58020f62ee05c982f2e673784b8b93fbeffaa21a9128e97000f15  kampar_edt.gds
    8170af023f53126f3001b3caca48133ccdaf98708fdabbeba9e71914f4203cd8  kampar_engine.gds
    fdddf40c4b586533a600938f2443d1c7a497d7ddf21583be6abda1b0d671778c  kampar_edt.lef

Not in this run: ``make test-report``. After it, the stricter antenna
reading of probe-1 ran by hand on this run's top GDS (6 threads) and found
the same three gate inputs at the same ratios (200.1, 205.1 and 202.6).
