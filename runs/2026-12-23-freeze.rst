2026-12-23-freeze: RTL freeze and outlines
==========================================

The RTL is frozen at commit ``0c6de54``. Its last changes made every
assertion in the tile buffer, bank arbiter, BIST port, output packer and
request queue wait for the first reset, so that gate-level runs from a random
start no longer fire them. Synthesis drops that flag with the assertions, and
the cell statistics before and after are equal. Any later RTL change needs a
reason from a report, a review or a failing test, and its record names it.

Coverage at the freeze, from the sign-off command's coverage check
(``--only lock,design,bench,mutants,coverage``):

============== ========= ========== ==================================
Level          Lines     Branches   Mutants caught
============== ========= ========== ==================================
kampar_edt     98.4%     98.0%      27 of 30, control 16 of 20
kampar_engine  97.8%     97.5%      29 of 30, control 20 of 20 with the
                                    partition's own bench
============== ========= ========== ==================================

Outlines
--------

The outlines below are the goals that join the limits. The partition's
comes from the design area of engine-9 (333,780 um2 of cells and
192,533 um2 of stack macros, 526,313 um2) at the specification's 56%, on a
2:1 die with whole rows and sites and the present margins of 7.68 and
7.56 um. ``make report-utilization`` prints it from the routed database.

================ ========================= ========================= ===========================
Level            Outline now (die, um)     Outline at the goal       Basis
================ ========================= ========================= ===========================
kampar_engine    1,368.48 x 684.18,        1,391.04 x 695.52, core   56.2% of a
                 58.1% (engine-9)          2,866 sites x 180 rows    936,013 um2 core
                                           (1,375.68 x 680.40 um)
kampar_edt       3,487.68 x 2,324.70 (3:2) 3,487.68 x 2,324.70 (3:2) set by the macro rows
================ ========================= ========================= ===========================

The top's width is set by the buffer macro rows and the spine, not by the
partitions, so the larger partition leaves it unchanged. Each channel between
a partition row and its macro row narrows from 271.7 um to
(2,302.02 - 2 x 695.52 - 2 x 191.34 - 7.56) / 2 = 260.4 um, above the
200 um that the floorplan script requires, and the engine rows
(2 x 1,391.04 um and the 20.16 um gap) stay inside the core. The plain
channel between the partitions is set by the floorplan's gap and does not
change.

The present build keeps the 1,368.48 x 684.18 um partition, so the
partition's utilization misses the goal by two points and stands in the
pending list. A trial build at the goal outline (engine-10) came within
3 ps of setup closure, with a clock fanout and two clock slew misses left.
The next pass of the partition takes the outline above.
