2026-12-23-engine-11 to engine-18: the partition at its frozen outline
=====================================================================

Inputs: the committed flow with the partition's die at the RTL freeze's
outline (1,391.04 x 695.52 um, core 2,866 sites x 180 rows), ``make
views-engine`` on 8 threads and ``signoff run signoff/kampar_engine.toml -j
8``. Each run changed one thing found in the one before it.

================ ============================================ ============ ============ ==============
Run              Change                                       Before ECO   Sign-off     Other misses
================ ============================================ ============ ============ ==============
engine-10        trial of the outline (earlier record)        -0.072       -0.002       fanout 16,
                                                                                        clock slew
engine-11        wire resistance from the extraction rules    -0.264       not run      ECO crashed
engine-12        resistance as before, fanout split, ECO fix  -0.138       -0.053 (8)   clock slew
engine-13        leaf buffers sg13g2_buf_8, two skew rounds   -0.138       -0.023 (6)   none of its own
engine-14        skew margin 0.1 ns, three rounds             -0.112       -0.013 (2)   none
engine-15        sizing again after the skew                  -0.112       -0.019 [1]_  not run
engine-16        a second ECO round on the first one's route  -0.019 [2]_  -0.009 [1]_  not run
engine-17        pin swaps in that sizing                     -0.112       stopped      see below
engine-18        setup margin 0.2 ns at the clock tree stage, -0.265       **+0.006**   none
                 trim buffers after the skew (``a4ad7c7``)
================ ============================================ ============ ============ ==============

Setup slacks in ns at the slow corner, failing endpoints in brackets.

.. [1] The flow's own figure at the finishing stage, on the same extraction.
.. [2] Before the second round.

Resistance (engine-11). The platform's estimate gives 2.5 ohm/um on Metal2
and 1.5 on Metal3, where the kit's extraction rules give 0.44 on Metal2 to
Metal5. With the rules' value the placement and clock-tree repairs saw less
delay and did less, and the routed database came out 0.19 ns worse before the
ECO than engine-10. The change was taken back. A comparison of the global
route's estimate with the extraction on engine-12, over the 307 nets longer
than 300 um, gave the same mean wire delay (0.035 ns) and a mean driver slew
7% higher at global route (0.587 against 0.548 ns). The difference lies in a
few long nets of repair buffers, 0.05 to 0.11 ns slower at global route, and
in the gate delays that follow their slew, not in the layers' resistance.

ECO crash (engine-11). The useful-skew step read slacks while it walked the
path ends of ``find_timing_paths``; a slack query starts a new search that
frees them, and OpenROAD stopped on an assertion. The endpoints are now taken
into a list first, as are the drivers of the weak-driver step.

Fanout and clock slew (engine-12, engine-13). The gated clock of the write
FIFO got a root buffer with 16 branches; the clock-tree stage now splits such
a buffer into two on the same input net. The leaf buffers that take the sinks
hung on trunk buffers were ``sg13g2_buf_2``, and one drove two registers
190 um apart at 265 ps of slew at the typical corner. They are now
``sg13g2_buf_8``, and the clocks check passes from engine-13 on.

::

    fail slew/func/typ_1p20V_25C: 265.53 ps (at most 150),
      u_build.slot_orient[9]$_DFFE_PN0P_/CLK; 2 of 2339 pins over   (engine-12)
    PASS  clocks       10 of 10 items passed                         (engine-14)

Setup (engine-13 to engine-18). Every remaining miss is in the build loop,
``u_build.position_step[1]`` to ``position_step[3]``, ``refill_address`` and
``spare``, about 40 gates of the pop test with small wires. Sizing after
routing stops at about -0.007 ns because several gates on the path come in one
size only. Useful skew moves the rest, but each routing of the ECO gives back
20 to 30 ps of what the estimate showed, and ``position_step[3]`` cannot take
a whole skew step: after engine-16 it was 9 ps short at its input with 94 ps at
its output, and a clock buffer of any size from ``sg13g2_buf_1`` to
``sg13g2_buf_16`` delays it by 76 to 104 ps. Engine-17 let the sizing swap
gate inputs; the estimate fell to -0.173 ns because swapped nets lose their
extracted parasitics, and the run was stopped.

Engine-14's whole run failed only on slack and on the record, whose area
figures were written for the old outline:

::

    fail setup/func/slow_1p08V_125C: -0.01272 ns (at least 0),
      u_build.position_step[1]$_DFFE_PN0P_/Q to refill_address[0]$_DFFE_PN0N_/D;
      2 of 4877 endpoints miss, by 0.02414 ns in all
    fail die_area_um2: 9.675e+05, recorded as 9.3629e+05
    SIGNOFF FAIL kampar_engine (not signed off): 28 passed; failed: slack, record

Engine-13's run also failed the bench, coverage, mutants, gate-level and
power checks, because the top's RTL then put a kit buffer in
``kampar_keep_buffer``, which the partition's bench could not build. That was
mended in the top's synthesis (commit ``6fb1efa``).

Utilization at the outline is 56.1% (cell area 332,850 um2 of engine-12 with
the two stack macros over a core of 936,010 um2), and the die area is
967,496 um2 against the goal of 967,500.

Engine-18 moved the sizing margin at the clock-tree stage from 0.1 to 0.2 ns.
The routed database came out worse before the repair (-0.265 ns) but with
more registers that could take skew: the first round ended at +0.096 ns on
its estimate and the second at +0.006 ns after routing. The trim step found
nothing to do. Its whole run, once plain and once with ``--record``:

::

    figures: ... die_area_um2=9.675e+05 core_area_um2=9.3601e+05 cell_area_um2=3.3192e+05
      wire_length_um=9.8966e+05 power_mw=13.66 period_ns=8.47 setup_slack_ns=0.006215
      hold_slack_ns=0.033154 timed_endpoints=14524
    SIGNOFF FAIL kampar_engine (not signed off): 29 passed; failed: record
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kampar_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``flow/report/utilization.tcl`` on the same database:
``utilization kampar_engine: PASS 56.0%, the plan's 56%`` (cells 331,915 um2
and the two stack macros over a core of 936,013 um2).

The margin is 6 ps, so the partition signs off but with no room: the build
loop is held by about 140 skewed registers, and a rerun from any earlier stage
can land on either side of zero. The three earlier runs of this record each
came within 25 ps.
