Kampar-EDT integration
======================

``kampar_edt`` is a hard block of 3,487.68 x 2,324.70 um in the IHP SG13G2
PDK. It takes a 128 x 128 edge window on a 64-bit stream from the edge
detector and returns the squared distance and orientation of every pixel on a
64-bit stream to the chamfer matcher. It is placed once per chip and is
controlled over AXI4-Lite. Inside it, the eight tile-buffer macros stand in two
rows split by a 240 um spine, and four copies of the hardened partition
``kampar_engine`` sit north and south of them. Signals route on Metal1 to
Metal5 inside the block, and the chip reaches its supply on TopMetal2. Ports,
protocols and registers are specified in the Kampar-EDT interface, and the
floorplan and clocking in the Kampar-EDT plan.

Release 1.3 (2026-12-25-release-5, commit ``e8e9549``, tag ``v1.3``) is the
signed-off release: one ``make release`` from a clean checkout with an empty
build folder gave SIGNOFF PASS at the release bars at both levels with their
margin goals, passed the project's reports and wrote the hand-off views. Its
databases and hand-off are byte-identical to those of 2026-12-25-top-23.
Release 1.2 (commit ``86e6e6f``, tag ``v1.2``) and release 1.1 (commit
``31884e8``, tag ``v1.1``) stay buildable from their tags.

Figures come from 2026-12-25-top-23, the same layout as release 1.3, unless
another run is named: the
sign-off runs of both levels, the flows' own reports and the project's reports
(flat timing, clock arrival, utilization, IR drop, channels, read latency,
window time and scan shift). Figures that rest on the partition's timing model
or power figure rather than its layout are marked as estimates.

Pins and edges
--------------

Signal pins lie on all four edges, and the scan pins are the only ones on the
south edge. The groups and their regions are set by ``flow/top/floorplan.tcl``
as it stood in 2026-12-23-signoff-1.

