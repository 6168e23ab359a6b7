2026-12-23-engine-10: trial at the frozen outline
=================================================

Inputs: commit ``12c42aa`` in a separate checkout and build folder, with the
partition's die in ``flow/engine/floorplan.tcl`` set to the goal outline of
the RTL freeze (1,391.04 x 695.52 um, core 2,866 sites x 180 rows). That edit
was not committed. ``make views-engine`` from an empty build, then ``signoff
run signoff/kampar_engine.toml -j 8``.

============================ ========== ========== ==========
Figure                       engine-9   engine-10
============================ ========== ========== ==========
utilization (flow)           58%        56%
setup WNS before the ECO     -0.078     -0.072
setup WNS, sign-off          +0.031     -0.002
hold WNS, sign-off           +0.032     +0.030
cell area (um2)              333,777    332,130
============================ ========== ========== ==========

::

    fail setup/func/slow_1p08V_125C: -0.002473 ns (at least 0),
      u_build.position_step[1]$_DFFE_PN0P_/Q to refill_address[7]$_DFFE_PN0N_/D
    fail fanout/func/slow_1p08V_125C: 1 pins over;
      worst clkbuf_0_u_write_fifo.output_clock/X 16 (at most 8)
    fail slew/func/typ_1p20V_25C: 254.81 ps (at most 150),
      u_build.slot_orient[9]$_DFFE_PN0P_/CLK; 2 of 2339 pins over
    SIGNOFF FAIL kampar_engine (not signed off): 25 passed; failed: slack,
      clocks, electrical, record

The larger outline routes and times within 3 ps of closure, so the 56% goal
is within reach of the present flow. The fanout miss comes from the clock
tree: the builder gave the write FIFO's gated clock (80 sinks, depth 2) a
root buffer with 16 loads, where engine-9's tree stayed within 8. The two
slow clock pins at the typical corner were not analysed. Record fails only
because the outline differs from the recorded one. The top was not rebuilt
on this outline.

Stage times on 8 threads: flow to views 22 min, sign-off run 9 min 27 s.
