Kampar-EDT interface
====================

Kampar-EDT takes one 128 x 128 edge window at a time on its edge stream and
returns, for every pixel, the squared Euclidean distance to the nearest edge
pixel and that edge's 6-bit orientation on its distance stream. This page gives
what is seen at the ports of the top ``kampar_edt``, at the ports of the
partition ``kampar_engine``, and in the AXI4-Lite registers. The algorithm, the
floorplan and the clocking are in the Kampar-EDT plan.

Conventions
-----------

All ports are active high except ``rst_n`` and ``axi_rst_n``. Every signal is
sampled on the rising edge of its clock. "Sampled at edge t" means the value
present just before rising edge t. A valid/ready transfer happens at an edge
where both are sampled high. Valid and data must then stay stable until the
transfer, as in AXI4-Stream. Constants used below:

============================ ======= ==========================================
Name                         Value   Meaning
============================ ======= ==========================================
``WindowSize``               128     pixels per row and rows per window
``EdgeBeats``                2048    edge-stream beats per window
``DistBeats``                4096    distance-stream beats per window
``FifoDepth``                8       engine read and write-back FIFO words
``BistReadLatency``          5       edges from BIST read acceptance to data
``ResetCycles``              4       minimum reset length, cycles of own clock
``ClockSkewMax``             0.25 ns largest skew, either sign, clk to axi_clk
============================ ======= ==========================================

Top ports
---------

=================== ===== ======== ====== =====================================
Port                Dir   Width    Clock  Function
=================== ===== ======== ====== =====================================
``clk``             in    1               core clock, 118 MHz
``axi_clk``         in    1               AXI4-Lite clock, ``clk`` / 2
``rst_n``           in    1        async  core reset
``axi_rst_n``       in    1        async  AXI4-Lite reset
``edge_valid``      in    1        clk    edge beat valid
``edge_ready``      out   1        clk    edge beat accepted
``edge_data``       in    64       clk    eight pixels
``edge_last``       in    1        clk    last beat of the window
``dist_valid``      out   1        clk    distance beat valid
``dist_ready``      in    1        clk    distance beat accepted
``dist_data``       out   64       clk    four pixels
``dist_last``       out   1        clk    last beat of the window
``s_axi_awvalid``   in    1        axi    write address valid
``s_axi_awready``   out   1        axi    write address ready
``s_axi_awaddr``    in    12       axi    write byte address
``s_axi_wvalid``    in    1        axi    write data valid
``s_axi_wready``    out   1        axi    write data ready
``s_axi_wdata``     in    32       axi    write data
``s_axi_wstrb``     in    4        axi    write byte strobes
``s_axi_bvalid``    out   1        axi    write response valid
``s_axi_bready``    in    1        axi    write response ready
``s_axi_bresp``     out   2        axi    write response, always OKAY
``s_axi_arvalid``   in    1        axi    read address valid
``s_axi_arready``   out   1        axi    read address ready
``s_axi_araddr``    in    12       axi    read byte address
``s_axi_rvalid``    out   1        axi    read data valid
``s_axi_rready``    in    1        axi    read data ready
``s_axi_rdata``     out   32       axi    read data
``s_axi_rresp``     out   2        axi    read response, always OKAY
``bist_en``         in    1        clk    request the macros for BIST
``bist_ready``      out   1        clk    macros owned by the BIST port
``bist_valid``      in    1        clk    BIST access
``bist_sel``        in    5        clk    macro port, see below
``bist_addr``       in    9        clk    word address
``bist_wen``        in    1        clk    1 write, 0 read
``bist_din``        in    64       clk    write data
``bist_dout_valid`` out   1        clk    read data valid
``bist_dout``       out   64       clk    read data
``test_mode``       in    1        static scan test mode
``scan_en``         in    1        clk    scan shift enable
``scan_in``         in    20       clk    scan chain inputs
``scan_out``        out   20       clk    scan chain outputs
=================== ===== ======== ====== =====================================

Edge stream
~~~~~~~~~~~