.. list-table::
   :header-rows: 1
   :widths: 18 36 9 12 25

   * - Group
     - Ports
     - Edge
     - Layer
     - Region
   * - edge stream
     - ``edge_valid``, ``edge_ready``, ``edge_last``, ``edge_data[63:0]``
     - west
     - Metal3
     - beside the north channel
   * - distance stream
     - ``dist_valid``, ``dist_ready``, ``dist_last``, ``dist_data[63:0]``
     - east
     - Metal3
     - beside the south channel
   * - macro BIST
     - ``bist_*`` (147 pins)
     - north
     - Metal2 or Metal4
     - north-west strip, west of engine 0
   * - scan, top
     - ``scan_in`` and ``scan_out`` of chains 16 to 18
     - north
     - Metal2 or Metal4
     - the last 60 um of the north-west strip
   * - core clock
     - ``clk``
     - north
     - Metal4
     - x 1,743.84, the middle of the die, in the gap between engines 0 and 1
   * - core reset, test controls, scan of engine 0
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` of
       chains 0 to 3
     - north
     - Metal2 or Metal4
     - the same gap
   * - scan of engine 1
     - ``scan_in`` and ``scan_out`` of chains 4 to 7
     - north
     - Metal2 or Metal4
     - the first 40 um of the north-east strip, east of engine 1
   * - AXI domain
     - ``axi_clk``, ``axi_rst_n``, ``s_axi_*``, ``scan_in[19]``,
       ``scan_out[19]``
     - north
     - Metal2 or Metal4
     - the rest of the north-east strip
   * - scan of engine 2
     - ``scan_in`` and ``scan_out`` of chains 8 to 11
     - south
     - Metal2 or Metal4
     - the gap between engines 2 and 3
   * - scan of engine 3
     - ``scan_in`` and ``scan_out`` of chains 12 to 15
     - south
     - Metal2 or Metal4
     - the first 40 um of the south edge east of engine 3
   * - supply
     - ``VDD``, ``VSS``
     - west, east
     - TopMetal2
     - both ends of every TopMetal2 strap (Power below)

The gaps between engines 0 and 1 and between engines 2 and 3 are 21.60 um wide
(channel report of 2026-12-25-top-23). The script places each group as one
block inside its region, in the order in which it lists the group's pins. The
ports in the gap between engines 0 and 1 are left free within it. The pin
placer puts pins on the west and east edges on Metal3 and chooses Metal2 or
Metal4 on the north and south edges. ``clk`` is placed by the script itself, a 0.4 x 2.0 um shape centred
1 um inside the north edge, so it ends at the die edge.

Exact coordinates are in the top's abstract (``kampar_edt.lef``). They were
last read from the abstract of 2026-12-23-top-5, before the partition took its
frozen outline and the scan pins moved, and are not repeated here.

The specification fixes the edges of the edge stream (west), the distance
stream (east), and AXI4-Lite and the macro BIST port (north). The scan pins are
not fixed and can be moved at the chip's request. Each engine's scan pins are
placed on the die edge nearest the east end of its port edge, where the
partition has its own scan pins. A move
takes a new floorplan and route of the top, and the scan outputs have the
block's least output margin. In the build of 2026-12-24-release-3 ``scan_out[8]``, driven
by engine 2's chain 0, missed output setup by 0.19 ns in functional mode at
the slow corner, because the partition's port buffer is sized for its 10 fF
budget and drove 0.13 pF of top wire. The top's repair rounds buffer such a
partition output at its pin (``58ff3f7``). In the sign-off of
2026-12-25-top-23 the worst output setup was +0.246 ns, from engine 2's
``scan_out[0]`` to ``scan_out[8]`` at the slow corner.

Nets across the macro rows
--------------------------

The macro rows block Metal1 to Metal4, so every north-south net passes the
spine or the lanes at the ends of the rows. The channel report (``make
report-channels``) counts the functional nets that cross the rows' centre line
against the 409 signals of the Kampar-EDT plan (Spine crossing), and sorts
them by kind. Each net is traced to its RTL signal through the names on its
repeater chain, its driver and its loads. A plan signal whose buffer tree
crosses more than once counts once with the plan, and its other crossings are
counted as buffered segments. The report fails when a net cannot be traced to
an RTL signal, when the kinds do not add up to the total, or when the plan's
rows do not add up to its count. It also writes every crossing net with its
kind to ``build/report/channels_nets.txt``.

In the routed top of 2026-12-25-top-23 460 functional nets cross, 330 in
the spine and 130 in the end lanes, with 4 scan and 7 clock nets besides. The
breakdown below is that run's channel report.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Kind
     - Nets
     - Largest groups (nets)
   * - plan signals
     - 355
     - ``u_bank_arbiter.column_word`` (64), ``u_tile_buffer.row_merge`` (61),
       ``bist_data`` (35), ``bist_buffer_data`` (32), ``engine_bist_dout`` (32)
   * - reset and scan-enable trees
     - 11
     - ``scan_en`` (4), ``core_rst_n`` (4), ``test_mode`` (3)
   * - buffered segments of plan signals
     - 51
     - ``bist_buffer_data`` (33), ``bist_buffer_addr`` (8), ``row_pass`` (3),
       ``bist_buffer_macro`` (2), ``ingest_bank`` (1)
   * - others
     - 43
     - ``engine_bist_dout`` (22), scan chain links (5),
       ``u_output_packer.issue_count`` (3), ``u_bist_port.engine_index`` (3)
   * - total
     - 460
     -

The column words carry both the southbound write bus and the northbound
column-pass lanes, and ``row_merge`` is the south row word under the name that
synthesis kept. None of the 16 scan pins of engines 2 and 3 cross, because
those pins are on the south edge, and ``scan_en``, ``test_mode`` and the core
reset are counted with the trees. Against the plan's rows, the write bus, the
column-pass lanes and the sequencer cross on as many nets as planned, the
north row word on 69 and the south row word on 62 against 66 each, the
arbiter's control rows on 36 against 33, and the BIST port and the stack
macros of engines 2 and 3 on 75 against 112. The scan, test mode and reset
row crosses on none against 19, since those nets are counted as trees. The
nets beyond the plan (460 against 409) come mainly from buffering. The BIST
port's request register drives the engines on both sides, and its buffer trees
split before they reach the rows, so most of its data bits cross twice, once
on the way to engine 2 and once on the way to engine 3. The last stage of the
stack read-back mux is placed south of the line, so partial muxes of engines 0
and 1 cross south to reach it (counted with the others).

Clocks
------

============= ============= ======================= ================ ====================
Clock         Pin           Functional              Shift            Source
============= ============= ======================= ================ ====================
``clk``       ``clk``       8.47 ns (118 MHz)       40 ns (25 MHz)   chip clock generator
``axi_clk``   ``axi_clk``   16.94 ns (59 MHz),      40 ns (25 MHz)   the same generator
                            ``clk`` divided by 2
============= ============= ======================= ================ ====================

``axi_clk`` must be ``clk`` divided by two at the chip's clock generator, with
its rising edges on alternate rising edges of ``clk``. The two domains are
synchronous and no synchronizer lies between them. Signals between them are
levels, or toggles held for at least two ``clk`` cycles, as the Kampar-EDT
interface gives in "Clocks and resets".

The chip must hold the skew between the ``clk`` and ``axi_clk`` pins within
0.25 ns of either sign, at the block's pins and at every corner. Neither the
block's sign-off nor its timing model can check this, because the divider lies
outside the block and the model has two unrelated clock pins. The constraints
define ``axi_clk`` as a clock generated from ``clk`` on its own port, so the
timer takes both clocks at the pins with no latency between them, and add the
skew bound to the uncertainty of every path between the two clocks:

.. code-block:: tcl

   create_clock -name clk -period 8.47 [get_ports clk]
   create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
   set_clock_uncertainty -setup 0.25 [get_clocks {clk axi_clk}]
   set_clock_uncertainty -hold 0.05 [get_clocks {clk axi_clk}]
   set_clock_uncertainty -setup 0.50 -from [get_clocks clk] -to [get_clocks axi_clk]
   set_clock_uncertainty -hold 0.30 -from [get_clocks clk] -to [get_clocks axi_clk]

The reverse direction has the same two lines. Between the clocks, setup
uncertainty is 0.25 + 0.25 = 0.50 ns and hold uncertainty 0.05 + 0.25 =
0.30 ns. The timer warns (STA-1062) that the generated clock has no path from
its master inside the block, and the flow accepts that warning alone. The
shift constraints keep the same uncertainties and generate ``axi_clk`` with
``-divide_by 1``, so the tester drives both clocks at 25 MHz in phase and the
same bound applies.

The paths between the clocks were last reported by group with
``flow/report/interclock.tcl`` (``make report-interclock``) on the routed
database of 2026-12-23-top-5, before the repair after routing. There were 50
register endpoints from ``clk`` to ``axi_clk``, with setup +4.150 ns at the
slow corner, and 4 from ``axi_clk`` to ``clk``, with +3.727 ns. No later run
has reported them by group. The hold miss of that run lay on the first stage
of the window-event crossing (``event_toggle`` to ``u_axi_regs.event_previous``,
-0.239 ns at the fast corner). Hold repair has since put two delay cells on
that path. In the top's own timing of 2026-12-24-release-3 it held by
0.12 ns at the fast corner with the 0.30 ns hold uncertainty between the
clocks, so it holds while ``axi_clk`` reaches its pin up to about 0.37 ns
after ``clk``; it has not been read by group since. The top's sign-off in
2026-12-25-top-23 meets hold on every path at every corner and in both
modes, with a worst of +0.070 ns at the fast corner, at
``u_axi_regs.window_cycles[22]``, which takes the window event's data from
the ``clk`` domain.

In chip-level timing ``axi_clk`` must be generated from the same source as
``clk`` through the divider, so that the two clock pins of the block's model
are related. The insertion delay from the ``clk`` pin to the flip-flops of both
levels is 1.95 to 4.22 ns at the slow corner and 0.81 to 1.78 ns at the fast
corner, and from the ``axi_clk`` pin 2.96 to 3.15 ns and 1.25 to 1.33 ns, with
the 5% late derate (flat timing of 2026-12-25-top-23). The Kampar-EDT plan
gives them by group in "Measured clock arrival" for release 1.2.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low and asynchronous at the pins, and
both clocks must run while either is asserted. Their minimum lengths (4
cycles of their own clock, 33.9 ns and 67.8 ns), the edges at which each
domain enters and leaves reset, and what each reset alone does are given in
the Kampar-EDT interface, "Clocks and resets". The macros are never reset.

Inside the block each reset is synchronized in its own domain by
``kampar_reset_sync``, whose second stage drives every reset of the domain.
No flip-flop with an asynchronous clear is read in the other domain, so every
path between ``clk`` and ``axi_clk`` is timed by sign-off as a synchronous
path. ``make test-reset-crossing`` checks the RTL for such flip-flops.

The functional constraints bound the wire from each reset pin to the first
synchronizer stage to half a core period (``set_max_delay 4.235
-ignore_clock_latency``) and remove its hold check, which a metastable first
stage cannot fail. In ``test_mode`` the synchronizers are bypassed and both
resets come straight from the pins. The shift constraints time them as ports,
``rst_n`` against ``clk`` and ``axi_rst_n`` against ``axi_clk``, driven by the
tester in step with the clock. The top's repair after routing takes that
shift-mode hold check too (2026-12-23-top-14). The sign-off of
2026-12-25-top-23 met hold in shift mode at every corner (+0.070 ns at worst,
fast corner). The top's testbench applies each reset alone at its minimum
length in mid-window (``reset_core``, ``reset_axi``) and both together
(``reset_both``). These runs passed on the RTL of ``d289027`` (2026-12-25-rtl-4)
and in the gate-level runs of the sign-off of 2026-12-25-top-23.

Port timing
-----------

The constraints assume an ``sg13g2_buf_2`` driving every input and a 10 fF
load on every output. Input and output delays count from the mean clock
arrival at the top's own registers (``at_mean_arrival`` in the
constraints), so the block's clock insertion delay is not part of the budgets.
A chip that drives a weaker cell or loads a pin more must time that port again.

.. list-table::
   :header-rows: 1
   :widths: 36 12 26 26

   * - Ports
     - Clock
     - Input delay, max / min (ns)
     - Output delay, max / min (ns)
   * - edge stream: ``edge_valid``, ``edge_data``, ``edge_last`` in,
       ``edge_ready`` out
     - ``clk``
     - 3.4 / 0
     - 3.4 / 0
   * - distance stream: ``dist_ready`` in, ``dist_valid``, ``dist_data``,
       ``dist_last`` out
     - ``clk``
     - 3.8 / 0
     - 3.8 / 0
   * - AXI4-Lite: ``s_axi_*``
     - ``axi_clk``
     - 8.5 / 0
     - 8.5 / 0
   * - macro BIST: ``bist_*``
     - ``clk``
     - 4.235 / 0
     - 4.235 / 0
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 4.235 / 0
     - 4.235 / 0
   * - ``rst_n``, ``axi_rst_n``
     - none
     - ``set_max_delay`` 4.235, no hold check
     -
   * - every port, shift mode
     - ``clk`` or ``axi_clk``
     - 10.0 / 0
     - 10.0 / 0

The edge stream uses 3.4 ns of the cycle outside the block because the
detector is adjacent, the distance stream 3.8 ns, and AXI4-Lite 8.5 ns of its
16.94 ns period because the fabric is far. The other functional ports take
half the core period, and every port a quarter of the shift period.

Sign-off allows each port register 0.5 ns from the mean clock arrival in
functional mode. In 2026-12-25-top-23 the mean was 2.691 ns for ``clk`` and
2.841 ns for ``axi_clk`` at the slow corner, and 1.125 and 1.198 ns at the
fast corner. The widest ``clk`` port register was ``bist_buffer_macro[2]`` at
0.284 ns after the mean (slow corner), and the widest ``axi_clk`` port
register the flop behind the AXI reset synchronizer, which ends scan chain
19, at 0.163 ns. The worst setup path of that top lies inside it
(``ingest_valid`` to a buffer macro's ``A_DIN[34]``, +0.179 ns at the slow
corner), the worst output setup is +0.246 ns (``scan_out[8]``) and the worst
output hold +0.145 ns (``s_axi_awready``, fast corner). Release 1.2's worst
setup path started at a port (``dist_ready``, +0.021 ns,
2026-12-24-release-4), so the distance stream's 3.8 ns budget outside the
block must be kept.

The committed constraints (``constraints/``) compute the mean when they are
read, with ``at_mean_arrival`` from the sign-off installation, and give every
input and output delay the register nearest it as its reference pin. Read
with both levels' netlists flat, they would also count the partitions'
registers, which are clocked later, and move every port budget by about
0.77 ns (2026-12-23-signoff-1). Sign-off resolves them on each level alone,
the top with each partition as its timing model, and writes the result for
every mode and corner. The hand-off constraints are that result (Views and
timing models), and ``make report`` times the flat netlists with the top's.

Scan and test
-------------

Scan is full scan with clock gating, in 20 chains. Chains never mix ``clk``
and ``axi_clk`` flip-flops and hold at most 1,000 flip-flops each. The
partitions' chains reach the top's scan ports directly, with no top-level
logic in between.

========= ============== =========== =================== ===================================
Chains    Level          Clock       Flip-flops          Pins
========= ============== =========== =================== ===================================
0 to 3    ``u_engine0``  ``clk``     584, 585, 585, 585  north, between engines 0 and 1
4 to 7    ``u_engine1``  ``clk``     584, 585, 585, 585  north, east of engine 1
8 to 11   ``u_engine2``  ``clk``     584, 585, 585, 585  south, between engines 2 and 3
12 to 15  ``u_engine3``  ``clk``     584, 585, 585, 585  south, east of engine 3
16 to 18  top            ``clk``     951, 951, 951       north-west strip
19        top            ``axi_clk`` 104                 north-east strip
========= ============== =========== =================== ===================================

The lengths are those stitched in 2026-12-25-top-23 (the flows' own scan
reports). ``make report`` shifts every chain of both routed databases in
simulation (``tests/scan``) in every ``make signoff``, and a copy with one
chain link cut fails. It passed on the databases of 2026-12-25-top-23.
The top's netlist there holds the partitions as empty cells, so chains 16 to
19 are simulated alone and the partitions' chains in the partition's
netlist.

============ ============= =========== ===================================================
Mode         ``test_mode`` ``scan_en`` Effect
============ ============= =========== ===================================================
functional   0             0           synchronizers in circuit, macros enabled
shift        1             1           every scan flop takes its scan input, every clock
                                       gate is open, both clocks at 25 MHz
============ ============= =========== ===================================================

``test_mode`` is static and held at 1 throughout test. In ``test_mode`` the
reset synchronizers are bypassed and the macros are disabled. The clock gates
(``sg13g2_slgcp_1`` behind ``kampar_clock_gate``) take ``scan_en`` as their
test enable. The shift constraints (``constraints/kampar_edt.shift.sdc``) set
both clocks to 40 ns, hold ``test_mode`` and ``scan_en`` at 1 by case
analysis, and give every port a quarter of the period. Every scan port,
chain 19's included, is timed against ``clk``. No constraint set covers a
capture cycle (``test_mode`` 1, ``scan_en`` 0), since the specification names
only the functional and shift modes.

BIST port
---------

The macro BIST port reaches every buffer macro and every port of every stack
macro through their functional pins, and owns the macros only between
windows. The chip raises ``bist_en`` to request them and accesses them while
``bist_ready`` is high. The protocol, the ``bist_sel`` map and the read
latency are specified in the Kampar-EDT interface, "BIST port". The ``bist``
run of the top's testbench writes and reads every macro port and passed in
2026-12-23-signoff-1 on the RTL and on the synthesized and routed netlists,
and on the RTL of commit ``3d86f45`` in 2026-12-24-rtl-3.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` at 1.20 V nominal, and the
chip grid joins it on TopMetal2 only. The top's grid (``flow/top/pdn.tcl``) is
built as follows.

