Kampar-EDT rebank note
======================

The tile buffer holds one 128 x 128 window of 16-bit pixels, four pixels to a
64-bit word, banked by row modulo four. The first architecture built each bank
from one ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (784.48 x 336.46 um). The memory
release in use withdraws that shape, so each bank is now two
``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34 um), eight macros in all.
They hold the window exactly (8 x 512 x 64 bits = 128 x 128 x 16 bits).

Address mapping
---------------

A pixel at row y, column x lies in word ``w = x / 4``, lane ``x % 4``, at the
word address ``{y[6:0], w[4:0]}`` of the partition ports.

===================== ========================== ================================
Field                 Value                      Word address bits
===================== ========================== ================================
bank                  ``y % 4``                  ``[6:5]``
macro in the bank     ``w % 2``, even or odd     ``[0]``
macro address         ``{y / 4, w / 2}``         ``{[11:7], [4:1]}``, 9 bits
===================== ========================== ================================

The macros are ``u_tile_buffer.u_bank0_even`` to ``u_bank3_odd``. LOAD writes
the two words of a beat into the two macros of one bank in one cycle. In the
column pass, group g is read from macros of parity ``g % 2`` while group g - 1
is written back to the other parity, and in the row pass engine b uses bank b
only. Reads and write-backs can still meet on one macro at column-pass group
boundaries and in the row pass. The arbiter then serves the write first, so a
macro never receives two accesses in one cycle.

Read path
---------

The rebank adds a parity mux to each bank's read data and spreads the eight
macros over two rows, so the read-data wires are longer. Both fit inside the
fixed four-cycle round trip because every macro has its own read-data
register at its pins. The macro's clock to output (6.4 to 6.7 ns at the slow
corner) has the cycle from edge 2 to edge 3 to itself, and the bank mux and the
wire to the engines take the cycle that ends at edge 4.

==== ============================================================= ============
Edge Stage                                                         Place
==== ============================================================= ============
0    engine launches ``rd_req_*`` from a flop at its port edge     partition
1    request register, then arbitration and macro select drive     top channel
     the macro pins with no register between
2    macro captures address and enable                             macro
3    read-data register at the macro pins, no logic before it      top channel
4    bank mux and return wire, captured by the read FIFO           partition
==== ============================================================= ============

The directed latency test measured four cycles at every engine port in both
passes, and the workload window took 18,959 cycles against 28,000, in RTL
simulation and on the routed netlists of both levels in 2026-12-24-release-4
(release 1.2), as on the routed netlists of 2026-12-23-release-2 (release 1.1).

Crossing the macro rows
-----------------------

The macro rows block Metal1 to Metal4, so every north-south wire crosses them
on Metal2 or Metal4 in the 240 um spine or in the 40 um lanes at the row ends.
Each row combines its four read-data registers into one 64-bit row word in its
own channel, and one row word crosses the spine in each direction. The RTL
counts 409 crossing signals by its structure, 41% of the spine's 1,000 tracks.
The first RTL built the eight-way select as one OR tree over all eight
registers, and the per-row return replaced it (run 2026-12-23-rtl-2).

========================== ========================= =====================================
Nets across the macro rows OR tree, 2026-12-22-top-1 per-row return, 2026-12-24-release-4
========================== ========================= =====================================
functional                 about 820                 467 (326 spine, 141 lanes)
against the plan's signals about 2 times             1.14 times (409)
========================== ========================= =====================================

Top-1 is an estimate on provisional partition views, and most of its excess
came from the eight-way return. The figures of 2026-12-24-release-4 come from
its channel report, which counts the nets on the routed wires of its top, with
2 scan and 6 clock nets besides. That top's global route had no overflow and
its detailed route ended with no router markers.

Area
----

======================== ======================== ==========================
Item                     Four 1024x64 macros      Eight 512x64 macros
======================== ======================== ==========================
macro area               1,055,785 um2            1,200,819 um2 (+13.7%)
read-data registers      256 flops                512 flops
======================== ======================== ==========================

Macro areas follow from the macros' LEF sizes. The routed top of
2026-12-24-release-4 holds 4,987,791 um2 of macros, the eight buffer macros'
1,200,819 um2 and the four partitions' 3,786,972 um2. Its outline, 3,487.68 x
2,324.70 um, is 47.68 um (1.4%) wider than the plan's because the end lanes
grew from 16 to 40 um for the crossing nets (2026-12-22-top-1).

Ports
-----

Nothing changes at the top's streams and registers or at the partition's
ports. The word stays 64 bits of four pixels, the partition's read and write
addresses stay ``{y, w}``, and the read latency stays four cycles. Only the
macro BIST port sees the eight macros, as ``bist_sel`` 0 to 7
(``2 bank + parity``) with a 9-bit ``bist_addr``.

Withdrawn shape in the flow
---------------------------

``flow/kit/setup.sh`` builds the run-time kit ``build/kit`` from the flow's
IHP SG13G2 platform in a staging folder. It deletes every file whose name
begins with ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, copies the views of the
512x64 and the stack macro from the memory release, and stops if any file in
the copy still names the withdrawn shape. The 512x64 Liberty is taken from the
release because the platform's gives the ``A_DOUT`` capacitance limit in
farads (6.4e-14) in a library whose unit is the picofarad.

``flow/kit/guard.tcl`` defines ``kit_refuse_files``. The flow's steps pass the
netlists, LEF and Liberty files that they read through it, and stop with ``kit:
FILE names the withdrawn shape`` if any names the macro (GDS files are
skipped). ``kit_refuse_design`` in ``flow/common/kit.tcl`` stops a step whose
linked design instantiates it, and synthesis stops on an instance of it in the
elaborated design.

``make test-kit`` (``tests/kit/run.sh``, part of ``make ci``) builds the kit
and runs eight cases.

========================== =================================================== ==========
Case                       Input                                               Expected
========================== =================================================== ==========
kit_has_no_withdrawn_view  ``build/kit``, no file named after or naming it     pass
kit_has_stack_views        ``build/kit``, 256x32 LEF, GDS and three Liberty    pass
synth_current              one 512x64 instance (``current_macro.sv``)          pass
synth_withdrawn            one 1024x64 instance (``withdrawn_macro.sv``)       refused
read_current               netlist of synth_current, read and linked           pass
read_withdrawn_instance    that netlist with the master renamed to 1024x64     refused
read_withdrawn_lef         the platform's 1024x64 LEF added to the read        refused
read_withdrawn_liberty     the platform's 1024x64 slow Liberty added           refused
========================== =================================================== ==========

A refusal counts only if the step exits with an error and its log names the
withdrawn shape. Any other failure fails the case, and the test fails if any
case fails. In all four refused cases the file check stops the step first, so
the checks on the linked or elaborated design are not reached by this test.
