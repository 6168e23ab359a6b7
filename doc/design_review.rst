Kampar-EDT design review
========================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Findings R1 to R8 come from the review of the
first plan and R9 to R12 from a second review of the revised plan. Every fix
below is part of the Kampar-EDT plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A row-pass read of row 4, word 0 by engine 0 passed the engine flop, the
       request register, a per-macro input register, the macro, the read-data
       register and the engine FIFO. That is five edges against the required
       four.
     - high
     - The input register is removed. Arbitration and macro select drive the
       macro pins in the cycle after the request register, and delay cells meet
       the macro input hold.
     - directed latency test (four cycles at every engine port, both passes),
       sign-off timing of the request register to the macro pins
   * - R2
     - Macro rows block Metal1 to Metal4 and Metal5 runs east-west, so every
       north-south wire uses Metal2 or Metal4 in the spine. The data flow
       needed 560 to 630 crossing signals against 333 tracks in an 80-um spine.
     - high
     - The spine is 240 um wide, the crossing buses are multiplexed by phase and
       BIST uses the functional pins. About 405 signals cross on 40% of 1,000
       tracks. The top grows to about 3,440 x 2,295 um.
     - first global route of the top, with no overflow in the spine or its
       mouths
   * - R3
     - A row with ``dy`` = 10 in columns 0 to 5 and 0 in column 6 makes pixel 6
       pop five vertices on consecutive cycles. With three top entries in flops
       the third pop waited for an entry from the stack macro (5.6 ns) and a new
       ``F``, leaving about 2.6 ns for a 3 to 4 ns chain.
     - medium
     - The top four entries and their ``F`` values are held in flops, and
       refills are read two cycles ahead.
     - ``workload`` run (pop-maximizing window, cycle count, window time),
       ``cases`` run with this pattern, sign-off timing of the refill path
   * - R4
     - At depth 16 with a 16-cycle turnaround, the read-ahead of group g + 1
       overlaps the write-back tail of group g - 1 on the same parity. The
       write of row 120 and the read of row 0 reach one macro of bank 0 in one
       cycle, where the plan had no arbitration.
     - medium
     - The arbiter arbitrates merged reads against merged writes in both
       passes, serving the write first and stalling all four engines together.
     - random-seed runs with the arbiter's assertion that no macro gets two
       accesses in one cycle
   * - R5
     - At depth 16 the FIFOs alone are 2,304 flops, so a partition has about
       3,100 flops rather than 2,800. At depth 24 or 32 a fixed outline and
       fixed scan widths no longer fit.
     - medium
     - The partition outline, chain counts and scan widths are fixed after the
       first synthesis together with ``FifoDepth``, with at most 1,000 flops
       per chain. The sizing rule itself stays, because the specification names
       the FIFO depth as the sizing parameter.
     - first-synthesis cell count and chosen depth, CI floorplan and scan check
   * - R6
     - ``bist_en`` rising in the row pass switched the macros to their BIST
       pins. Functional reads became no-ops and rows came out wrong with no
       flag, and the port had no ready with which to refuse accesses during
       reset.
     - high
     - BIST goes through the arbiter and the engines' stack ports on the
       functional pins, and the macros' BIST pins are tied off. ``bist_en``
       lets the window finish and starts no LOAD, then ``bist_ready`` rises and
       ``edge_ready`` stays low.
     - ``bist`` run (``bist_en`` in each phase and in the cycle before the first
       beat, every macro port written and read)
   * - R7
     - ``axi_rst_n`` falling 0.3 ns before a ``clk`` edge cleared AXI control
       flops asynchronously inside the sequencer's setup window. A core reset
       cleared status flops under an ``axi_clk`` capture in the same way, and
       sign-off does not see reset crossings.
     - high
     - Flops read in the other domain take their own domain's synchronized
       reset synchronously, and each domain reads the other's reset state from
       the other synchronizer's second flop and a flop behind it. The plan states what each reset
       alone does.
     - ``reset_core``, ``reset_axi`` and ``reset_both`` runs (mid-traffic, at
       minimum length, from a random state, access in the first cycle after),
       the reset crossing check (``make test-reset-crossing``: no flop with an
       asynchronous clear is read in the other domain)
   * - R8
     - A one-cycle core event on a ``clk`` edge that is not an ``axi_clk`` edge
       is gone at the next ``axi_clk`` edge, so half of such events are lost. A
       one-cycle AXI strobe spans two ``clk`` edges and acts twice.
     - medium
     - Events cross as toggles with held data and controls as levels. No
       one-cycle strobe crosses.
     - ``axi`` run (events on both ``clk`` parities, every command acts once)
   * - R9
     - Ready registered on both sides of a partition port lags by three
       launches. A request stalled at a column-pass group boundary lets three
       more arrive while the request register is occupied, so a row is lost,
       or taken twice if the engine holds requests until it sees ready. The
       same holds for ``wr_ready``.
     - high
     - Ready is a stop signal with a fixed lag. Three skid entries sit behind
       each request and write register in the top, bypassed when empty so that
       the read latency stays four.
     - directed latency test (every request served exactly once, in order,
       latency 4), skid overflow assertion, random-seed runs with random
       backpressure
   * - R10
     - The ``clk`` and ``axi_clk`` ports had no bounded skew, and the
       constraints started both at one instant with 50 ps of hold uncertainty.
       A 0.3 ns skew from the divider fails a core-to-AXI hold path that neither
       block sign-off nor the block's Liberty model would show.
     - high
     - The port skew is limited to 0.25 ns of either sign. The constraints add
       it to the setup and hold uncertainty between the clocks, and chip
       integration must check it.
     - the inter-clock path report of the placed top (setup met, hold 31 ps
       short before hold repair), then sign-off timing of those paths
   * - R11
     - An asynchronously asserted reset reached the crossing flops at different
       times. A command toggle could be cleared while the reset-state flop still
       showed its domain running, which gives a phantom command, or go
       metastable.
     - high
     - Both resets are synchronized in assertion and release. Two flops
       without asynchronous clear drive every reset of their domain.
     - ``reset_core``, ``reset_axi`` and ``reset_both`` runs with a reset in
       each cycle of a transfer between the clocks, the reset crossing check
       (``make test-reset-crossing``)
   * - R12
     - A core reset alone cleared the core's previous-value flop of an AXI
       command toggle left at 1, which replayed an old command after release.
       An AXI reset alone does the same to core-to-AXI event toggles.
     - medium
     - Previous-value flops keep sampling through either reset, and a change
       acts only when both domains are out of reset and the values have matched
       once. AXI-to-core controls are levels.
     - ``reset_core`` and ``reset_axi`` runs with a reset after an odd number of
       windows

The first review also recomputed the following and found them sound: the
address mapping and macro address widths, the exactness of the floored and
clamped boundary, the absence of pops in the column pass, the fill bounds of
128 and 255 cycles, the bit widths, the window budget of about 19,900 cycles,
the macro sizes and pin sides, the partition pin count, the IR split and the
locked limits.