========== =========== ========== ========== ================================================
Layer      Direction   Width (um) Pitch (um) Use
========== =========== ========== ========== ================================================
TopMetal2  east-west   6.0        75.6       main straps, run to the west and east die edges
TopMetal1  north-south 2.2        75.6       cut over the partitions
Metal5     east-west   2.0        20.0       over the buffer macros, across their Metal4
                                             supply stripes
Metal1     east-west   0.44       row        standard-cell rails
========== =========== ========== ========== ================================================

Each partition is joined from TopMetal2 to its own supply pins, 18 ``VDD`` and
18 ``VSS`` straps on TopMetal1, 2.2 um wide at 75.6 um pitch. The buffer
macros are joined through Metal5 to TopMetal1.

The chip grid joins the block at both ends of every TopMetal2 strap, on the
west and east die edges. There are 30 ``VDD`` straps and 31 ``VSS`` straps, so
60 and 62 strap ends, each with a supply pin 10 um long and 6 um wide. The
lower edges of the ``VSS`` straps lie at y = 28.34 + 75.6 k um and those of the
``VDD`` straps at y = 66.14 + 75.6 k um. The north and south edges carry no
supply pins. The IR analysis takes every strap end as an ideal source, so the
chip grid must reach all of them on both edges, and its own drop up to the
pins lies outside this block's budget.

