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

The top is not signed off. Its first whole sign-off run (2026-12-23-top-5)
fails on setup, hold, clock port skew, slew and capacitance, one antenna net
and its structure list, and every miss stands in ``signoff/pending``. Figures
from the top come from that run or its database unless another run is named,
and describe the block as it now stands, not a signed-off result. The partition
is signed off (2026-12-23-engine-9). Figures that rest on the partition's
abstract, timing model or power figure rather than its layout are marked as
estimates.

Pins and edges
--------------

Every signal pin lies on the west, east or north edge. The groups and their
regions are set by ``flow/top/floorplan.tcl``, and the positions below are
those of the top's abstract written from the database of 2026-12-23-top-5. The
origin is the lower-left corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 18 36 9 10 27

   * - Group
     - Ports
     - Edge
     - Layer
     - Position (um)
   * - edge stream
     - ``edge_valid``, ``edge_ready``, ``edge_last``, ``edge_data[63:0]``
     - west
     - Metal3
     - y 1,395.1 to 1,450.8, beside the north channel
   * - distance stream
     - ``dist_valid``, ``dist_ready``, ``dist_last``, ``dist_data[63:0]``
     - east
     - Metal3
     - y 873.5 to 929.1, beside the south channel
   * - macro BIST
     - ``bist_*`` (147 pins)
     - north
     - Metal2
     - x 150.6 to 291.0, north-west strip
   * - scan, west
     - ``scan_in`` and ``scan_out`` of chains 0 to 3, 8 to 11 and 16 to 18
     - north
     - Metal2
     - x 332.1 to 352.4
   * - core clock
     - ``clk``
     - north
     - Metal4
     - x 1,743.8, in the 22.56 um gap between engines 0 and 1
   * - core reset, test controls
     - ``rst_n``, ``test_mode``, ``scan_en``
     - north
     - Metal2
     - x 1,744.2 to 1,751.1, in the same gap
   * - scan, east
     - ``scan_in`` and ``scan_out`` of chains 4 to 7 and 12 to 15
     - north
     - Metal2
     - x 3,142.0 to 3,156.6
   * - AXI domain
     - ``axi_clk``, ``axi_rst_n``, ``s_axi_*``, ``scan_in[19]``,
       ``scan_out[19]``
     - north
     - Metal2
     - x 3,362.8 to 3,467.6, north-east strip
   * - supply
     - ``VDD``, ``VSS``
     - west, east
     - TopMetal2
     - both ends of every TopMetal2 strap (Power below)

The script places each group as one block inside its region, in the order in
which it lists the group's pins, and leaves ``rst_n``, ``test_mode`` and
``scan_en`` free within the gap. Pins on the west and east edges are on Metal3.
North-edge pins may use Metal2 or Metal4, and in this build all of them are on
Metal2 except ``clk``, which the script places itself on Metal4 at the middle
of the die.

The specification fixes the edges of the edge stream (west), the distance
stream (east), and AXI4-Lite and the macro BIST port (north). The scan pins are
not fixed and can be moved at the chip's request. A move takes a new floorplan
and route of the top, because the south-row partitions' scan outputs already
cross the die to the north edge with little margin (``scan_out[8]``, output
setup -0.067 ns in functional mode at the slow corner, 2026-12-23-top-5,
estimate).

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

The paths between the clocks were read from the routed database of
2026-12-23-top-5 with ``flow/report/interclock.tcl`` (register to register,
functional mode, 0.25 ns skew in the uncertainty):

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 14 40

   * - Paths
     - Endpoints
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Worst hold path
   * - ``clk`` to ``axi_clk``
     - 50
     - +4.150
     - -0.239
     - ``event_toggle`` to ``u_axi_regs.event_previous``
   * - ``axi_clk`` to ``clk``
     - 4
     - +3.727
     - +0.358
     - ``axi_alive`` to ``u_sequencer.enable_hold``

The hold miss is the first stage of the window-event crossing, which the
sign-off run also reports (-0.129 ns slow, -0.186 ns typical, -0.239 ns fast).
It is open for the repair after routing. Until then the path holds only while
``axi_clk`` reaches its pin no more than about 0.01 ns after ``clk``
(0.25 - 0.239 ns). In chip-level timing ``axi_clk`` must be generated from the
same source as ``clk`` through the divider, so that the two clock pins of the
block's model are related.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low and asynchronous at the pins. Each
is synchronized in its own domain by ``kampar_reset_sync``, two flip-flops
without asynchronous clear, whose second stage drives every reset of the
domain. A pin first sampled low at edge t puts its domain into reset just after
edge t + 1, and a pin first sampled high at edge r releases it just after edge
r + 1. Both clocks must run while either reset is asserted.

============= ============ ================================= ======================================
Reset         Domain       Minimum length                    Outcome
============= ============ ================================= ======================================
``rst_n``     ``clk``      4 ``clk`` cycles (33.9 ns)        The window in progress is abandoned
                                                             and not counted. Both streams, the
                                                             BIST port and every engine return to
                                                             idle, and buffer contents are
                                                             undefined. AXI registers keep their
                                                             values, ``STATUS.CORE_RESET`` reads 1
                                                             and AXI accesses continue.
