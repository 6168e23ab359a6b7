Kampar-EDT plan
===============

Kampar-EDT computes, for every pixel of a 128 x 128 edge window, the exact
squared Euclidean distance to the nearest edge pixel and the 6-bit orientation
of that edge. It is built in the IHP SG13G2 PDK for a 118 MHz core clock as two
levels, the top ``kampar_edt`` and the partition ``kampar_engine``, which is
hardened once and placed four times. Ports and registers are specified in the
Kampar-EDT interface.

The transform is separable. A column pass finds, for every pixel, the vertical
distance ``dy`` to the nearest edge in its column. A row pass then takes the
lower envelope of the parabolas ``(x - x')^2 + dy(x')^2`` along every row. Both
passes run in the same four envelope engines and in place in one tile buffer,
so a window is loaded once, transformed twice and drained once.

Units
-----

========================= ========= ===============================================
Unit                      Level     Function
========================= ========= ===============================================
``kampar_ingest``         top       accepts the edge stream and writes the two
                                    words of each beat into one bank
``kampar_tile_buffer``    top       eight 512x64 macros, their read-data
                                    registers and the read words of each bank
                                    and macro row
``kampar_bank_arbiter``   top       request and write registers with their skid
                                    entries, merging of column-pass traffic, the
                                    write word of each macro row, the BIST
                                    request stage, one access per macro per cycle
``kampar_sequencer``      top       window phases, pass starts, window cycle count
                                    and the window event
``kampar_output_packer``  top       reads the finished window in raster order and
                                    drives the distance stream
``kampar_axi_regs``       top       AXI4-Lite register file on ``axi_clk``
``kampar_bist_port``      top       registers the macro BIST port, which acts as
                                    one more requester between windows
``kampar_engine``         partition read FIFO, pixel unpack, build loop, divider,
                                    double-buffered stack, fill sweep, pack and
                                    write-back FIFO
========================= ========= ===============================================

SRAMs, clock gates and reset synchronizers are instantiated only through the
wrappers ``kampar_sram_512x64``, ``kampar_sram_256x32``, ``kampar_clock_gate``
and ``kampar_reset_sync``, and the buffers that hold nets through synthesis
through ``kampar_keep_buffer``. The sizing parameter ``FifoDepth`` lives in the
package ``kampar_pkg``, so the partition is instantiated without parameter
overrides. Each engine reads its index from ``engine_id``, which is tied at the
top.

Algorithm
---------

Both passes work on lines of 128 positions. Some positions of a line carry a
vertex with a height ``f``.

====== ====================== ============================ ===========
Pass   Line, position p       Vertex where                 f(p)
====== ====================== ============================ ===========
column column x, p = row      the edge flag is set         0
row    row y, p = column      the column-edge flag is set  dy(p)^2
====== ====================== ============================ ===========

With ``F(p) = f(p) + p^2`` the parabola of vertex p, evaluated at position q,
is ``q^2 - 2qp + F(p)``. The parabolas of two vertices v < q meet at
``s(v, q) = (F(q) - F(v)) / (2 (q - v))``.

Build
~~~~~

Vertices enter in increasing position. For each vertex q, while the stack holds
at least two entries, with ``v`` on top and ``u`` below it, ``v`` is popped if

.. code-block:: text

   (F(q) - F(v)) * (v - u) <= (F(v) - F(u)) * (q - v)

This is ``s(v, q) <= s(u, v)`` without a division. Then q is pushed with the
boundary ``z = floor(s(v, q))`` against the new top v, clamped to [-1, 128].
On an empty stack q is pushed with z = -1. The floor rounds toward minus
infinity. The clamp changes no result, because the fill passes a boundary below
0 at every position of the line and one above 127 at none.

Fill
~~~~

The fill starts with k = 0 at the bottom of the stack. For q = 0 to 127 it
advances k while an entry k + 1 exists and ``z[k+1] < q``, and then writes
position q from vertex ``v_k``.

====== ========================================================================
Pass   Value written at position q
====== ========================================================================
column column-edge flag 1, ``dy = |q - v_k|``, orientation of ``v_k``
row    ``min((q - v_k)^2 + dy_k^2, 1023)``, orientation of ``v_k``
====== ========================================================================

A column without a vertex is written as 16 zero bits (flag 0). A row without a
vertex occurs only when no column holds an edge, and is written as 1023 with
orientation 0, so a window with no edge gives 1023 and orientation 0 at every
pixel.

In the column pass ``F(p) = p^2`` and ``s(v, q) = (v + q) / 2``. Successive
boundaries therefore rise by at least one, so the column pass never pops and
its fill never advances twice at one position. A column-pass fill takes 128
cycles. In the row pass the fill advances past each vertex once, so a row-pass
fill takes at most 128 + 127 = 255 cycles.

Tie rule
~~~~~~~~

Among the edge pixels at the least squared distance from a pixel, the one with
the smallest column is taken, and among those the one with the smallest row.
Its orientation is returned, and the clamp to 1023 applies to the distance
only. The comparisons above give this rule with no extra logic.

* For an integer position q, ``floor(s) < q`` holds exactly when ``s < q``. At
  a position where the parabolas of ``v_k`` and ``v_k+1`` meet, the fill does
  not advance, because it advances only while z < q. The position stays with
  the earlier vertex, which has the smaller position.
* Where three parabolas u < v < q meet at one point, the pop test holds with
  equality, so v is popped and the point stays with u. In general v is popped
  only when the tie rule would give it no position, so popping never changes
  the result.
* In the column pass the earlier vertex is the smaller row. In the row pass it
  is the smaller column. Within one column all candidates at the least squared
  distance have the same ``dy``, and the column pass has already chosen the
  smallest row among them.

Pixel formats
~~~~~~~~~~~~~

A buffer word holds four pixels. Lane i, in bits ``16i+15:16i``, is the pixel at
column ``4w + i``. A pixel is rewritten in place by each pass.

