2026-12-23-top-3: first clock tree and route of the top
========================================================

Inputs: commit ``e843b42`` with the uncommitted changes of the working tree
(the top's clock tree, routing and finishing scripts, the sign-off
configuration), ``make top-route``. The partition's views are its build of
01:58, before its release 3, copied into
``build/kampar_edt/engine_views`` before the top's floorplan::

    e3d4d373bd68fe285d948e2b706c9fb928d4b594aa1d6cf23de67a953ba4f0f6  kampar_engine.lef
    8a057d6b3e95161a2e1402f50415c7dbfb5e2624e4c77e1df48a0cb120d7a96d  kampar_engine_slow.lib
    63fcfa0150a15651e177fdb602a65c518b364c4fba679cb53c965d560bbf14c3  kampar_engine_typ.lib
    b517066c42aea6be87ddd1c3c1b4717a0a480d9362a5da0391ecdf582bccf1a0  kampar_engine_fast.lib
    3f57bb0fdf9b8858f1ca22a3e33085a126224c8fd102a2fd8026448f288ff77c  6_final.gds

The run routed the top, but its database was not finished. The RTL of five
top-level modules changed at 03:03 and the partition released new views at
03:50 while the detailed route ran, so the top was rebuilt from synthesis in
run top-4. Its figures are kept for the causes found on the way.

Clock tree
----------

The first tree balanced the partitions' clock pins against the insertion
delay of their timing views (0.86 to 1.74 ns in the slow view). The builder
did that with chains of delay buffers ahead of the whole register tree,
spread over the die::

    clk  min 1.380 ns at u_tile_buffer.u_bank0_odd.u_macro/A_CLK
         max 5.127 ns at u_bank_arbiter.gen_queue[2].u_write_queue.head_data[3]/CLK
    skew 3.747 ns

At placement this still met setup in functional mode (worst -0.111 ns, on
``bist_en``). At global route the read broadcast failed by 2.1 ns: the
read-data register that launches ``u_engine2/rd_data[27]`` was clocked at
6.77 ns and the partition's pin at 1.95 ns, 0.44 and 0.63 ns of it wire delay
inside the delay chains. The tree is now built with ``-no_insertion_delay``.
The partitions' flops then capture after the read-data registers, the
direction that the read path needs, and the top's registers lie between
2.35 and 3.75 ns.

The BIST port's registers were placed in the north channel and its
half-period input paths from the north-west pins failed by up to 1.34 ns
after the tree (``bist_en`` to ``engine_bist_en``). The cells of every BIST
pin path with less than 2 ns of slack on ideal clocks are now moved beside
the pin before the tree is built (40 cells, 14 paths). Functional setup after
the tree then failed only on ``u_engine2/scan_out[0]`` to ``scan_out[8]``, by
0.52 ns, a net from the south row to the north edge.

Global and detailed route
-------------------------

Timing repair after global route stopped with DPL-0036 on two buffers that
repair had put over a partition, beyond the reach of the legalizer inside
``repair_timing``. Repair buffers are now legalized ahead of timing repair.
The router writes no congestion report when nothing overflows, which the
script read as a missing file, so the total overflow is now read from the
router's summary table.

::

    grt: 1554 diodes at the partitions' edges
    grt: fast corner hold WNS -0.076 ns, TNS -0.812 ns
    grt: functional mode, slow corner setup WNS -0.198 ns, TNS -0.387 ns
    grt: total overflow 0
    route: 0 router markers, 1 antenna violations
    stage top-drt: 4701 s, exit 0

Detailed routing left 126 nets over the antenna rule. Each round of diode
repair rerouted most of the die (126, 8, 2 and 1 nets over the rule in turn),
so the stage took 78 minutes, against 30 for the first route. Global
routing's antenna repair now has a margin of 30% instead of 10%.

============================================ ============ ============
Figure                                       tree, first  tree, fixed
============================================ ============ ============
clk register latency, slow (ns)              1.38 to 5.13 2.35 to 3.75
setup WNS, functional, after the tree (ns)   -0.111       -0.517
setup WNS, functional, global route (ns)     -1.739 (1)   -0.198
hold WNS, fast, global route (ns)            not reached  -0.076
============================================ ============ ============

(1) before timing repair, which then stopped with DPL-0036.

Stage times: placement 65 to 75 s, clock tree 34 to 41 s, global route
242 s, detailed route 4,701 s (4 threads).

Not run: extraction, GDS and sign-off on this database.
