2026-12-24-top-18: clock gates hung higher through the clock wire buffers
==========================================================================

Inputs: ``ef27375`` with one change to the clock-tree stage's gate step
(not committed), in a build folder of its own from the placed top of
release-4; ``make top-finish``. No sign-off run.

Change
------

In top-17 the gate step moved a gate up only through buffers named by the
tree builder, so the gates that hang below the wire buffers of
``repair_clock_nets`` stayed where they were (7 of 51 moved). The trial
version walked up through any buffer on a clock net, read each register's
latency midway between its early and late edge as sign-off does, and where
the net above was at the fanout limit, swapped the gate with the earliest
leaf there whose registers, all ungated, stood more than 0.20 ns ahead of the
mean.

Results
-------

============================================ =============== ===============
Figure (flow's final timing, slow and fast)  top-17          top-18
============================================ =============== ===============
Gates moved at the clock tree                7               11, no swap
Setup, slow                                  +0.098 ns       +0.107 ns
Hold, fast                                   +0.073 ns       +0.079 ns
Spread of the top's ``clk`` registers, slow  1.485 ns        1.335 ns
Delay cells at partition inputs, clock tree  33              53
Hold cells (count, area)                     553, 8,803 um2  664, 10,654 um2
Worst port register, ``clk``, slow           +0.424 ns       +0.487 ns
============================================ =============== ===============

The spread figures come from ``make report-clock-groups`` on each build, top-18
on the flow's own extraction. No swap was made: the nets above the late gates
held no leaf far enough ahead. The gates that moved were the output packer's
FIFO and output gates, read-data gate 7, the BIST request gate and three of
write queue 1's skid gates. Moving read-data gate 7 earlier brought its
registers closer to the buffer macros and further from the partitions, whose
own trees make them capture about 0.9 to 1.5 ns after the top's registers. Hold at
the partitions' read inputs then took 20 more delay cells at the clock tree,
and the repair rounds 111 more hold cells in all. The late read-data registers
are on the side that the read broadcast needs, so the trial is not kept.
