2026-12-25-top-23: the top with repeaters for antennas, signed off
==================================================================

Inputs: commit ``e5c4733`` in the build folder of top-22, from the first
repair round after routing (``make top-finish``, both rounds and the finish
rerun), then ``signoff run signoff/kampar_edt.toml --record`` (8 jobs) with
the partition's sign-off of top-22 beside it, ``make handoff`` and ``make
report`` with the hand-off stage of ``42c7490``.

Flow
----

The first round's second antenna pass found ``eco3_antenna_215384/A`` with
a diode beside it and put two repeaters on the line to its driver::

    eco: 2 repeaters before eco3_antenna_215384/A, a diode beside it left a ratio of 390.2

Both rounds then ended with no antenna violation.

============================== ========== ========== ==========
Figure                         Before     Round 1    Round 2
============================== ========== ========== ==========
setup WNS, slow (ns)           -0.532     +0.178     +0.179
hold WNS, slow (ns)            -0.001     +0.247     +0.246
hold WNS, typical (ns)         -0.115     +0.155     +0.154
hold WNS, fast (ns)            -0.199     +0.061     +0.070
slew, capacitance violations   1, 9       0, 0       0, 0
antenna violations (nets)      2          0          0
hold cells (count)             542        659        663
hold cell area (um2)           8,825      10,709     10,774
router markers                            0          0
============================== ========== ========== ==========

The finish stage found no delay cell on a functional path under 0.1 ns of
setup. The top's own cells: 19,502, 363,800 um2, with 260 diodes and 2
repeaters.

Sign-off
--------

::

    PASS  antenna      ...
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_window_cycles=18959 synth_cells=9239 die_area_um2=8.1078e+06 core_area_um2=7.9823e+06 cell_area_um2=3.638e+05 wire_length_um=3.1808e+06 power_mw=76.493 period_ns=8.47 setup_slack_ns=0.17929 hold_slack_ns=0.069836 timed_endpoints=14912 exceptions=6 excepted_endpoints=8 max_delays_ns=4.235
    SIGNOFF PASS kampar_edt: 30 passed; not applicable: frozen, rebuilt, faults, record

============== ================ ================ ================
Mode, check    slow             typical          fast
============== ================ ================ ================
func setup     +0.179           +1.758           +2.604
func hold      +0.246           +0.154           +0.070
shift setup    +22.718          +25.514          +27.116
shift hold     +0.282           +0.154           +0.070
============== ================ ================ ================

The worst setup path is ``ingest_valid`` to ``u_bank3_odd`` ``A_DIN[34]``.
``clk`` port skew 0.284 / 0.157 / 0.090 ns (slow, typical, fast,
``bist_buffer_macro[2]``); ``axi_clk`` 0.163 / 0.103 / 0.071 ns, on the flop
behind the AXI reset synchronizer, which ends scan chain 19. Clock slew
112 ps. Power 76.49 mW, 5.39 mW of it in the clock. Recovery at the slow
corner +1.923 ns and removal +1.491 ns, both from the core synchronizer.

Reports
-------

- ``make report-correlation``: every listed endpoint within 0.0007 ns of
  sign-off; PASS.
- ``make report-clock-groups``: every port register within 0.40 ns of its
  clock's mean; the ``clk`` registers spread 1.468 ns at the slow corner
  (-0.830 to +0.637 ns from the mean); PASS.
- ``make report-antenna`` (stricter reading): no gate input at or over 200;
  PASS.
- Flat timing: setup +0.179 ns slow (the top's path), hold +0.050 ns fast
  (a partition path, equal to the partition's own); PASS. IR drop VDD 0.28%,
  VSS 0.27%; channels, utilization, latency on the RTL and routed netlists and
  scan shift of both databases pass.
- ``make handoff`` wrote the twelve SDC files (``kampar_edt.gds``
  ``ffa50a44...``, ``kampar_engine.gds`` ``dfeb3318...``, the partition's
  GDS of release 1.2). ``make report-handoff-sdc`` read each alone and gave
  sign-off's worst setup and hold to 0.0000 ns in all twelve; PASS.

Cell Liberty revision
---------------------

Sign-off and the flow read the cell Liberty of the flow scripts' platform
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3). The kit's own
``libs.ref`` Liberty is revision 0.1.4. The hand-off constraints of the
functional mode, read in a plain timer session with the 0.1.4 cell Liberty,
the hand-off netlists and parasitics, give (hand-off, sign-off, difference,
worst endpoint)::

    kampar_engine slow  setup  -0.0579  0.2074  -0.2653  u_build.position_step[1]$_DFFE_PN0P_/D
    kampar_engine fast  hold    0.0221  0.0500  -0.0279  u_write_fifo.entry[239]$_DFF_PN0_/D
    kampar_edt    slow  setup   0.0787  0.1793  -0.1006  u_tile_buffer.u_bank3_odd.u_macro/A_DIN[34]
    kampar_edt    fast  hold    0.0399  0.0698  -0.0299  u_axi_regs.window_cycles[22]$_DFFE_PN0P_/D

The top's figures keep the partition's views of revision 0.1.3. The block
is closed on revision 0.1.3 only; this is listed as a weakness.
