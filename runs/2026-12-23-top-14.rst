2026-12-23-top-14: hold repair on the reset pins
==============================================

Inputs: ``62f58d1`` with the change below to ``flow/top/eco.tcl``. The top's
two repair rounds after routing ran again from release-1's routed top
(``make top-finish``, 4 threads, 17 minutes), on the partition's views of
release-1, then the top's whole ``signoff run`` (26 minutes, 15 of them DRC).

Cause
-----

Release-1's top had 4 ps of hold in shift mode at the fast corner::

    hold/shift/fast_1p32V_m40C 0.004206 ns, axi_rst_n to u_axi_reset_sync.stage1$_DFF_P_/D

In shift mode (``test_mode`` at 1) the reset pins are inputs in step with the
tester's clock, with a minimum input delay of 0 at the register nearest the
mean clock arrival and a hold check to their synchronizers' first stages.
The functional constraints give the reset pins no input delay and remove
their hold check, since the first stage may go metastable there. The repair
stages time the functional constraints with the scan controls free, so they
never saw the path: ``u_axi_reset_sync.stage1`` is clocked 0.12 ns after
``u_axi_regs.event_armed``, the reference register, and the pin reaches it
through one input buffer.

Fix
---

Before its hold repair, each repair round now sets the shift mode's minimum
input delay on ``rst_n`` and ``axi_rst_n`` and takes the hold exception off,
and puts it back after. In round 1 the path to
``u_axi_reset_sync.stage1`` went from +0.01 to +0.25 ns (flow's extraction,
fast), and ``u_core_reset_sync.stage1`` stayed at +0.32 ns. The maximum delay
of 4.235 ns from the reset pins, the timing exception that the functional
mode keeps, still holds.

============================== ============ ============
Figure (sign-off)              release-1    top-14
============================== ============ ============
setup, func, slow              +0.075       +0.075
hold, func, fast               +0.083       +0.083
hold, shift, fast              +0.004       +0.083
hold, shift, typical           +0.049       +0.151
cell area (um2)                355,216      355,232
power (mW)                     77.55        77.55
verdict                        SIGNOFF PASS SIGNOFF PASS
============================== ============ ============

Both repair rounds routed with 0 markers and left 0 antenna nets. Round 2
started at +0.002 ns of functional hold at the fast corner after round 1's
routing and ended at +0.081 ns, as in top-13. The top's rows in
``runs/signoff.csv`` now hold top-14's figures.

Not run here: the partition (unchanged), ``make report`` and the hand-off
views; release-2 runs them from a clean checkout.
