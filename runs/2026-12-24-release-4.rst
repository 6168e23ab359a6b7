2026-12-24-release-4: release 1.2, make release from a clean checkout
======================================================================

Inputs: commit ``86e6e6f`` (the partition of release-3, the top's repair
rounds of ``825600d`` and ``58ff3f7``, the trim stage of ``f6c25ef`` and the
top's record of top-16), cloned afresh, with an empty build folder, on 15
cores. ``make release`` ran both levels from RTL to GDS, the partition's
sign-off beside the top's flow, the top's sign-off at the release bars, the
project's reports and the hand-off views. It ended with exit 0 after
106 minutes.

::

    SIGNOFF PASS kampar_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_window_cycles=18959 synth_cells=14730 die_area_um2=9.4674e+05
      core_area_um2=9.156e+05 cell_area_um2=3.1704e+05 wire_length_um=9.0723e+05
      power_mw=13.177 period_ns=8.47 setup_slack_ns=0.20742 hold_slack_ns=0.050039
      timed_endpoints=14524 exceptions=4 excepted_endpoints=0 utilization=0.55655
    SIGNOFF PASS kampar_edt: 31 passed; not applicable: frozen, rebuilt, faults
    figures: bench_window_cycles=18959 synth_cells=9168 die_area_um2=8.1078e+06
      core_area_um2=7.9823e+06 cell_area_um2=3.5823e+05 wire_length_um=3.2001e+06
      power_mw=75.525 period_ns=8.47 setup_slack_ns=0.020598 hold_slack_ns=0.036863
      timed_endpoints=14986 exceptions=6 excepted_endpoints=8 max_delays_ns=4.235

Both records passed against ``runs/signoff.csv``, the partition's goals and
both die-area goals hold, and both reports carry ``release: true`` with
nothing left unrun. The partition's goals check passed
five items (setup +0.207 ns against +0.10 ns, hold +0.050 ns against
+0.03 ns, utilization 55.7% against 55.5 to 56.5%, die area).

The build repeats. The partition's routed database, GDS, netlist, abstract
and views, and the top's databases after placement, clock tree, global
route, the second repair round, the trim and the final stage, with its GDS
and netlist, are byte-identical to those of the top-15 and top-16 build in
another build folder on the same machine. The project's reports give the
same text, and the hand-off ``MANIFEST.sha256`` is the same file as that of
``make handoff`` on the top-16 build. The partition's GDS is ``dfeb3318...``, as in release-3.

Release 1.1 against release 1.2
-------------------------------

================================================ ======================= =======================
Figure                                           Release 1.1 (release-2) Release 1.2 (release-4)
================================================ ======================= =======================
partition setup slack, slow (ns)                 +0.006                  +0.207
partition hold slack, every corner (ns)          +0.033                  +0.050
partition useful-skew registers                  about 140, after        304 in three groups,
                                                 routing, and trial      at the clock tree
                                                 buffers
partition cells at synthesis                     15,755                  14,730
partition cell area, routed (um2)                331,915                 317,041
partition utilization                            56.0%                   55.7%
partition die area (um2)                         967,496                 946,743
partition power, workload (mW)                   13.66                   13.18
top setup slack, slow, functional (ns)           +0.075                  +0.021
top hold slack, every corner and mode (ns)       +0.083                  +0.037
widest ``clk`` port register, slow (ns)          0.493                   0.488
widest ``axi_clk`` port register, slow (ns)      0.007                   0.008
whole block power, workload (mW)                 77.55                   75.53
================================================ ======================= =======================

Top sign-off by mode and corner
-------------------------------

================= ========== ========== ============== ============== ==============
Corner            setup,     hold,      hold, shift    output hold    widest ``clk``
                  func (ns)  func (ns)  (ns)           (ns)           port register
================= ========== ========== ============== ============== ==============
slow              +0.021     +0.212     +0.288         +0.227         0.488 ns
typical           +1.621     +0.136     +0.155         +0.096         0.326 ns
fast              +2.499     +0.077     +0.077         +0.037         0.223 ns
================= ========== ========== ============== ============== ==============

The worst setup path at the slow corner runs from the input ``dist_ready`` to
``u_output_packer.credits[2]``; the worst hold at the fast corner is the
output ``dist_last``, in both modes. The widest ``clk`` port register is
``u_output_packer.read_index[0]``, clocked 0.488 ns before the mean of
2.752 ns; the ``axi_clk`` port registers lie within 0.008 ns of theirs.

The port register bound is 0.5 ns from the mean clock arrival in functional
mode (0.508 ns for ``axi_clk``). Clock slew at the typical corner is
99.6 ps against 150 ps.

Stage times
-----------

=================================== =======
Stage                               Minutes
=================================== =======
partition, synthesis to clock tree  2.8
partition, global route             2.4
partition, detailed route           6.6
partition, two repair rounds        7.0
partition's sign-off                10
top, synthesis to global route      9.0
top, detailed route                 18.7
top, two repair rounds              24.2
top, trim                           4.1
top's sign-off                      13
reports and views                   17
=================================== =======

The partition's sign-off ran beside the top's flow. The top's sign-off took
13 minutes here (DRC 584 s) against 38 minutes in the record run of top-16
(DRC 2,262 s), which ran beside another flow.

Own reports
-----------

``make report`` in the same run, on the sign-off runs' databases:

============================= ==============================================================
Report                        Result
============================= ==============================================================
flat timing, slow             PASS, setup +0.021 ns, on the top's path from ``dist_ready``
flat timing, fast             PASS, hold +0.037 ns, on the top's output ``dist_last``
utilization                   partition 55.7% PASS; top 67.0% recorded
static IR drop, both levels   PASS, VDD 3.341 mV (0.278%), VSS 3.236 mV (0.270%) against
                              36 mV
channels                      PASS; 467 functional nets across the macro rows (326 spine,
                              141 lanes) against the plan's 409
read latency                  PASS, 4 cycles at every engine port in both passes, RTL and
                              routed netlists
window time                   PASS, 18,959 cycles on the RTL and the routed netlists
scan shift                    PASS, every chain of both routed databases, and a cut link
                              fails
============================= ==============================================================

Hand-off views
--------------

``make handoff`` wrote ``build/handoff`` with ``MANIFEST.sha256``::

    07c81fb147777ac688299114d2c378136fb9c238db6406ce7d540a08aee5878a  kampar_edt.gds
    dfeb33181a15ad515eeec855e5fa77dd056ddcf6eefa15c2c8af4c3d56788c5f  kampar_engine.gds
    da5f314af403643dc740bb71c8cbf53242b59c373fdc49c0bc0af813ef7677a0  kampar_edt.lef

Not in this run: ``make test-report``, the stricter antenna reading of
probe-1.