``axi_rst_n`` ``axi_clk``  4 ``axi_clk`` cycles (67.8 ns)    AXI registers return to their reset
                                                             values and a transfer in progress is
                                                             lost. The window in progress
                                                             completes, and its event is recorded
                                                             only if it falls after the AXI domain
                                                             has left reset. ``bist_ready`` falls.
both                                                         Every state above returns to reset.
============= ============ ================================= ======================================

The minimum length allows for a first sample lost to metastability and still
gives the domain three edges of reset, which clear every pipeline valid, skid
entry and FIFO pointer. The macros are never reset. Neither reset alone issues
a command or an event. No port accepts a transfer while the logic behind it is
in reset, and every port accepts one at the first edge at which its ready is
sampled high afterwards. The full rules are in the Kampar-EDT interface,
"Clocks and resets".

The functional constraints bound the wire from each reset pin to the first
synchronizer stage to half a core period (``set_max_delay 4.235
-ignore_clock_latency``) and remove its hold check, which a metastable first
stage cannot fail. In ``test_mode`` the synchronizers are bypassed and both
resets come straight from the pins. The shift constraints time them as ports,
``rst_n`` against ``clk`` and ``axi_rst_n`` against ``axi_clk``, driven by the
tester in step with the clock. The top's testbench applies each reset alone at
its minimum length in mid-window (``reset_core``, ``reset_axi``) and both
together (``reset_both``), and these runs passed in the sign-off run of
2026-12-23-top-5 (RTL).

Port timing
-----------

The constraints assume an ``sg13g2_buf_2`` driving every input and a 10 fF
load on every output. Input and output delays count from the mean clock
arrival at the block's own port registers (``at_mean_arrival`` in the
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

The mean clock arrival at the port registers in 2026-12-23-top-5 is 2.717 ns
for ``clk`` and 2.840 ns for ``axi_clk`` at the slow corner, 1.137 and 1.196 ns
at the fast corner. The port registers of ``clk`` are not yet balanced. The
``bist_dout`` registers are clocked up to 0.886 ns before that mean at the
slow corner, and 126 of the 351 port registers lie more than the allowed
0.5 ns from it. At the same run, of the 186 output ports, ``scan_out[8]`` misses
output setup by 0.067 ns (slow, estimate) and ``bist_dout[56]`` misses output
hold by 0.014 ns (fast).

Scan and test
-------------

Scan is full scan with clock gating, in 20 chains. Chains never mix ``clk``
and ``axi_clk`` flip-flops and hold at most 1,000 flip-flops each. The
partitions' chains reach the top's scan ports directly, with no top-level
logic in between.

========= ======================= =========== =================== ============
Chains    Level                   Clock       Flip-flops          Pins
========= ======================= =========== =================== ============
0 to 3    ``u_engine0``           ``clk``     584, 585, 585, 585  north-west
4 to 7    ``u_engine1``           ``clk``     584, 585, 585, 585  north-east
8 to 11   ``u_engine2``           ``clk``     584, 585, 585, 585  north-west
12 to 15  ``u_engine3``           ``clk``     584, 585, 585, 585  north-east
16 to 18  top                     ``clk``     944, 945, 945       north-west
19        top                     ``axi_clk`` 104                 north-east
========= ======================= =========== =================== ============

The lengths are those of the routed netlists of 2026-12-23-engine-9 and
2026-12-23-top-5. The chains were shifted through in simulation
(``tests/scan``) on the placed netlists of 2026-12-22-engine-3 and
2026-12-22-top-1, which had the same lengths.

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
windows. The chip raises ``bist_en`` to request them. The sequencer then
starts no new window, and ``bist_ready`` rises once the current window has
drained and both resets are released. While ``bist_ready`` is high,
``edge_ready`` stays low. An access is accepted at an edge where ``bist_valid``
and ``bist_ready`` are both high, at most one a cycle, and accesses presented
while ``bist_ready`` is low are ignored.

================ ==================================================================
``bist_sel``     Target
================ ==================================================================
0 to 7           buffer macro ``2 bank + parity``, 64 bits, ``bist_addr[8:0]``
16 to 31         engine ``bist_sel[3:2]``, stack macro ``bist_sel[1]``, port A or
                 B by ``bist_sel[0]``, 32 bits, ``bist_addr[7:0]``
8 to 15          no macro, a write is dropped and a read returns 0
================ ==================================================================

A read accepted at edge t returns its data on ``bist_dout`` with
``bist_dout_valid`` at edge t + 5, for one cycle. A write takes effect before
any access accepted later, and accesses may follow on consecutive edges.
``bist_ready`` falls within two cycles of ``bist_en`` falling or of either
domain entering reset. The protocol is specified in the Kampar-EDT interface,
"BIST port". The ``bist`` run of the top's testbench writes and reads every
macro port and passed in the sign-off run of 2026-12-23-top-5 (RTL).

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

