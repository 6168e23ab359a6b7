2026-12-23-top-4: the top rebuilt on the partition's release 3
===============================================================

Inputs: commit ``e843b42`` with the uncommitted changes of the working tree,
including the five top-level RTL files changed at 03:03 (bank arbiter, BIST
port, output packer, request queue, tile buffer), ``make top-finish
TOP_ANTENNA_ROUNDS=0``. Synthesis ran again on that RTL. The partition's
views are its release 3 (engine-9: new GDS and Liberty, the LEF unchanged),
copied into ``build/kampar_edt/engine_views``::

    e3d4d373bd68fe285d948e2b706c9fb928d4b594aa1d6cf23de67a953ba4f0f6  kampar_engine.lef
    2b7ac9ff16a639ee0e53a603f3e3c3024745f682c790dbb6a8c76fdc8b593380  kampar_engine_slow.lib
    80cb4b221af47facc836cf11c003443efe50fb1e1f695d848658d8c162e02e11  kampar_engine_typ.lib
    68b4849bc347d9a8df4ba696dc28fe6076149be646871e990933128132176cd5  kampar_engine_fast.lib
    53b23fe620ecd4cb8cf72456ec3793a60f81dc7806d78bfbeff7336dc414e918  6_final.gds

The scripts are those of top-3 with its fixes. Two more were needed at the
tree. Each buffer macro's clock joins the leaf net of a read-data clock gate,
and with the new netlist every such leaf near ``u_bank3_even`` already held
eight sinks, so a macro now takes the nearest read-data gate within 300 um
that has room, or else the nearest leaf of the ungated register tree (banks
2 even and 3 even). Instance names with escaped brackets were not found by
name, so the BIST pin paths through ``engine_bist_valid[3]`` were left in
place; the script now maps the timer's objects to the database directly.
Antenna repair after detailed routing was skipped (``TOP_ANTENNA_ROUNDS=0``)
because each round reroutes most of the die (top-3) and the run had no time
for it.

::

    report: detail_place   cells  16608  cell area    304819 um2  utilization  65.8%
    report: timing_repair  cells  18121  cell area    339142 um2  utilization  66.2%
    cts: fast corner hold WNS 0.030 ns, TNS 0.000 ns
    grt: 1596 diodes at the partitions' edges
    grt: 122 diodes after repair
    grt: fast corner hold WNS -0.323 ns, TNS -3.120 ns
    grt: functional mode, slow corner setup WNS -1.556 ns, TNS -13.692 ns
    grt: total overflow 0

Timing repair at global route closed setup in functional mode to -1.076 ns
on ``scan_out[8]`` and hold to -0.448 ns on ``u_engine3/rst_n``. The final
global route after the diodes of the repair buffers came back at -1.556 ns.
``scan_out[8]`` is launched by partition 2 in the south row and leaves on
the north edge, 2.3 mm away, with half a period of budget; the partition's
flops are clocked 0.9 to 1.7 ns after its pin now that the tree no longer
balances its insertion delay. Both are open for a repair on extracted
parasitics after routing.

=============================== ========== ==========
Figure                          top-3      top-4
=============================== ========== ==========
setup WNS, functional, grt (ns) -0.198     -1.556
hold WNS, fast, grt (ns)        -0.076     -0.323
overflow                        0          0
=============================== ========== ==========

Stage times (4 threads): placement 70 s, clock tree 33 s, global route
545 s. Detailed routing started at 04:11 and was stopped at 05:27, in its
32nd iteration with 5 router markers left (4,645 after the first iteration).
From the 19th iteration on it held between 8 and 5 markers, in stubborn-tile
passes of several minutes each, so it was not converging. Run top-5 took the
routed database of top-3 to GDS and sign-off instead.

Not run on this database: the end of detailed routing, antenna repair after
it, extraction, the GDS, the layout picture and ``signoff run
signoff/kampar_edt.toml``.