============ ====================================================== ==================
After        Format (16 bits)                                       Written by
============ ====================================================== ==================
LOAD         ``{edge, 7'b0, 2'b0, orientation}``                    ingest
COLUMN       ``{column_edge, dy[6:0], 2'b00, orientation}``         column-pass fill
ROW          ``{d2[9:0], orientation}``                             row-pass fill
============ ====================================================== ==================

The orientation after LOAD is stored as received and is ignored where the edge
flag is 0. The ROW format is the distance-stream pixel, so the output packer
sends buffer words unchanged.

Window sequence
---------------

The sequencer takes one window at a time through four phases, with no overlap
between windows. ``STATUS.PHASE`` reports the phase.

========= ===========================================================================
Phase     Operation
========= ===========================================================================
IDLE      ``edge_ready`` is raised while ``CTRL.ENABLE`` is 1 and no BIST
          request is pending. The window starts at the edge that accepts its
          first beat.
LOAD      2,048 beats at one per cycle. Each beat is written as two words into the
          even and odd macros of bank ``y % 4`` in the same cycle. The 2,048th
          accepted beat ends the load.
COLUMN    ``seq_start`` with ``seq_pass`` = 0 to all four engines. The phase ends
          once every engine has pulsed ``seq_done`` and the top's request, skid and
          write registers are empty.
ROW       the same with ``seq_pass`` = 1
DRAIN     the output packer reads the 4,096 words in raster order, one per cycle.
          The edge that accepts the last distance beat ends the window, sends the
          window event and returns the sequencer to IDLE.
========= ===========================================================================

Cycle budget
~~~~~~~~~~~~

The window time is counted from the edge that accepts the first edge beat to
the edge that accepts the last distance beat, with both streams always ready.
The worst case is the window that maximizes stack pops.

=================== ============================================================ ==============
Phase               Work                                                         Cycles
=================== ============================================================ ==============
LOAD                2,048 beats                                                  2,048
COLUMN              32 groups x (128 pixels + 16 turnaround), last fill 128      4,736
ROW                 32 rows per engine x (128 pixels + 127 pops + 16             8,928
                    turnaround), last fill and write-back 256
DRAIN               4,096 words                                                  4,096
fill and switches   pipeline fill at each phase, write-queue drain at each pass  about 100
                    end, stalls at column-pass group boundaries                  (estimate)
total                                                                            about 19,900
=================== ============================================================ ==============

The specification's limit is 28,000 cycles, which leaves about 8,100 cycles
(29%). At 8.47 ns a window takes about 169 us. The line turnaround of 16 cycles
is an estimate. It covers the last boundary leaving the divider, the flush of
the stack's top entries and the stack swap. The four engines run their rows in
parallel, so the ROW phase is the longest engine's time. A row costs at most
128 + 127 cycles, one for each position and one for each pop, because a vertex
is popped at most once and the bottom one never. The fill of one line overlaps the build of the next, and both are at most
255 cycles, so only the last fill of a pass adds to the time.

Tile buffer
-----------

The buffer holds one window of 128 x 128 pixels at 16 bits in eight
``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros, two per bank. A pixel at row y,
column x lies in word ``w = x / 4``, lane ``x % 4``, at the word address
``{y[6:0], w[4:0]}`` of the partition ports.

========================== ===============================
Field                      Value
========================== ===============================
bank                       ``y % 4``
macro within the bank      ``w % 2`` (even or odd macro)
macro address (9 bits)     ``{y / 4, w / 2}``
========================== ===============================

The mapping gives the three properties that the cycle budget rests on.

* LOAD writes the two words of a beat (``w`` = 2j and 2j + 1) into the two
  macros of one bank in one cycle.
* In the column pass, group g reads words ``{y, g}`` for y = 0 to 127 from
  macros of parity ``g % 2``, while the fill of group g - 1 writes back to
  parity ``(g - 1) % 2``. Consecutive rows rotate over the four banks.
* In the row pass engine b reads and writes only bank b.

Arbitration
~~~~~~~~~~~

A macro never receives two accesses in one cycle. Ingest, the engines, the
output packer and the BIST port reach the macros only through the arbiter, and
the phases keep them apart, so conflicts arise only between the reads and
write-backs of one pass. No pass reads a word after writing it, so the order of
a read and a write on one macro never changes data.

* A write and a read on one macro in one cycle: the write is served and the read
  one cycle later.
* Column-pass reads: the four engines issue the same sequence in lockstep. One
  read is issued when all four have requested the word, and each engine
  receives its own lane of it.
* Column-pass writes: the four lanes of one word are merged into one full-word
  write once all four are present.
* At a column-pass group boundary the read-ahead of group g + 1 can meet the
  write-back tail of group g - 1 on one macro. The merged write goes first and
  all four engines stall together for one cycle. Reads and writes then advance
  one row per cycle on different banks, so they do not meet again in that
  boundary.
* In the row pass the read of row ``y + 4`` and the write-back of row y can meet
  on one macro of bank b. The write goes first and the engine's FIFOs absorb the
  stall.

Words by macro row
~~~~~~~~~~~~~~~~~~

Only the spine joins the two macro rows (Floorplan), so read data is merged and
write data is chosen beside each row, and only what the other half uses
crosses. The read-data registers of one bank are merged into a bank word, and
those of one macro row into a row word (north: banks 0 and 1, south: banks 2
and 3). A merge is an OR of the registers gated by their returns. This is
exact because at most one macro of a bank returns data in a cycle, and a
column-pass, DRAIN or BIST read is the only return of its cycle.

======================== ===================================================
Consumer                 Read data
======================== ===================================================
engine e, lane e         own bank word in the row pass, north row word OR
                         south row word in the column pass
engine e, other lanes    own bank word, used in the row pass only
output packer            north row word OR south row word
BIST port                north row word OR south row word
======================== ===================================================

Each row has a write word for each parity. It is the LOAD word, the BIST word
or the column-pass merge, and a row-pass write takes its own engine's word
instead. The north row takes LOAD words from the ingest, BIST data from the
BIST request stage and lanes 2 and 3 of the merge from engines 2 and 3. The
south row takes the first two and lanes 0 and 1 from the southbound bus, and
lanes 2 and 3 from its own engines.

The southbound bus is 64 data and 9 address bits, with each source gated by
its own select: the LOAD beat while the ingest writes, lanes 0 and 1 of a
merged column-pass write, and the BIST request stage. A LOAD pixel holds only
its edge flag and orientation, so the two words of a beat cross as one. Byte i
of the bus holds pixel i of the beat as on the edge stream, with bit 6 at 0,
and the south row rebuilds the LOAD format from it.

A BIST request to the buffer passes a request stage in the cycle after the
BIST port's register. Each macro row has its own valid, slot and write flops
beside it, which select its macros. The data and address are held once beside
the north row and reach the south row on the southbound bus, on the same
one-cycle path as its LOAD and column-pass data. No BIST port register drives a
macro pin.

The row words and the southbound bus pass through ``kampar_keep_buffer``, one
kit buffer per bit. ABC cannot map a consumer across them, so no consumer is
rebuilt from the other row's registers. The floorplan removes these buffers
again before placement.

Read path and latency
---------------------

An engine's read takes four clock edges from its request port to the capture of
the data at its read-data port, without contention, in both passes.

==== ============================================================= ============
Edge Stage                                                         Place
==== ============================================================= ============
0    engine launches ``rd_req_*`` from a flop at its port edge     partition
1    request register (or skid bypass), then arbitration and       top channel
     macro select drive the macro pins with no register between
2    macro captures address and enable                             macro
3    read-data register at the macro pins, no logic before it      top channel
4    bank or row word and its wire, captured by the read FIFO      partition
==== ============================================================= ============

The macro's clock to output is 6.4 to 6.7 ns at the slow corner. With 5% OCV and
0.25 ns of uncertainty that leaves about 1.2 ns of the 8.47 ns cycle for the
wire and setup of the read-data register, which is why that register sits at
the pins. The row merge and the long wires to the engines get the whole next
cycle. The path from the request register through arbitration to the macro
pins also has one cycle and is checked at sign-off at the slow corner.

Every accepted ``bist_valid`` follows the same stages. A buffer read accepted
at edge t passes the BIST port register (t), the BIST request stage of its
macro row (t + 1), the macro (t + 2) and the read-data register (t + 3), and
its row word is loaded into the output register at t + 4. A stack read passes the BIST port register (t), the engine's
input flop (t + 1), the stack macro (t + 2) and the engine's output flop
(t + 3), and reaches the same output register at t + 4. Both therefore appear
at edge t + 5, which is the interface's ``BistReadLatency``.

Stop protocol
~~~~~~~~~~~~~

Every partition port is registered on both sides, so ``rd_req_ready`` is a stop
signal with a fixed lag, not a handshake. The engine launches at an edge only if
its registered copy of ``rd_req_ready`` from the edge before was high. Suppose
the request captured at edge s cannot go to the macro at edge s + 1. The top's
``rd_req_ready`` flop falls at edge s + 1, the engine's copy at edge s + 2, and
the engine launches nothing at edge s + 3. The requests launched at edges s,
s + 1 and s + 2 still arrive while the request register is occupied, three in
all.

Each request register and each write register in the top has three skid entries
behind it, so every request is taken exactly once and in order. The top holds
``rd_req_ready`` high only while its queue has room for every request that can
still arrive, so the skid entries never overflow. The skid entries are bypassed
when empty, so an unstalled request still reaches the macro at edge 2.
``wr_valid`` and ``wr_ready`` follow the same rule. A bench assertion fails on
any skid overflow.

FIFO depth
~~~~~~~~~~

An engine launches a read only when its read FIFO has an entry that no
outstanding request has claimed. The entry stays claimed for the round trip of
four cycles, one stall at a macro, and the three-cycle stop lag of the request
port, eight cycles in the worst case. In the column pass the engine takes one
word per cycle, so a ``FifoDepth`` of 8 keeps full rate. The write-back FIFO
faces the same stall and lag on the write port.

A depth of 16 was planned, which keeps full rate when a second stall falls
while the skid entries are still draining. The FIFOs are the partition's size
driver (2,304 flops at 16), so ``FifoDepth`` is fixed after the first synthesis,
between 8 and 32, at the value that brings the partition nearest 14,000 placed
cells. The first synthesis at 16 gave 16,135 cells and 23,371 placed cells
(runs 2026-12-22-engine-1 and -2), so every allowed depth lies above 14,000 and
the depth is fixed at 8 (15,757 synthesized cells and 2,339 flops in run
2026-12-22-engine-3). The extra stalls that 8 gives away cost a few
cycles a window, measured in the window time. The partition outline and the
scan chains are fixed with it.

Envelope engine
---------------

Pixels of a line enter the build loop at one per cycle from the read FIFO. In
the row pass the engine unpacks four pixels from each word. A position without a
vertex takes its cycle and is skipped.

The pop test makes one decision per cycle and cannot be pipelined. ``F`` fits 15
bits (at most 2 x 127^2 = 32,258), its differences 16 bits signed, and vertex
distances 7 bits, so the test is two 16 x 8 multiplies, a compare and the
stack-top mux. The top four stack entries are held in flops with their ``F``
values, and a refill from the stack macro is read two cycles before it can be
needed. Back-to-back pops then never wait for the macro, and neither the macro's
clock to output (5.2 to 5.6 ns at the slow corner) nor the squaring of a
refilled ``dy`` lies in the loop.

A pipelined divider computes each pushed boundary at one division per cycle.
The quotient is clamped to [-1, 128], so it needs only a sign and eight bits.
A result whose entry was popped first is not cancelled. It lands on no slot, or
on the entry pushed next at the same index, whose own result overwrites it two
cycles later, before that entry can be spilled. The stack macros' bit masks
are tied to all ones, so every stack write is a whole entry. An entry is
therefore spilled to the macro only after its boundary has left the divider,
and entries waiting for a boundary stay in flops with the top four.

The stack is double-buffered in two ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros
behind ``kampar_sram_256x32``, one for the line being built and one for the line
being filled, swapped at every line. The build spills on port A and refills on
port B of its macro, and the fill reads port B of the other. The two ports of
one macro never access one address in the same cycle.

============ ===== ======
Stack field  Bits  Range
============ ===== ======
vertex       7     0 to 127
``dy``       7     0 to 127
orientation  6
boundary     9     -1 to 128
============ ===== ======

The fill emits one pixel per cycle and can advance one vertex in the same cycle.
A second advance at one position costs one more cycle. The engine packs the row
pass's pixels four to a word and writes each word with all four lanes. In the
column pass it writes its own lane of every word, with ``wr_lanes`` one-hot.

BIST ownership
--------------

The BIST port owns the macros only between windows. Raising ``bist_en`` stops
the sequencer from starting another window. ``bist_ready`` rises once the
current window has drained and both domains are out of reset, and
``edge_ready`` stays low while it is high. The top then raises each engine's
``bist_en``, and an idle engine hands its stack macro pins to its BIST inputs.
Buffer accesses go through the arbiter as one more requester.

Every BIST access uses the functional pins. The macros' own BIST pins are tied
off (``A_BIST_EN`` low), which keeps them off the hold-fixing list and means
that a change of ``bist_en`` never switches a macro's input path.

Clocks
------

============= ======================= ================ ============================
Clock         Period, func            Period, shift    Source
============= ======================= ================ ============================
``clk``       8.47 ns (118 MHz)       40 ns (25 MHz)   chip clock generator
``axi_clk``   16.94 ns (``clk`` / 2)  40 ns (25 MHz)   chip clock generator
============= ======================= ================ ============================

In functional mode ``axi_clk`` is ``clk`` divided by two at the chip's clock
generator, with its rising edges on alternate rising edges of ``clk``. The
constraints define it as a clock generated from ``clk`` at its own port, so the
two domains are timed as synchronous and no synchronizer lies between them.
The skew between the ``clk`` and ``axi_clk`` ports must stay within 0.25 ns of
either sign at the block's pins. Chip integration must check this, because
neither the block's sign-off nor its Liberty model can see the divider. The
constraints add the skew to the uncertainty of every path between the clocks.

================================ ========= ========
Paths                            Setup     Hold
================================ ========= ========
within ``clk`` or ``axi_clk``    0.25 ns   0.05 ns
between ``clk`` and ``axi_clk``  0.50 ns   0.30 ns
================================ ========= ========

These hold in both modes, with 5% OCV derates. No path between the clocks is a
multicycle path, because the core cannot tell which ``clk`` edge is also an
``axi_clk`` edge. A path between the clocks therefore has one ``clk`` period in either
direction.

The clock enters on the north edge in the gap between engines 0 and 1 and is
rooted in the spine. Each partition's clock pin is placed at the middle of its
port edge.

Clock trees
~~~~~~~~~~~

Both levels build their trees with OpenROAD's builder and then shape them by
script. The kit's fanout limit of 8 applies to clock nets, so leaves hold at
most 8 sinks and a buffer with more loads is split into two on the same input
net.

=============================== ===================================================
Group                           Placement in the tree
=============================== ===================================================
partition registers             leaves of the partition's own tree, rooted at its
                                clock pin; registers that the builder hangs on a
                                trunk buffer get a leaf buffer of their own
partition build loop            three groups clocked late for useful skew, set in
                                the clock-tree stage: on each leaf a group's
                                registers stand behind a buffer of their own
                                (table below)
top registers                   leaves of the top's tree, as in the partition
top clock gates                 hung one level up for each 0.14 ns by which their
                                registers come after the mean of all registers
top port registers              planned at the mean of all the top's registers of
                                their clock less 0.05 ns; a leaf with one more
                                than 0.20 ns ahead gets a chain of buffers in
                                front of its registers, at the clock tree and
                                again in each repair round after routing
top scan chain ends             a flop without a clock gate, since a chain's last
                                flop is a port register in functional mode
buffer macros                   on a leaf of the read-data clock gate nearest to
                                them, so a macro is clocked with the registers that
                                take its read data
partitions                      clock pins on the top's register tree; their own
                                insertion delay is not balanced by the top
``axi_clk`` registers           a chain of buffers at the root brings their mean to
                                that of the ``clk`` registers
=============================== ===================================================

The build loop's useful skew serves the registers that take the pop decision
last while their outputs have time to spare. A group's latency is the mean
added delay from the leaf net to its registers' clock pins, read on the
routed partition of run 2026-12-24-release-3 at the slow corner.

============== ====================================================== ============================ ========
Group          Registers                                              Leaf buffers                 Latency
============== ====================================================== ============================ ========
stack_entries  ``u_build`` ``pair_height``, ``pair_product``,         ``sg13g2_buf_1``, then       0.27 ns
               ``slot_height``, ``slot_dy``, ``slot_orient``,         ``sg13g2_buf_2``
               ``spare`` (255)
pixel_payload  ``pixel_dy``, ``pixel_orient`` (13)                    ``sg13g2_buf_1``, then       0.25 ns
                                                                      ``sg13g2_buf_2``
pop_operands   ``pixel_height``, ``u_build.pair_span`` (36)           ``sg13g2_buf_4``             0.15 ns
============== ====================================================== ============================ ========

No other register of the partition is skewed, and no buffer is added on one
of its clock pins after routing.

The partition's Liberty view carries its insertion delay as the clock tree
path of its clock pin, and its port timing includes it. The top's tree is built
without balancing that delay, because balancing it put the top's read-data
registers 4.8 ns after the partitions' clock pins and failed the read return
(run top-4). The partitions' registers are then clocked after the top's, the
direction that the read return needs.

Planned latencies of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock-tree stage finds each group by query and sets its latency against
the mean arrival of all the top's registers of ``clk``, each read midway
between its early and late edge, as sign-off reads it. The repair rounds after
routing check the port registers again on the extracted wires.

=============================== ============================= ==========================================
Group                           Planned arrival               Reason
=============================== ============================= ==========================================
port registers, every interface the mean less 0.05 ns;        sign-off counts the port budgets and the
                                a leaf more than 0.20 ns      port skew from the mean; the output packer
                                ahead gets buffers            takes ``dist_ready`` and launches the
                                                              distance stream, and at the mean its input
                                                              paths gain what its outputs, with over
                                                              1 ns of setup, lose
scan chain ends                 a flop without a clock gate   the last flop times to ``scan_out`` in
                                                              functional mode
buffer macros                   their read-data gate's net,   the read's 6.4 ns clock to output
                                a gate's tree ahead of the
                                read-data registers
read-data registers             behind their eight gates,     the read broadcast into the partitions
                                after the buffer macros
partition registers             their own trees after the     the read return; balancing them failed
                                partitions' clock pins        in top-4
gated registers                 gate one level up for each    a gate's own tree comes about 0.5 ns late
                                0.14 ns late, where the net
                                above has room
``axi_clk`` registers           the mean of the ``clk``       crossings see the clocks as at the pins
                                registers
other ungated registers         not planned                   as the builder leaves them
=============================== ============================= ==========================================

Measured on the top's build 2026-12-24-top-21 (``make report-clock-groups``,
sign-off's extraction, functional mode), as offsets from the mean of the
``clk`` registers (2.739 ns slow, 1.718 ns typical, 1.146 ns fast):

========================== ====== ========================== ===================
Group                      Count  Slow, min / mean / max      Fast, min / max
========================== ====== ========================== ===================
edge stream ports          74     -0.186 / -0.148 / -0.077    -0.097 / -0.049
distance stream ports      118    -0.172 / -0.022 / +0.078    -0.083 / +0.038
macro BIST ports           156    -0.194 / -0.032 / +0.215    -0.105 / +0.055
scan ports                 5      -0.141 / +0.041 / +0.212    -0.062 / +0.128
tile buffer read data      512    -0.181 / +0.070 / +0.502    -0.103 / +0.239
tile buffer, other         64     -0.771 / -0.667 / -0.613
bank arbiter queues        1286   -0.840 / +0.043 / +0.477
bank arbiter, other        224    -0.732 / -0.054 / +0.477
sequencer                  33     -0.819 / -0.448 / -0.061
output packer, non-port    349    -0.786 / +0.027 / +0.160
ingest, non-port           11     -0.273 / -0.232 / -0.137
BIST port, non-port        18     -0.763 / -0.563 / -0.163
every ``clk`` register     2852   -0.840 / 0 / +0.502          -0.370 / +0.239
``axi_clk`` registers      104    -0.008 / 0 / +0.007          -0.008 / +0.006
========================== ====== ========================== ===================

Every port register lies within 0.215 ns of the mean at the slow corner,
0.155 ns at the typical and 0.128 ns at the fast one. The spread of the
``clk`` registers is 1.342 ns at the slow corner (1.433 ns in release 1.2, in
the same reading). What is left of it is not planned: the ungated control
registers of the tile buffer, sequencer and BIST port stand 0.4 to 0.8 ns
before the mean, and the gated trees of read-data gates 5 to 7 and write
queues 2 and 3 up to 0.50 ns after it. Hanging those gates higher
(2026-12-24-top-18) cut the spread to 1.335 ns but moved the read-data
registers away from the partitions and cost 111 more hold cells, so it is
not done.

Measured clock arrival
~~~~~~~~~~~~~~~~~~~~~~

Clock arrival at the sinks of both levels, from the flat timing of
``make report`` in run 2026-12-24-release-4 (release 1.2). Each figure is the
latest rising arrival at a pin, on extracted parasitics with propagated clocks
and the 5% late derate. The flip-flops of a partition are counted with its
instance, and the top's own with the top.

============================ ============ ======================= ======== ======================= ========
Group                        Clock pins   Slow, min / mean / max  Spread   Fast, min / mean / max  Spread
============================ ============ ======================= ======== ======================= ========
``u_engine0`` flip-flops     2,343        3.286 / 3.762 / 4.084   0.798    1.355 / 1.555 / 1.695   0.340
``u_engine1`` flip-flops     2,343        3.441 / 3.916 / 4.238   0.798    1.429 / 1.628 / 1.769   0.340
``u_engine2`` flip-flops     2,343        3.878 / 4.354 / 4.676   0.798    1.657 / 1.857 / 1.997   0.340
``u_engine3`` flip-flops     2,343        3.803 / 4.279 / 4.601   0.798    1.668 / 1.867 / 2.008   0.340
top flip-flops, ``clk``      2,860        2.002 / 2.888 / 3.506   1.505    0.820 / 1.213 / 1.532   0.712
buffer macros                8            2.140 / 2.374 / 2.711   0.571    0.876 / 0.989 / 1.186   0.310
``u_engine0`` stack macros   4            3.544 / 3.544 / 3.545   0.001    1.486 / 1.486 / 1.486   0.000
``u_engine1`` stack macros   4            3.699 / 3.699 / 3.699   0.001    1.559 / 1.560 / 1.560   0.000
``u_engine2`` stack macros   4            4.136 / 4.136 / 4.136   0.001    1.788 / 1.788 / 1.788   0.000
``u_engine3`` stack macros   4            4.061 / 4.062 / 4.062   0.001    1.798 / 1.798 / 1.798   0.000
every ``clk`` flip-flop      12,232       2.002 / 3.800 / 4.676   2.674    0.820 / 1.607 / 2.008   1.188
``axi_clk`` flip-flops       104          2.961 / 2.969 / 2.975   0.014    1.244 / 1.253 / 1.259   0.015
============================ ============ ======================= ======== ======================= ========

Arrivals and spreads in ns from the clock pin of the block. A stack macro
counts its two clock pins.

Every partition has the same tree and the same spread, so the engines differ
only in the top's tree up to their clock pins. Engines 2 and 3 are clocked
about 0.5 ns after engine 0 at the slow corner (0.3 ns at the fast corner).
The flip-flops and stack macros of every partition are clocked after the top's
flip-flops and buffer macros on average (means of 3.544 to 4.354 ns against
2.888 and 2.374 ns at the slow corner), which is the direction that the read
return needs.

The top's sign-off in run 2026-12-24-release-4 reports its clocks at the top
level, with each partition as its timing model:

========================================== ========= ========= ========= =========
Figure                                     Slow      Typical   Fast      Limit
========================================== ========= ========= ========= =========
mean arrival, ``clk`` (ns)                 2.752     1.729     1.156
mean arrival, ``axi_clk`` (ns)             2.828     1.759     1.193
port skew, ``clk``, functional (ns)        0.488     0.326     0.223     0.5
port skew, ``axi_clk``, functional (ns)    0.008     0.008     0.008     0.508
port skew, ``clk``, shift (ns)             0.846     0.547     0.375     1.2
port skew, ``axi_clk``, shift (ns)         0.008     0.008     0.009     1.2
clock slew (ps)                                      99.6                150
========================================== ========= ========= ========= =========

Port skew is the largest distance of a port register's clock arrival from the
mean arrival, which is also where the port budgets count from. The widest
``clk`` port register is ``u_output_packer.read_index[0]`` in functional mode
and ``u_bank_arbiter.gen_queue[1].u_write_queue.ready`` in shift mode, both
clocked early. The top's own clock network draws 4.47 mW of the block's
75.53 mW in the same run (``workload`` test, typical corner). In release 1.1
(2026-12-23-release-2) the ``clk`` port skew was 0.493 ns at the slow corner.

Signals between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

No one-cycle strobe crosses between the domains. Events are toggles with their
data held, and controls and states are levels.

==================================== ============ ==============================
Signal                               Direction    Kind
==================================== ============ ==============================
``CTRL.ENABLE``                      AXI to core  level
window event                         core to AXI  toggle, with ``WINDOW_CYCLES``
                                                  and error bits held until the
                                                  next event
``STATUS`` fields                    core to AXI  levels
core reset state                     core to AXI  level from a core flop
AXI reset state                      AXI to core  level from an AXI flop
==================================== ============ ==============================

The receiving domain detects a toggle against a previous-value flop. That flop
has no reset and keeps sampling through either domain's reset. A change is
acted on only while both domains are out of reset and after the two values have
matched once. A reset of either domain alone then never replays an old event,
for example after an odd number of windows has left the toggle at 1. Because
the flop samples during reset, a reset of the minimum length also gives it a
known value after power-up.

Resets
------

``rst_n`` and ``axi_rst_n`` are each synchronized in their own domain by a
``kampar_reset_sync``, two flops without asynchronous clear. The second flop
drives every reset of the domain, so assertion and release both start on one
clock edge, and recovery and removal at the asynchronous clears are timed like
any other path. The path from a clear pin through its flop is not timed, so no
flop with an asynchronous clear is read by the other domain. Those flops
(``ctrl_enable``, the sequencer's phase and window event, and a copy of
``bist_ready``) take the reset synchronously, one edge after the others, and
each domain reads the other's reset state (``axi_alive`` and ``core_alive``)
as the AND of the other synchronizer's second flop and a flop behind it, low
from just after edge t + 1 to just after edge r + 2. ``make test-reset-crossing`` checks
the RTL for such flops. The partitions receive the synchronized core reset. The block leaves reset
two cycles of its own clock after the pin is released. In ``test_mode`` the
synchronizers are bypassed and both resets come straight from their pins.

Each reset must last at least 4 cycles of its own clock with both clocks
running (33.9 ns for ``rst_n`` and 67.8 ns for ``axi_rst_n`` in functional
mode). The first sample may be lost to metastability, so 4 cycles give the
synchronizer at least three clean samples and the domain at least three edges
of reset. Every pipeline valid flop, skid entry and FIFO pointer clears on the
first of them. For the core reset, three ``clk`` edges always span an
``axi_clk`` edge, so the AXI domain sees the core's reset state.

A reset of one domain alone behaves as given in the Kampar-EDT interface,
Clocks and resets. A core reset abandons the window in progress and returns
the engines, arbiter, skid entries, sequencer, ingest, packer and BIST port to
idle. The macros are not reset, so the buffer and stack contents are undefined.
The AXI registers keep their values and ``STATUS.CORE_RESET`` reads 1. An AXI
reset returns the AXI registers to their reset values. While the AXI domain is
in reset the core holds the last ``CTRL.ENABLE`` it saw, so the reset issues no
command and windows go on. Their events are not recorded, and ``bist_ready``
falls. No port accepts a transfer while
the logic behind it is in reset.

Scan and modes
--------------

======= ============= =========== ==================================
Mode    ``test_mode`` ``scan_en`` Clocks
======= ============= =========== ==================================
func    0             0           ``clk`` 118 MHz, ``axi_clk`` 59 MHz
shift   1             1           both 25 MHz
======= ============= =========== ==================================

Scan is full scan with clock gating. Clock gates are ``sg13g2_slgcp_1`` behind
``kampar_clock_gate``, with ``scan_en`` as the test enable. In ``test_mode`` the
macros are disabled. A chain never mixes ``clk`` and ``axi_clk`` flops and
holds at most 1,000 flops. The partition's chains reach top-level scan ports
directly, with no top-level logic in between.

======== ============= =========== =====================================
Chains   Level         Clock       Flops (estimate)
======== ============= =========== =====================================
0 to 15  engine i / 4  ``clk``     about 3,100 per engine, 775 per chain
16 to 18 top           ``clk``     about 2,500, 840 per chain
19       top           ``axi_clk`` about 150
======== ============= =========== =====================================

This gives 20 scan ports at the top and four at each partition. The chain
counts, and so the widths of ``scan_in`` and ``scan_out``, are fixed in the RTL
after the first synthesis, together with ``FifoDepth``.

Memories
--------

=================================== ======================= ================= ============== =======================
Macro                               Count                   Size (um)         Use            Wrapper
=================================== ======================= ================= ============== =======================
``RM_IHPSG13_1P_512x64_c2_bm_bist`` 8                       784.48 x 191.34   tile buffer    ``kampar_sram_512x64``
``RM_IHPSG13_2P_256x32_c2_bm_bist`` 2 per engine, 8 in all  702.83 x 136.97   envelope stack ``kampar_sram_256x32``
=================================== ======================= ================= ============== =======================

The wrappers tie the bit masks to all ones and ``A_DLY`` (and ``B_DLY``) to 1
as the datasheet requires, and tie off every BIST pin. Timing uses the kit's
slow and fast Liberty models of both macros.

The macros' input hold is up to 1.4 ns at the slow corner and 0.6 ns at the
fast one, on about 1,300 functional input pins. It is met with delay cells,
about one per pin, so about 610 at the top and 170 in each partition
(estimate).

The memory release in use withdraws ``RM_IHPSG13_1P_1024x64_c2_bm_bist``. The
flow reads the kit through a set-up script that builds a run-time copy of it
without that macro, and the flow fails if any step, netlist or library asks for
it.

Floorplan
---------

Signals route on Metal1 to Metal5. Metal2 and Metal4 are vertical at 0.48 um
pitch, and Metal1, Metal3 and Metal5 horizontal at 0.42 um. Every macro blocks
Metal1 to Metal4.

Partition
~~~~~~~~~

The partition's standard-cell area at depth 16 is estimated at 320,000 um2,
from about 3,100 scan flops at 64 um2 and about 11,000 other cells at 11 um2.
Utilization is 56%, counted as cells plus macros over the core.

======================================== =====================
Item                                     Area or size
======================================== =====================
standard cells (estimate)                320,000 um2
two stack macros                         192,500 um2
core at 56%                              915,000 um2
outline at 2:1                           about 1,355 x 677 um
======================================== =====================

The final outline follows the first placement. It is set from the placed cell
area once ``FifoDepth`` is fixed, at the same 56%. The RTL freeze fixed
1,391.04 x 695.52 um. Once the build's unused logic came out, the routed
partition held 512,243 um2 of cells and macros, 54.7% of that core, so the
outline is now 1,376.16 x 687.96 um with a core of 1,360.80 x 672.84 um
(915,600 um2, 55.7% in run 2026-12-24-engine-22). The port pins keep their
places measured from the partition's west corner.

The tile-buffer port runs along one long edge, south in the partition's own
frame, and carries every signal pin. The two stack macros sit along the
opposite edge. They do not fit side by side (2 x 703 um), so they are stacked
face to face around a pin channel that opens toward the engine core. The FIFOs
sit along the port edge and the build loop between the FIFOs and the stack.

Top
~~~

The top is a 3:2 rectangle set by four 784-um buffer macros in a row with the
spine between them, and by the engine rows with their strips.

.. list-table::
   :header-rows: 1

   * - Direction
     - Contents
     - Size (um)
   * - west to east, macros
     - 4 x 784.48 + 240 spine
     - 3,378
   * - west to east, engines
     - 330 strip + 2 x 1,355 + 30 gap + 330 strip
     - 3,400
   * - north to south
     - 2 x 677 engines + 2 x 260 channels + 2 x 191.34 macro rows
     - 2,257
   * - outline
     - the larger width and the height, with edge margins of about 20 um
     - about 3,440 x 2,295

========================= ==========================================================
Region                    Contents
========================= ==========================================================
north row                 engines 0 (west) and 1 (east), R0, port edges facing
                          south, 30 um apart
north channel, 260 um     bank 0 and 1 read-data registers and the north row word,
                          request, skid and write registers of engines 0 and 1,
                          ingest write path, BIST request stage
macro rows                north row banks 0 and 1 (even, odd, even, odd), MX, pins
                          facing north. South row banks 2 and 3, R0, pins facing
                          south. The rows stand back to back
spine, 240 um             splits both macro rows in the middle, joins the channels,
                          holds the arbiter core, the sequencer and the clock root
south channel, 260 um     the same for banks 2 and 3 and engines 2 and 3
south row                 engines 2 (west) and 3 (east), MX, port edges facing north
north strips, 330 um      AXI4-Lite registers (north-east) and BIST port registers
                          (north-west), under their north-edge pins
channel ends              ingest at the west end of the north channel by the
                          edge-stream pins, output packer at the east end of the
                          south channel by the distance-stream pins
========================= ==========================================================

The south strips have no assigned logic. The edge-stream pins are placed on
the west edge, the distance-stream pins on the east edge, and the clocks,
resets, AXI4-Lite, BIST and scan pins on the north edge. A 260-um channel gives about 1,240 east-west
tracks on Metal3 and Metal5. Its height is an estimate and is judged, with the
spine, at the first global route of the top.

Spine crossing
~~~~~~~~~~~~~~

Metal5 runs east-west, so nothing crosses a macro row vertically and all
north-south traffic uses the spine on Metal2 and Metal4. At 0.48 um pitch the
240-um spine has 500 tracks on each, 1,000 in all. Each engine's buses run
straight from its port edge into its own channel, and the buses that cross are
shared by phase (Words by macro row).

The table is the RTL's count, taken from its structure (run 2026-12-23-rtl-2).
It counts the signals between the north half (north row, north channel,
engines 0 and 1, the north strips and the spine's arbiter core and sequencer)
and the south half, with clocks left out. The top's own scan chains are
stitched after placement and are not counted. On the top of release 1.2 the
channel report counts 467 functional nets across the macro rows, 326 in the
spine and 141 in the end lanes: 367 carry the plan's signals, 48 are buffered
segments of plan signals, 20 belong to the reset and scan-enable trees and 32
are others (run 2026-12-24-release-4; release 1.1 had 464).

.. list-table::
   :header-rows: 1

   * - Crossing the spine
     - Made of
     - Signals
   * - southbound write bus (LOAD beat for banks 2 and 3, column-pass lanes of
       engines 0 and 1, BIST data and address)
     - 64 data, 9 address
     - 73
   * - southbound north row word (column pass, DRAIN)
     - 64 data, column and DRAIN valid
     - 66
   * - northbound south row word (column pass, BIST read-back)
     - 64 data, column and BIST valid
     - 66
   * - northbound column-pass lanes of engines 2 and 3
     - 2 x 16 data, 2 valid
     - 34
   * - arbiter control to the south row and its queues
     - pass, column read and write with their macros (9), LOAD valid and bank
       (3), BIST valid, slot and write (4)
     - 16
   * - arbiter control from the south queues and the output packer
     - 2 read valids, 2 write queues empty, packer read valid and address (13)
     - 17
   * - sequencer
     - ``seq_start``, ``seq_pass``, drain start, ``seq_done`` of engines 2 and
       3, drain end
     - 6
   * - BIST port and the stack macros of engines 2 and 3
     - southbound enable, 2 valid, select, address, write and 32 data (46),
       northbound 2 valid and 2 x 32 data (66)
     - 112
   * - scan, test mode and reset
     - 8 scan inputs and 8 outputs of engines 2 and 3, ``scan_en``,
       ``test_mode``, core reset
     - 19
   * - total
     - of 1,000 tracks
     - 409, 41%

The stack BIST data of engines 2 and 3 (112) is the largest item after the
buffer's own buses. It runs register to register and is used only between
windows.

Power
-----

The static IR drop is limited to 3% per rail. The drops of the partition grid
and the top grid add, so each level gets 1.5%.

A partition's grid uses Metal5 and TopMetal1, with Metal5 straps across the
stack macros' Metal4 supply pins, and its supply pins on TopMetal1. The top uses
TopMetal1 and TopMetal2, with a Metal5 grid over the buffer macros, and joins the
partitions from TopMetal2. The top is fed at the ends of its TopMetal2 straps on
the die edge, where the chip grid joins it.

Sizes
-----

========================= ============== ===========
Level                     Placed cells   Macros
========================= ============== ===========
``kampar_engine``         about 14,000   2
``kampar_edt`` own logic  about 12,000   8
total, four engines       about 68,000   16
========================= ============== ===========

All cell counts are estimates until the first synthesis. The locked cell
ceilings are twice each estimate.

Port timing
-----------

Top ports in functional mode, with a ``sg13g2_buf_2`` driver and a 10 fF load
at every port:

======================= ============ ============= ==============
Ports                   Clock        Input delay   Output delay
======================= ============ ============= ==============
edge stream             ``clk``      3.4 ns        3.4 ns
distance stream         ``clk``      3.8 ns        3.8 ns
AXI4-Lite               ``axi_clk``  8.5 ns        8.5 ns
other functional ports  ``clk``      half period   half period
======================= ============ ============= ==============

In shift mode every port has a quarter of the period.

Every partition port is driven by a flop and captured by a flop on both sides,
so a path across the boundary is clock to output and wire on one side and wire
and setup on the other.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Partition side
     - Top side
   * - ``rd_req_*``, ``wr_*`` except ``wr_ready``
     - out
     - flop at the pin
     - request or write register in the channel
   * - ``rd_data_valid``, ``rd_data``
     - in
     - wire to the read FIFO
     - read-data register, row merge, wire
   * - ``rd_req_ready``, ``wr_ready``, ``seq_start``, ``seq_pass``, ``bist_*``
       inputs
     - in
     - flop at the pin
     - flop in the channel
   * - ``seq_done``, ``bist_dout_valid``, ``bist_dout``
     - out
     - flop at the pin
     - flop in the channel or spine

The budgets below are the port delays of the partition's constraints, so each
is the top's share of the 8.47 ns cycle: about 0.5 ns of clock to output, the
top's own logic, and about 1 ns per mm of buffered wire, with margin. The
partition gets the rest, less uncertainty. Minimum delays are 0, and every port
takes a quarter of the period in shift.

====================================== ===== ======================================= ==========
Ports                                  Dir   Top side, estimated                     Budget
====================================== ===== ======================================= ==========
``rd_data_valid``, ``rd_data``         in    read-data register, row merge and       5.0 ns
                                             lane OR (1 ns), up to 1.7 mm of wire
``rd_req_ready``, ``wr_ready``         in    skid-queue flops in the channel         2.5 ns
``rd_req_*``, ``wr_*``                 out   request or write register, about        2.0 ns
                                             0.5 mm of wire
``seq_*``                              both  sequencer in the spine, up to 1.5 mm    3.5 ns
``rst_n``, ``engine_id``               in    reset from the spine                    3.5 ns
``bist_*``, ``test_mode``, ``scan_*``  both  BIST port registers, up to 2.5 mm       4.0 ns
====================================== ===== ======================================= ==========

Sign-off
--------

Each level has its own sign-off configuration and locked limits. The partition
is signed off whole first, then the top with the partition as a hardened block.
Two figures are measured in the top's testbench. The workload run, on the
pop-maximizing window, measures the window time against 28,000 cycles, and a
directed test reports the read latency at every engine port against four
cycles, in both passes, together with the worst-case window time. The directed
test runs on the RTL and on the routed netlists of both levels.

Hand-off views
--------------

============ ==================================================================
View         Contents
============ ==================================================================
GDS          ``kampar_edt`` with the four partitions merged
LEF          abstracts of ``kampar_engine`` and of ``kampar_edt``
Liberty      timing models of ``kampar_engine`` and ``kampar_edt``, slow and
             fast corners
netlist      scan-inserted netlists of both levels
SPEF         extracted parasitics of both levels
SDC          constraints of both levels as sign-off resolved them, one file a
             mode and corner
============ ==================================================================

Rebank note
-----------

The memory release in use withdraws ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, on
which the four banks of the first architecture were built. Each bank is now two
``RM_IHPSG13_1P_512x64_c2_bm_bist``, eight macros in all. They hold the window
exactly (8 x 512 x 64 bits = 128 x 128 x 16 bits) and keep the 64-bit word of
four pixels, so the banking by row modulo four, the engines and their ports are
unchanged. Two macros per bank also let a bank take two accesses in one cycle
on different parities. LOAD uses this to write a whole beat in one cycle, and
the column pass to read one group while writing back the previous one.

The even macro of bank ``y % 4`` holds even words, the odd macro odd words, at
address ``{y / 4, w / 2}``. Reads and write-backs can still meet at column-pass
group boundaries and in the row pass, and the arbiter serves the write first.

The rebank adds a parity mux to every bank's read data, and the eight macros
spread over two rows of four, so the read-data wires are longer. Both fit inside
the fixed four-cycle round trip because every macro has its own read-data
register at its pins. The mux and the long wire to the engines get the whole
fourth cycle, and the macro's 6.4 to 6.7 ns clock to output is left alone in
the third. The cost
is 512 read-data flops instead of 256. The arbitration still drives the macro
pins directly from the request register, so the read latency stays four cycles.
Macro area grows from 1.06 to 1.20 mm2.

Eight 64-bit read and write buses now meet the macro rows, which block Metal1 to
Metal4. Only the spine lets them cross north to south. It is 240 um wide, and
the crossing buses are shared by phase (one southbound write bus, one row word
each way), so 409 signals cross on 41% of its Metal2 and Metal4 tracks
(Spine crossing). BIST uses the functional pins, so it adds no nets to the macros. The
spine's congestion is judged at the first global route of the top.