A window is 2048 beats in raster order. Beat ``k`` holds row ``y = k / 16``,
columns ``x = 8 (k % 16) + i`` for byte ``i`` = 0 to 7, byte ``i`` in
``edge_data[8i+7:8i]``.

====== ===========================================
Bits   Pixel byte
====== ===========================================
7      edge flag
6      reserved, ignored
5:0    orientation, meaningful when the flag is set
====== ===========================================

The block counts beats, and the 2048th accepted beat ends the window's load
whatever ``edge_last`` says. ``edge_last`` is checked: high on any other beat
sets ``ERROR.LAST_EARLY``, low on the 2048th sets ``ERROR.LAST_MISSING``. The
window is processed normally in both cases.

``edge_ready`` is driven by a flip-flop. It is high only while the window is
loading. It is low during a core reset and during the other phases. From a
window's first beat to its 2048th it stays high, and before a first beat it is
low while ``bist_ready`` is high or the block is disabled. Between windows it
is raised while ``CTRL.ENABLE`` is 1 and ``bist_en`` and ``bist_ready`` are
low. Once these conditions hold, it is sampled high within four ``clk``
cycles, counted after a reset from the domain's release. A window starts at
the edge that accepts its first beat and then always runs to the end of its
drain.
When ``bist_en`` is high or ``CTRL.ENABLE`` is 0 and no beat of the next window
has been accepted, ``edge_ready`` falls within two cycles. A beat accepted
before it falls starts a window, which completes before ``bist_ready`` rises.

Distance stream
~~~~~~~~~~~~~~~

A window is 4096 beats in raster order. Beat ``k`` holds row ``y = k / 32``,
columns ``x = 4 (k % 32) + i`` in ``dist_data[16i+15:16i]``, ``i`` = 0 to 3.
``dist_last`` is high on beat 4095 only.

====== ============================================================
Bits   Output pixel
====== ============================================================
15:6   squared distance to the nearest edge pixel, clamped to 1023
5:0    orientation of that edge pixel
====== ============================================================

A window with no edge gives 1023 and orientation 0 at every pixel. An edge
pixel gives distance 0 and its own orientation.

Tie rule. Among the edge pixels at the least squared distance from pixel
``(x, y)``, the one with the smallest column ``x'`` is taken, and among those
the one with the smallest row ``y'``. Its orientation is returned. The clamp
applies to the distance only.

``dist_valid``, ``dist_data`` and ``dist_last`` are driven by flip-flops and
hold while ``dist_ready`` is low. ``dist_ready`` may be low for any number of
cycles.

Window time
~~~~~~~~~~~

The window time is the number of ``clk`` edges from the edge that accepts the
first edge beat to the edge that accepts the last distance beat, not counting
the first. With ``edge_valid`` and ``dist_ready`` held high it is at most
28,000 cycles for every window, including the one that maximizes stack pops.
``WINDOW_CYCLES`` reports it for the last window.

AXI4-Lite registers
-------------------

The port is an AXI4-Lite slave on ``axi_clk`` with 12-bit byte addresses and
32-bit data. Address bits 1:0 are ignored. It takes one write at a time, and
a second read address while a read response waits. Read responses return in
order. ``s_axi_awready`` and ``s_axi_wready`` stay low while a write response
is pending. Address and data of a write may come in either order or together.
Every response is OKAY. Reads of unmapped addresses return 0, and writes to
them or to read-only registers are ignored. A write changes only the bytes
whose strobe is set.

A write is pending from the edge that takes the last of its address and data,
and a read from the edge that takes its address. A write takes effect at the
``axi_clk`` edge before the one at which its ``s_axi_bvalid`` is first sampled
high. A read takes the register's value at the first ``axi_clk`` edge after
its address handshake at which no read response waits and no write is done.
When a read and a write are both pending in the same cycle the write is
therefore done first, and the read returns the value after it. Bits that the
table below does not name read 0.

======= ================= ==== ============ ==========================================
Offset  Name              Type Reset        Contents
======= ================= ==== ============ ==========================================
0x000   ``ID``            RO   0x4B454454   block identifier ("KEDT")
0x004   ``CTRL``          RW   0x00000001   bit 0 ``ENABLE``
0x008   ``STATUS``        RO   see below    bit 0 ``BUSY``, bits 3:1 ``PHASE``,
                                            bit 4 ``BIST_READY``, bit 5 ``CORE_RESET``
