2026-12-22-top-1: top floorplan, placement and first global route
=================================================================

Inputs: commit ``4eca82e``, ``make top-global-route`` with the partition's
views written by hand from the placed partition (``write_abstract_lef`` on its
power-grid database, ``write_timing_model`` at the slow corner on its placed
database, from an SDC without the port driving cell). These views are
provisional, so every figure below is an estimate, and ``make`` does not yet
rebuild them.

The floorplan follows the plan of record. The outline grew from the planned
3,440 um to 3,487.68 x 2,324.70 um, because the lanes at both ends of the
macro rows were widened from 16 to 40 um: with 16 um lanes the spine ran at
99% of its tracks, and two runs with the same inputs gave 0 and 9 overflowing
grid cells.

::

    die 3487.68 x 2324.70 um, core 3467.52 x 2302.02 um, channels 271.7 um
    spine 1623.84 to 1863.84 um
    detail_place   cells  16775  cell area    307813 um2  utilization  65.8%
    worst slack max 0.448
    global route: 0 overflowing grid cells, 0 in the spine and its mouths

The top's own 16,775 placed cells are 6,143 logic cells, 2,938 flip-flops,
4,002 tie cells, 3,643 repair buffers and 49 clock gates. Synthesis gave 9,159.

Design-review R2 holds at this stage: no overflow in the spine or its mouths.
The margin is thin. The mean use of the spine's grid cells is 90.7%, with 52
at 100%, because about 820 nets cross the macro rows against the plan's 410.
Most of the excess comes from the eight-way read broadcast, which synthesis
builds as one OR tree instead of a partial result per macro row. With the
global-route reserves that speed up detailed routing (Metal2 65%, Metal3 50%)
the same placement overflowed 12,206 times, 915 of them in the spine, so the
first detailed route of the top must use the lighter reserves or a per-row
partial broadcast in the RTL.

The paths between ``clk`` and ``axi_clk``, with the 0.25 ns port skew added
to the uncertainty (a second review's case on unbounded clock skew), were
reported by ``make report-interclock`` on this placement::

    crossing: max clk to axi_clk, 50 endpoints, worst slack 3.951 ns
    crossing: max axi_clk to clk, 4 endpoints, worst slack 3.606 ns
    crossing: min clk to axi_clk, 50 endpoints, worst slack -0.031 ns
    crossing: min axi_clk to clk, 4 endpoints, worst slack 0.567 ns

The hold miss of 31 ps (``event_toggle`` to ``u_axi_regs.event_previous``) is
before any hold repair, with ideal clocks; it is the first item for the
clock-tree stage.

Open at this stage: the buffer macro's Liberty in the platform gives
``A_DOUT`` a maximum capacitance of 6.4e-14 in a picofarad library (the memory
release's own view gives 0.064), which stops the resizer, so those nets are
left untouched and show 512 capacitance violations. The ingest and BIST port
registers sit in the north channel rather than under their pins, since regions
for them made global placement diverge.