The specification allows a static drop of 3% per rail, summed over the
levels, since the partition's drop adds to the top's. Each level has 1.5%.
The drop is analysed by each level's sign-off and summed by ``make report``.

========================== ======== ================= ================= =================================
Level                      Limit    ``VDD``           ``VSS``           Run
========================== ======== ================= ================= =================================
``kampar_engine``          1.5%     0.068% (0.811 mV) 0.061% (0.736 mV) 2026-12-25-top-23
``kampar_edt`` own grid    1.5%     0.213% (2.55 mV)  0.210% (2.52 mV)  2026-12-25-top-23, estimate
both levels summed         3%       0.280% (3.361 mV) 0.271% (3.256 mV) ``make report`` in
                                                                        2026-12-25-top-23, estimate
========================== ======== ================= ================= =================================

The analysis is static at the typical corner with the power of the
``workload`` run, 76.49 mW for the whole block. The top draws each
partition's current at its supply pins from the 13.18 mW of the partition's
own run, so the top's figure and the sum are estimates. The sum adds the
worst drop of each level wherever it lies. The top's drop at the partitions'
supply pins is 2.14 to 2.19 mV on ``VDD`` and 2.12 to 2.20 mV on ``VSS``
(2026-12-25-top-23).

Views and timing models
-----------------------