0x00C   ``WINDOW_CYCLES`` RO   0            bits 23:0, window time of the last window,
                                            saturating at 0xFFFFFF
0x010   ``WINDOW_COUNT``  RO   0            bits 15:0, windows completed, wrapping
0x014   ``ERROR``         W1C  0            bit 0 ``LAST_EARLY``, bit 1 ``LAST_MISSING``
======= ================= ==== ============ ==========================================

``CTRL.ENABLE`` at 1 lets the sequencer start windows. At 0 the window in
progress completes and no other starts. During an AXI reset the core keeps
the last ``CTRL.ENABLE`` it saw, and after it ``CTRL.ENABLE`` reads 1 again. A
core that leaves reset while the AXI domain is in reset takes
``CTRL.ENABLE`` as 1.
``STATUS.BUSY`` is 1 from the first
accepted beat of a window to its last distance beat. ``STATUS.PHASE`` is 0
idle (also while ``edge_ready`` waits for the first beat), 1 load, 2 column pass, 3 row pass, 4 drain. ``STATUS.CORE_RESET`` is 1
while the core domain is in reset, and the other ``STATUS`` bits then read 0.
``STATUS`` lags the core by at most three ``clk`` cycles.

At the end of every window (the edge that accepts its last distance beat) the
core sends one event that sets ``WINDOW_CYCLES``, increments ``WINDOW_COUNT``
and sets the error bits that the window raised, all within eight ``clk``
cycles. The window is counted at the first ``axi_clk`` edge after its last
beat, the edge from which ``STATUS.BUSY`` reads 0, so a read that follows a
read of ``STATUS`` showing ``BUSY`` 0 after a window sees that window's event,
unless a reset lost it. An event and a write of 1 to the same ``ERROR`` bit in
the same cycle leave the bit set. An event that falls while the AXI domain is
in reset is not recorded, and so may be the event of a window that ends within
two ``clk`` cycles before the core domain enters reset.

BIST port
---------

The BIST port reaches every buffer macro and every port of every stack macro
through their functional pins. It owns the macros only between windows.

