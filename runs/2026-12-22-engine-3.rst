2026-12-22-engine-3: partition placement at 8.47 ns
===================================================

Inputs: commit ``21c6f6c`` (``FifoDepth`` 8), ``make place-engine``. The
outline is 1,368.48 x 684.18 um with the two stack macros face to face at the
north edge around a 60.48 um pin channel, every signal pin on the south edge
and ``clk`` at its middle.

::

    place: 20011 placed cells
    place: slow corner WNS -0.231 ns, TNS -7.234 ns
    Design area 495092 um^2 55% utilization.

The worst path is the pop test, from ``u_build.position_step[4]`` to
``u_build.spare[7]``: 31 logic stages and 14 buffers. The recovery path from
``rst_n`` to the read FIFO, which was the worst at the first placement, has
+0.03 ns after buffering.

Each step below was kept because it moved the worst slack; the cause is given.

============================================================ ===========
Change                                                       WNS (ns)
============================================================ ===========
``repair_design`` only, ripple adders from the default map   -3.05
Booth multipliers and Kogge-Stone adders in synthesis        -2.52
global placement without its kept trial buffers              -1.88
``repair_timing`` after placement                            -0.52
chained rebuffer cells removed, then resized                 -0.42
global placement density 0.75 (``FifoDepth`` 16)             -0.17
repair margin 0.2 ns, outline resized for ``FifoDepth`` 8    -0.231
============================================================ ===========

The target for this stage, within about 5% of the period (-0.42 ns), is met.
Not run: hold repair, the clock tree and the fast corner. The utilization,
counted as cells plus macros over the core, is 54.7% at placement, sized for
about 56% once the tree and hold buffers are in.