``make handoff`` (``flow/handoff/handoff.mk``) collects the views in
``build/handoff`` with a ``MANIFEST.sha256`` of every file.

================================================== ========================================================
File                                               Contents
================================================== ========================================================
``kampar_edt.gds``                                 the top with the four partitions merged
``kampar_edt.lef``                                 abstract of the top
``kampar_edt_{slow,typ,fast}.lib``                 timing model of the top, one corner a file
``kampar_edt.v``                                   routed, scan-inserted netlist of the top
``kampar_edt.spef``                                parasitics of the top, nominal extraction
``kampar_edt_{slow,fast}.spef``                    parasitics of the top at the slow and fast corners
``kampar_edt.{func,shift}.{slow,typ,fast}.sdc``    constraints of the top, one file a mode and corner
``kampar_engine.{gds,lef,v}``                      layout, abstract and netlist of the partition
``kampar_engine.spef``, ``_{slow,fast}.spef``      parasitics of the partition
``kampar_engine_{slow,typ,fast}.lib``              timing model of the partition
``kampar_engine.{func,shift}.{slow,typ,fast}.sdc`` constraints of the partition, one file a mode and corner
================================================== ========================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The set of release 1.3 was written by ``make handoff``
in 2026-12-25-release-5, the same file for file as in 2026-12-25-top-23. Its
``MANIFEST.sha256`` gives
``kampar_edt.gds`` as ``ffa50a44...`` and ``kampar_engine.gds`` as
``dfeb3318...``, the partition's GDS of release 1.2.

