2026-12-23-engine-7: leaf buffers for sinks on the trunk
=======================================================

Inputs: as engine-6, with the clock tree step changed and the partition
rebuilt from the clock tree with ``make views-engine``. No sign-off run.

The port-skew miss of engine-6 came from six sinks that the tree builder had
hung on level-5 trunk buffers (``clkbuf_5_*``), beside the buffers of the next
level. They were clocked at 1.10 to 1.13 ns (slow corner, derated), where the
leaves start at 1.22 ns and the registers behind clock gates end at 2.03 ns.
After the tree, every group of sinks that shares a net with clock buffers now
gets a leaf buffer (``sg13g2_buf_2``) of its own:

::

    cts: 1 sinks of clkbuf_5_11_0_clk moved to clkbuf_sinks_0
    cts: 1 sinks of clkbuf_5_16_0_clk moved to clkbuf_sinks_1
    ...
    cts: 1 sinks of clkbuf_5_30_0_clk moved to clkbuf_sinks_5

======================= ========== ========== ========== ==============
Stage                   Setup WNS  Setup TNS  Hold WNS   As engine-6
======================= ========== ========== ========== ==============
clock tree              -0.097     -2.24      +0.031     -0.097
global route            -0.640     -187.7     +0.034     -0.645
routed                  -0.078     -1.36      +0.030     -0.144
repaired and routed     -0.350     -7.21      +0.032     -0.123
======================= ========== ========== ========== ==============

The routed database was 0.066 ns better than engine-6, and sizing after
routing brought the clock group to -0.03 ns. The repaired database was still
worse, by a recovery miss on the reset. The repair after routing began with
``repair_design``, which found two nets over the kit's fanout limit of 8
(``rst_n`` with 3 loads and 7 antenna diodes, ``net2095`` with 8 loads and 2
diodes). Sign-off sets diodes aside, so neither was a miss. The repair sees
no wire on the nets it creates, so it chose an ``sg13g2_buf_1`` for
``rst_n``, which then drove 0.12 pF at 0.74 ns slew:

::

    3.50    5.19 ^ input external delay
    0.72    6.14 ^ fanout9500/X (sg13g2_buf_1)
    ...
    9.37   data arrival time
    -0.35   slack (VIOLATED)   u_fill.ahead[2]$_DFFE_PN0P_ recovery

The slew and capacitance report before that repair listed no violator, so
``repair_design`` is taken out of the repair after routing (engine-8). A
second ``repair_design`` after the timing repair at global route was tried
first and changed nothing, which showed that the diodes, inserted after it,
were the cause.

Stage times on 8 threads: clock tree 58 s, global route 120 s, detailed
route 465 s, extraction and repair 186 s, final database 14 s. Design area
525,784 um2 at global route (58% of the core).
