2026-12-22-engine-1 and -2: first synthesis and the FIFO depth
==============================================================

The first synthesis of ``kampar_engine`` ran at the planned ``FifoDepth`` of 16,
with Booth multipliers and Kogge-Stone adders and the delay-oriented ABC
script. The partition's RTL was the first complete version, before commit
``3b8d3ef``.

::

    16135 4.69E+05 cells
    Chip area for module '\kampar_engine': 469438.095200
    3463  1.7E+05   sg13g2_dfrbpq_1

Placed with ``repair_design`` and a first ``repair_timing`` (engine-2), the
partition held 23,371 cells, 4,681 of them buffers, against the estimate of
14,000. The worst path was -0.59 ns.

The specification fixes ``FifoDepth`` within 8 to 32 at the value that brings
the partition nearest 14,000 placed cells. Every allowed depth lies above that
figure, so the depth is 8. At 8 the synthesis gives 15,757 cells with 2,339
flip-flops (1,124 fewer), and the bench's window time is unchanged at 18,959
cycles.

======================= ============ ============ ============
``FifoDepth``           Cells        Flip-flops   Std-cell um2
======================= ============ ============ ============
16 (engine-1)           16,135       3,463        276,900
8 (engine-3)            15,757       2,339        231,400
======================= ============ ============ ============

The cell count stays above the estimate because the pop test needs the Booth
multipliers and parallel-prefix adders to close in one cycle, and placement
adds repair buffers. It is under the ceiling of 28,000. The partition outline
and the four scan chains (584 to 585 flip-flops) follow depth 8.