Constraints
~~~~~~~~~~~

Each SDC file holds the constraints of one level, mode and corner as that
level's sign-off resolved them. ``make handoff`` writes it from sign-off's
``timing/MODE/CORNER/effective.sdc`` (``flow/handoff/sdc.tcl``) and fails if
either level's sign-off run lacks a mode or corner. The file names only
objects of its level's netlist, reads no other file, and states its units
with ``set_units`` (ns, pF and kOhm, which are those of the kit's Liberty).
Every input and output delay counts from the clock arrival at one register
clock pin of the level (``-reference_pin``), the register that sign-off found
nearest the mean arrival at that corner. The budgets therefore hold only with
propagated clocks and the block's own netlist and parasitics of the same
corner. A timer reads each file with these views:

====== ====================================== ==================================== ===================
Corner Cell Liberty                           SRAM Liberty                         SPEF of the level
====== ====================================== ==================================== ===================
slow   ``sg13g2_stdcell_slow_1p08V_125C.lib`` ``RM_IHPSG13_*_slow_1p08V_125C.lib`` ``_slow.spef``
typ    ``sg13g2_stdcell_typ_1p20V_25C.lib``   ``RM_IHPSG13_*_typ_1p20V_25C.lib``   ``.spef`` (nominal)
fast   ``sg13g2_stdcell_fast_1p32V_m40C.lib`` ``RM_IHPSG13_*_fast_1p32V_m55C.lib`` ``_fast.spef``
====== ====================================== ==================================== ===================

The top's files take the netlist ``kampar_edt.v``, the buffer macro
``RM_IHPSG13_1P_512x64_c2_bm_bist`` and the partition's timing model of the
same corner (``kampar_engine_CORNER.lib``), as the top's sign-off does. The
partition's files take ``kampar_engine.v`` and the stack macro
``RM_IHPSG13_2P_256x32_c2_bm_bist``. The cell Liberty must be the one that
both levels were closed with, revision 0.1.3 as the OpenROAD flow scripts'
SG13G2 platform carries it. The PDK's own revision 0.1.4 has other delay
tables and pin capacitances. Read with it, the partition's hand-off
constraints of the functional mode give a worst setup slack of -0.058 ns at
the slow corner against sign-off's +0.207 ns, and a worst hold slack of
+0.022 ns at the fast corner against +0.050 ns (2026-12-25-top-23).

``make report`` reads every hand-off SDC file in a timer session of its own
(``flow/report/handoff_sdc.tcl``) with nothing but the hand-off and the kit's
Liberty. The session refuses ``source`` and any file outside the hand-off, and
the report fails when the worst setup or hold slack is more than 0.002 ns
from the sign-off figure of the same level, mode and corner. The committed
constraints are not part of the hand-off, since they cannot be read without
the sign-off installation.

Timing models
~~~~~~~~~~~~~

Each Liberty file is written in its own OpenROAD session with one corner
loaded (``flow/engine/views.tcl`` and ``flow/handoff/views.tcl``). With
several corners in one session the fast view took the slow corner's clock to
output and hid hold misses at the top. The models are timed on the extracted
parasitics of their corner, with propagated clocks, so their arcs carry the
clock insertion delay inside the block. They are timed from the functional
constraints without the port driving cell (``write_timing_model`` would add
its delay to every arc), with ``test_mode`` and ``scan_en`` at 0. They
therefore model functional mode only. Shift mode must be timed from the
netlist, the parasitics and the shift constraints.

Use the slow model for setup and the fast model for hold, each with the
matching corner of the chip. A model holds only the paths at the block's
boundary, so chip timing that reads ``kampar_edt_*.lib`` does not see the
block's internal paths. Those are covered by the sign-off of each level. The
top's times its netlist and parasitics with ``kampar_engine_*.lib`` for the
partitions, and the partition's times its own layout. In
2026-12-25-top-23 the partition's sign-off gave setup +0.207 ns slow and
hold +0.050 ns fast, and the top's setup +0.179 ns slow (functional mode) and
hold +0.070 ns at worst over its modes and corners. In 2026-12-23-top-5, the last run that
compared them, the sessions that wrote the top's models reported the same
worst slacks as that run's sign-off.

``make report`` times both netlists flat, with four copies of the partition's
parasitics and the constraints as sign-off resolved them on the top (Port
timing). In 2026-12-25-top-23 flat setup was +0.179 ns at the slow corner,
on the top's own worst path, and flat hold +0.050 ns at the fast corner,
inside engine 1, equal to the partition's own. The paths across the partition
pins, from the same report:

============= ====================== ===================== ====================== =====================
Partition     Inputs, setup slow     Inputs, hold fast     Outputs, setup slow    Outputs, hold fast
============= ====================== ===================== ====================== =====================
``u_engine0`` +0.997                 +0.051                +2.996                 +0.537
``u_engine1`` +0.753                 +0.077                +1.820                 +0.589
``u_engine2`` +0.309                 +0.125                +3.645                 +0.514
``u_engine3`` +0.621                 +0.080                +2.162                 +0.654
============= ====================== ===================== ====================== =====================

Slacks in ns. The worst input path of every engine, setup and hold, ends in
its read FIFO (``u_read_fifo.data_q``) and starts at the tile buffer's
``packer_returned`` or ``row_returned`` registers.

Abstracts
~~~~~~~~~

Both abstracts are written by ``write_abstract_lef -bloat_occupied_layers``.
In the top's abstract of 2026-12-23-top-5, the last that was read, the
obstructions covered every layer from Metal1 to TopMetal2 above y = 10.71 um,
so no chip net can pass over the block. The partition's abstract is
1,376.16 x 687.96 um (the die of 2026-12-24-release-4, core 1,360.80 x
672.84 um), with its 256 signal pins, ``clk`` among them, on Metal4 along its
south edge, and its 18 ``VDD`` and 18 ``VSS`` pins on TopMetal1. The signal
pins keep the places, measured from the west corner, that they had in the
1,391.04 um outline of release 1.1. ``clk`` is therefore at x = 695.52 um,
7.44 um east of the middle of the edge.

From commit ``a4ad7c7`` on, the partition's abstract carries antenna data
taken from its layout. ``flow/engine/abstract.tcl`` adds to every signal pin
that reaches a cell inside the partition:

==================== ================================================================
Statement            Value
==================== ================================================================
``ANTENNAMODEL``     ``OXIDE1``, written with the gate area
``ANTENNAGATEAREA``  sum of the gate areas of every cell pin on the pin's net inside
                     the partition, from the cells' own LEF
``ANTENNADIFFAREA``  sum of the diffusion areas on that net, which are those of its
                     driver and its antenna diodes
==================== ================================================================

The stack macros' pins are counted from their own LEF in the same way. An
input that no cell reads gets no statement, and the script names such inputs
in its log. It stops if a cell pin on a pin's net is missing from the LEF
files that it reads, or if any other signal pin is left without an area. The
top reads these areas, so its antenna repair at global route and after
detailed route sees the wires that it adds to the partitions' pins, and it no
longer places a diode at every partition pin.

The top's abstract is written by ``write_abstract_lef`` alone and carries no
antenna data. Chip wires to the top's pins are therefore not checked against
the gates behind them. The chip must check them in an antenna run on the
merged layout, or protect each input of the block with a diode.

Open items
----------

These items stand against release 1.3. ``signoff/pending`` is empty, and
both levels are signed off.

* Both levels are closed on the cell Liberty of the OpenROAD flow scripts'
  SG13G2 platform (revision 0.1.3), which sign-off reads. With the kit's own
  revision 0.1.4 the partition misses setup by 0.058 ns at the slow corner
  (Constraints above). Chip timing must use revision 0.1.3 or time the block
  again.
* The widest ``axi_clk`` port register is the flop behind the AXI reset
  synchronizer, 0.163 ns after the mean at the slow corner, where the other
  ``axi_clk`` port registers lie within 0.019 ns.
* Release 1.2 (``v1.2``) reads its reset state across the clock domains from
  flip-flops with an asynchronous clear, whose path into the other domain no
  timing check covers, and its hand-off SDC files need the sign-off
  installation. Release 1.3 mends both, so release 1.2 must not be used.
