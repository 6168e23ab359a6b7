2026-12-24-top-21: near-limit drivers buffered, the top's new record
======================================================================

Inputs: commit ``fe7e9ae`` in a build folder with top-19's routed database
(``make top-finish``: both repair rounds and the finish ran), then ``signoff
run --record`` with the partition's sign-off of release-4 beside it, and
``make report-correlation``, ``make report-clock-groups`` and ``make
report-antenna`` on the result.

Flow
----

The first round gave 9 drivers without a stronger size a buffer beside them
(8 buffer macro outputs, ``A_DOUT[19]`` of ``u_bank0_odd`` among them), the
second round one more. The rest followed top-19: the first round put 25 port
leaves later and took 57 delay cells at partition inputs and 41 hold buffers,
the second 3, 3 and 10. Neither round's shift-mode pass added a cell, and the
finish stage found no delay cell on a functional path under 0.1 ns of setup.

============================== ========== ========== ==========
Figure                         Before     Round 1    Round 2
============================== ========== ========== ==========
setup WNS, slow (ns)           -0.916     +0.019     +0.157
hold WNS, slow (ns)            -0.185     +0.188     +0.194
hold WNS, typical (ns)         -0.190     +0.139     +0.134
hold WNS, fast (ns)            -0.206     -0.008     +0.078
slew, capacitance violations   2, 4       0, 0       0, 0
hold cells (count)             320        540        553
hold cell area (um2)           5,175      8,655      8,862
router markers                            0          0
============================== ========== ========== ==========

Flow's final timing, functional mode: setup +0.157 ns slow, hold +0.077 ns
fast. The top's own cells: 19,444, 362,564 um2; 239 diodes.

Reports
-------

- ``make report-correlation``: every listed endpoint within 0.0088 ns of
  sign-off (top, both modes) and 0.0003 ns (partition); PASS.
- ``make report-clock-groups``: every port register within 0.215 ns (slow),
  0.155 ns (typical) and 0.128 ns (fast) of its clock's mean; PASS. The
  spread of the ``clk`` registers is 1.342 ns at the slow corner.
- ``make report-antenna`` (stricter reading, 677 s on 4 threads): no gate
  input at or over 200; PASS.

Sign-off
--------

``signoff run --record`` (8 jobs, 35 minutes, DRC 2,070 s of it)::

    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_window_cycles=18959 synth_cells=9168 die_area_um2=8.1078e+06 core_area_um2=7.9823e+06 cell_area_um2=3.6256e+05 wire_length_um=3.2035e+06 power_mw=76.405 period_ns=8.47 setup_slack_ns=0.15678 hold_slack_ns=0.08138 timed_endpoints=14986 exceptions=6 excepted_endpoints=8 max_delays_ns=4.235
    SIGNOFF PASS kampar_edt: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``lock`` had nothing to compare in this build folder's checkout. The goals
check held setup against +0.10 ns, hold against +0.03 ns, the die area and
the window time. The top's rows of ``runs/signoff.csv`` are this run's.

============================================ =========== =========== ==================
Figure                                       Slow        Typical     Fast
============================================ =========== =========== ==================
setup slack, functional (ns)                 +0.157      +1.677      +2.493
hold slack, functional (ns)                  +0.194      +0.134      +0.081
setup slack, shift (ns)                      +22.951     +25.743     +27.353
hold slack, shift (ns)                       +0.296      +0.163      +0.081
port skew, ``clk``, functional (ns)          0.215       0.155       0.128
port skew, ``axi_clk``, functional (ns)      0.007       0.006       0.006
port skew, ``clk``, shift (ns)               0.840       0.542
clock slew (ps)                                          126.5
============================================ =========== =========== ==================

The worst setup path is ``u_tile_buffer.row_returned[4]`` to
``u_output_packer.fifo_data[16]`` (+0.157 ns), a read-return path; the
``dist_ready`` paths are no longer among the worst. The worst hold is
``bist_buffer_data[19]`` into ``u_engine2/bist_din[19]`` (+0.081 ns, fast).
The widest ``clk`` port register is ``bist_buffer_data[37]`` at the slow
corner, 0.215 ns after the mean (bound 0.5 ns, this release's goal 0.40 ns).
Power is 76.41 mW (75.53 mW in release-4), of which the top's clock network
draws 5.32 mW.

Not run: the partition was not rebuilt, and ``make report`` and ``make
handoff`` were not run as a whole on this build; the release run does both.
