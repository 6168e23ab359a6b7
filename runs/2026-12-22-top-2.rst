2026-12-22-top-2: top placement on the routed partition's views
================================================================

Inputs: commit ``e5b0ddc``, ``make top-global-route top-timing
report-interclock``. The partition's abstract and slow timing view now come
from its routed database (engine-4) instead of the hand-written provisional
views of top-1, and the kit copy takes the buffer macro's Liberty from the
memory release.

::

    detail_place   cells  16724  cell area    306831 um2  utilization  65.8%
    worst slack max 0.123
    tns max 0.000
    global route: 0 overflowing grid cells, 0 in the spine and its mouths

The 512 capacitance violations of top-1 on the buffer macros' ``A_DOUT`` nets
are gone: they came from the platform's Liberty, whose limit of 6.4e-14 in a
picofarad library is a thousand times smaller than the release's 0.064 pF,
and the resizer is no longer kept off those nets. Three slew violations of up
to 30 ps remain on ``A_DIN`` pins of ``u_bank0_odd``, for the timing repair
after the clock tree.

=============================== ========== ==========
Figure                          top-1      top-2
=============================== ========== ==========
setup WNS, slow (ns)            +0.448     +0.123
capacitance violations          512        0
slew violations                 5          3
overflow, spine                 0          0
=============================== ========== ==========

The setup slack is smaller because the routed partition's view has a
clock-to-output of 1.64 ns at its ports where the provisional view, from the
placed partition with ideal clocks, had less.

::

    crossing: max clk to axi_clk, 50 endpoints, worst slack 3.698 ns
    crossing: max axi_clk to clk, 4 endpoints, worst slack 3.372 ns
    crossing: min clk to axi_clk, 50 endpoints, worst slack -0.034 ns
    crossing: min axi_clk to clk, 4 endpoints, worst slack 0.561 ns

The fast-corner session reads the partition's slow view, since no crossing
path enters a partition; the 34 ps hold miss is before any hold repair. Not
run at the top: clock tree, routing, extraction, hold repair.