========================== ======== ================= ================= ==============================
Level                      Limit    ``VDD``           ``VSS``           Run
========================== ======== ================= ================= ==============================
``kampar_engine``          1.5%     0.079% (0.953 mV) 0.062% (0.749 mV) 2026-12-23-engine-9
``kampar_edt`` own grid    1.5%     0.222% (2.660 mV) 0.218% (2.620 mV) 2026-12-23-top-5, estimate
both levels summed         3%       0.301% (3.613 mV) 0.281% (3.369 mV) ``make report`` after top-5
                                                                        with engine-9, estimate
========================== ======== ================= ================= ==============================

The analysis is static at the typical corner with the power of the
``workload`` run, 77.02 mW for the whole block. The top draws each
partition's current at its supply pins from the 13.69 mW of the partition's
own run, so the top's figure and the sum are estimates. The sum adds the worst
drop of each level wherever it lies. The top's drop at the partitions' supply
pins is 2.21 to 2.29 mV.

Views and timing models
-----------------------

``make handoff`` (``flow/handoff/handoff.mk``) collects the views in
``build/handoff`` with a ``MANIFEST.sha256`` of every file.

========================================== ===================================================
File                                       Contents
========================================== ===================================================
``kampar_edt.gds``                         the top with the four partitions merged
``kampar_edt.lef``                         abstract of the top
``kampar_edt_{slow,typ,fast}.lib``         timing model of the top, one corner a file
``kampar_edt.v``                           routed, scan-inserted netlist of the top
``kampar_edt.spef``                        parasitics of the top, nominal extraction
``kampar_edt.{func,shift}.sdc``            constraints of the top, one file a mode
``kampar_edt.views.sdc``                   the functional constraints the models were timed with
``kampar_engine.gds``, ``.lef``, ``.v``,   the same views of the partition
``.spef``, ``_{slow,typ,fast}.lib``,
``.{func,shift}.sdc``
========================================== ===================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The present set was written from the databases of
2026-12-23-top-5 and 2026-12-23-engine-9 with the commands of ``make
handoff`` run by hand, because ``make handoff`` first rebuilds the top with
the scripts of 2026-12-23-top-4, which have not been seen to finish.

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
matching corner of the chip. The sessions that wrote the top's models report
the same worst slacks as sign-off (setup -0.69 ns slow, hold -0.23 ns fast,
2026-12-23-top-5), but a model holds only the paths at the block's boundary.
These internal misses therefore do not show in chip timing that reads
``kampar_edt_*.lib``. Timing the top itself uses its netlist and parasitics
with ``kampar_engine_*.lib`` for the partitions, as sign-off does, or both
netlists flat with four copies of the partition's parasitics, as ``make
report`` does. Flat hold at the fast corner was 0.041 ns worse than the top's
own figure (2026-12-23-top-5).

Abstracts
~~~~~~~~~

Both abstracts are written by ``write_abstract_lef -bloat_occupied_layers``.
The top's obstructs every layer from Metal1 to TopMetal2 from y = 10.71 um to
the top of the ``clk`` pin, so no chip net can pass over the block. The
partition's abstract is 1,368.48 x 684.18 um with its 256 signal pins on Metal4
along its south edge, ``clk`` at the middle of that edge, and its supply pins
on TopMetal1.

Neither abstract carries antenna data.
``build/kampar_engine/kampar_engine.lef`` (sha256 ``e3d4d373...``, the
partition of 2026-12-23-engine-9) has no ``ANTENNA*`` statement on any pin, and
neither has ``kampar_edt.lef``. The top makes up for the partition's missing
data by placing an antenna diode beside every partition input and beside every
gate that a partition output drives (1,554 diodes in the routed database of
2026-12-23-top-3, finished in top-5), and its sign-off notes the partition's
inputs as not checked. Chip wires to the top's pins are unchecked in the same
way. The chip must check them in an antenna run on the merged layout, or
protect each input of the block with a diode.

Open items
----------

These items stand against the block as delivered and are listed in
``signoff/pending`` or the README.

* Setup -0.686 ns at the slow corner, from ``bist_buffer_valid`` to a buffer
  macro input, and hold -0.239 ns at the fast corner on the window-event
  crossing (2026-12-23-top-5), both for the repair after routing.
* Port skew at the ``clk`` port registers of 0.886 ns against 0.5 ns,
  ``scan_out[8]`` output setup and ``bist_dout[56]`` output hold, as above.
* Slew over the limit on 7 pins (worst 2.656 ns against 2.507 ns) and
  capacitance on 10 pins (worst 328 fF against 300 fF), slow corner.
* One antenna net, ``_01164_`` on Metal2, ratio 231 against 200.
* The ``clk`` pin shape is 0.4 x 2.0 um centred on the north edge, so it
  reaches 1.0 um beyond the die (y 2,323.7 to 2,325.7 um), and the top's
  obstructions reach the same height. The chip must keep that strip clear
  until the pin is moved inside the die.