``bist_ready`` is driven by a flip-flop. It rises once ``bist_en`` is high, no
window is in progress, and both resets are released, and it falls within two
cycles of ``bist_en`` falling or of either domain entering reset (the
synchronizer adds two cycles of that domain's clock after the pin). Once its
conditions hold, ``bist_ready`` is sampled high within four ``clk`` cycles,
counted after a reset from the domain's release. An access is accepted
at an edge where ``bist_valid`` and ``bist_ready`` are both high, and at most
one is accepted a cycle. Accesses presented while ``bist_ready`` is low are
ignored and may be withdrawn.

=============== ====================================================================
``bist_sel``    Macro port
=============== ====================================================================
0 to 7          buffer macro ``2 bank + parity``, 64 bits, address ``bist_addr[8:0]``
16 to 31        engine ``bist_sel[3:2]``, stack macro ``bist_sel[1]``, port A when
                ``bist_sel[0]`` is 0, else port B, 32 bits in ``bist_din[31:0]``,
                address ``bist_addr[7:0]``; ``bist_addr[8]`` and
                ``bist_din[63:32]`` are ignored
8 to 15         no macro: a write is dropped, a read returns 0
=============== ====================================================================

A read accepted at edge t gives ``bist_dout_valid`` high and the data on
``bist_dout`` sampled at edge t + 5, for one cycle. A stack read returns its
32 bits in ``bist_dout[31:0]`` with the upper half 0. A write takes effect
before any access accepted at a later edge. Reads and writes may be accepted on
consecutive edges. A window started after BIST sees whatever BIST left in the
macros, and BIST sees whatever the last window left.

Clocks and resets
-----------------

``axi_clk`` is ``clk`` divided by two, with its rising edges on alternate
rising edges of ``clk``. The skew between the two ports, of either sign, must
stay within ``ClockSkewMax`` (0.25 ns) at the block's pins; chip integration
checks it. The block's constraints add it to the uncertainty of every path
between the two clocks.

Each reset pin is synchronized in its own domain by two flip-flops without
asynchronous clear, and the second drives every reset of that domain, so that
reset assertion and release both start on one clock edge. The minimum length
of each reset is ``ResetCycles`` cycles of its own clock (4 ``clk`` cycles for
``rst_n``, 4 ``axi_clk`` cycles for ``axi_rst_n``), with both clocks running.
A pin first sampled low at edge t of its clock puts the domain into reset just
after edge t + 1, so outputs show their reset values when sampled at edge
t + 2. Release follows the same count: a pin first sampled high at edge r
releases the domain just after edge r + 1, and a ready driven by a flip-flop
can be sampled high at edge r + 2 at the earliest.

============================ ==================================================
Event                        Outcome
============================ ==================================================
``rst_n`` alone              The window in progress is abandoned and is not
                             counted. Both streams, the BIST port and every
                             engine return to idle. Buffer contents are
                             undefined. AXI registers keep their values,
                             ``STATUS.CORE_RESET`` reads 1, and accesses
                             continue. No command or event results.
``axi_rst_n`` alone          AXI registers return to their reset values, the
                             AXI channels accept nothing, and a transfer in
                             progress is lost. The window in progress completes,
                             and its event is recorded only if it falls at or
                             after ``axi_clk`` edge r + 2, for a pin first
                             sampled high at edge r. ``bist_ready`` falls. No
                             command or event results.
both                         Every state above returns to reset.
first cycle after a reset    Every port accepts a transfer at the first edge at
                             which its ready is sampled high.
============================ ==================================================

Each domain reads the other's reset state from the other synchronizer's
second flip-flop and a flip-flop behind it, which keep the state low from just
after edge t + 1 to just after edge r + 2. A flip-flop that the other domain reads takes its own
domain's reset synchronously, at edge t + 2, and every other flip-flop through
its asynchronous clear just after edge t + 1. Every signal between the domains
therefore changes only on a clock edge and is timed as a synchronous path.
Signals between the domains are levels or toggles held for at least two
``clk`` cycles. The flip-flop that holds the previous value of a toggle keeps
sampling it during either domain's reset, and a change is acted on only while
both domains are out of reset and after the two values have matched once.

Scan
----

``test_mode`` is held at 1 and ``scan_en`` selects shift in test. In
``test_mode`` the reset synchronizers are bypassed, so both resets come
straight from their pins, and the macros are disabled. Clock gates take
``scan_en`` as their test enable. ``scan_in[i]`` and ``scan_out[i]`` are
chain ``i``. Chains 0 to 15 lie in the engines (engine ``i / 4``), chains 16
to 19 in the top's own logic, and chain 19 holds the ``axi_clk`` flip-flops
only. No chain holds more than 1,000 flip-flops. The chain counts, and so the
widths of ``scan_in`` and ``scan_out``, are fixed with ``FifoDepth`` after the
first synthesis.

Engine partition ports
----------------------

Every functional port of ``kampar_engine`` is driven by a flip-flop or
captured by one inside the partition. ``test_mode`` and ``scan_en`` are static
in each mode and go straight to the macro enables and clock gates. All ports sit on the tile-buffer edge, with ``clk`` at
its middle.

===================== ===== ===== =================================================
Port                  Dir   Width Function
===================== ===== ===== =================================================
``clk``               in    1     core clock
``rst_n``             in    1     synchronized core reset
``engine_id``         in    2     engine index, tied at the top
``seq_start``         in    1     start a pass, one cycle
``seq_pass``          in    1     0 column pass, 1 row pass, with ``seq_start``
``seq_done``          out   1     pass finished, one cycle
``rd_req_valid``      out   1     read request
``rd_req_ready``      in    1     read stop, see below
``rd_req_addr``       out   12    word address ``{y[6:0], w[4:0]}``
``rd_data_valid``     in    1     read data
``rd_data``           in    64    read data word
``wr_valid``          out   1     write-back request
``wr_ready``          in    1     write stop, see below
``wr_addr``           out   12    word address ``{y[6:0], w[4:0]}``
``wr_lanes``          out   4     pixel lanes written
``wr_data``           out   64    write data word
``bist_en``           in    1     stack macros owned by BIST
``bist_valid``        in    1     BIST access, one cycle
``bist_sel``          in    2     stack macro ``bist_sel[1]``, port ``bist_sel[0]``
``bist_addr``         in    8     stack address
``bist_wen``          in    1     1 write, 0 read
``bist_din``          in    32    write data
``bist_dout_valid``   out   1     read data valid
``bist_dout``         out   32    read data
``test_mode``         in    1     scan test mode
``scan_en``           in    1     scan shift enable
``scan_in``           in    4     scan chain inputs
``scan_out``          out   4     scan chain outputs
===================== ===== ===== =================================================

Sequencing
~~~~~~~~~~

``seq_start`` is one cycle, with ``seq_pass`` valid in the same cycle, and is
sent only while the engine is idle. ``seq_done`` pulses once per pass, after the
engine has launched its last write-back of the pass. The top starts the next
pass only after all four engines have pulsed ``seq_done`` and its own write
queues are empty.

Column pass: engine ``e`` computes columns ``x = 4 g + e`` for groups ``g`` = 0
to 31 in order. For each group it reads words ``{y, g}`` for ``y`` = 0 to 127
in order and writes lane ``e`` of the same words, ``wr_lanes`` one-hot at bit
``e``. All four engines issue the same address sequences.

Row pass: engine ``b`` computes rows ``y = b + 4 j`` for ``j`` = 0 to 31 in
order. For each row it reads words ``{y, w}`` for ``w`` = 0 to 31 and writes the
same words with all four lanes.

Request and write-back flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every edge at which ``rd_req_valid`` is sampled high carries one request, and
the top takes each exactly once. ``rd_req_ready`` is a stop signal with a fixed
lag, not a handshake: the engine registers it, and it may launch a request at
edge t only if its registered copy, taken at edge t - 1, is high. Requests
launched before the stop takes effect (at most three after ``rd_req_ready``
falls) are held in the top's skid entries. ``wr_valid`` and ``wr_ready`` follow
the same rule. The top serves each engine's requests in order, and its writes
in order.

Read data returns in request order on ``rd_data_valid`` and ``rd_data``, and the
engine takes every word; it launches a request only when its read FIFO has a
free entry that no outstanding request has claimed. A request launched at edge
0 without contention is captured by the engine at edge 4, in both passes. In
the row pass every lane of ``rd_data`` holds the word read. In the column pass
only lane ``e`` (``engine_id``) does, and the other lanes have no defined value.

Between transfers the engine holds ``rd_req_addr``, ``wr_addr``, ``wr_data`` and
``wr_lanes`` at their last values. Lanes of ``wr_data`` outside ``wr_lanes``
carry zero. The partition's own testbench checks both.

Where requests meet
~~~~~~~~~~~~~~~~~~~

================================================ ===================================
Requests                                         Outcome
================================================ ===================================
write and read on one buffer macro in one cycle  write first, read one cycle later
column-pass reads of the four engines            one read, once all four engines
                                                 have requested the word, lane
                                                 ``e`` to engine ``e``
column-pass writes of the four engines           one full-word write, once all
                                                 four lanes are present
BIST access and a running window                 cannot meet, BIST owns the macros
                                                 only between windows
the two ports of one stack macro                 never the same address in a cycle
AXI read and write in one cycle                  write first
window event and ERROR write in one cycle        the event's bits stay set
================================================ ===================================

Engine BIST
~~~~~~~~~~~

While ``bist_en`` is high the engine is idle and its stack macro pins follow the
BIST inputs. A stack word holds the vertex in bits 6:0, ``dy`` in bits 13:7,
the orientation in bits 19:14 and the boundary (two's complement) in bits
28:20, with bits 31:29 zero. A line uses addresses 0 to 127. A request sampled at edge a (``bist_valid`` high) is applied to the
macro at edge a + 1, and for a read ``bist_dout_valid`` and ``bist_dout`` are
sampled by the top at edge a + 3.
