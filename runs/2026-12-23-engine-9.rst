2026-12-23-engine-9: buffers for weak drivers and useful skew after routing
==========================================================================

Inputs: as engine-8, with two steps added to the repair after routing. The
routed database is still engine-7's. Then ``signoff run
signoff/kampar_engine.toml -j 8``, once plain and once with ``--record``.

The repair now works in this order on the extracted parasitics:

1. Every driver on a failing path whose output slew is over 0.5 ns gets an
   ``sg13g2_buf_4`` beside it. Three were found: ``_24345_/Y`` (the
   ``sg13g2_xnor2_1`` of engine-8, 0.93 ns), ``fanout2154/X`` (0.80 ns) and
   ``fanout2155/X`` (0.91 ns).
2. Sizing, as in engine-8 (16 cells sized up).
3. Every register within 0.05 ns of missing setup, whose own paths out and
   hold in each have more than 0.2 ns to spare, is clocked through an
   ``sg13g2_buf_2`` of its own, about 0.1 ns later. 35 registers qualified:
   22 bits of ``u_build.spare``, 12 of the ``pixel_*`` registers and one of
   ``u_build.slot_height``. The spare entry had 0.35 ns of slack out and
   0.35 ns of hold.
4. Hold repair with a 0.03 ns margin, which added nothing.

The steps were added one run at a time. Each row is routed and extracted.

============================================ ========== ========== ==========
Repair after routing                         Setup WNS  Setup TNS  Hold WNS
============================================ ========== ========== ==========
sizing (engine-8)                            -0.026     -0.070     +0.032
weak drivers buffered, sizing                -0.019     -0.058     +0.032
and skew for the 10 registers that missed    -0.012     -0.055     +0.032
and skew with the 0.05 ns margin (35)        +0.031     0          +0.032
============================================ ========== ========== ==========

Each reroute moves the build loop's endpoints by a few tens of picoseconds,
so skewing only the registers that missed before routing left others just
short. The 0.05 ns margin covers that change.

::

    PASS  electrical   19 of 19 items passed, 175 s
    PASS  clocks       10 of 10 items passed, 233 s
    figures: ... cell_area_um2=3.3378e+05 wire_length_um=9.9519e+05
      power_mw=13.693 period_ns=8.47 setup_slack_ns=0.030807 hold_slack_ns=0.032177
    SIGNOFF FAIL kampar_engine (not signed off): 27 passed; failed: slack;
      open: record

Slack failed only on its pending row, which had nothing left to cover and
was removed. A second whole run with ``--record`` wrote the partition's 13
figures to ``runs/signoff.csv`` and failed only on the record row of the
pending list, which was then removed. A third whole run, on the same GDS and
RTL, gave:

::

    SIGNOFF PASS kampar_engine: 29 passed; not applicable: frozen, rebuilt,
      levels, goals, faults

The worst setup paths are still the pop decision from
``u_build.position_step[1]``, now at +0.03 ns. The build loop stays spread
over about 850 um (engine-6), so the margin is thin and depends on the route.
The design area is 526,310 um2, 58% of the core, where the specification
asks for 56%.

Stage times on 8 threads: repair and reroute 175 s, final database 14 s.
The sign-off runs took 9 min 10 s, 9 min 23 s (with ``--record``) and
10 min 6 s.
