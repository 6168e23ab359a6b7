2026-12-25-rtl-4: no asynchronously reset flop read in the other domain
=======================================================================

Inputs: the top's RTL of ``51bea42`` (before) and of ``d289027`` (after).
Commands: ``make test-reset-crossing``, ``make test-xprop`` and ``make
function-top`` (``signoff run --only lock,design,bench,mutants,coverage``,
4 jobs).

Cause. The flops that one domain reads from the other took their own
domain's reset on an asynchronous clear. The synchronizer's second flop
changes on an edge, but each of these flops changed when the reset net
reached its clear pin, anywhere before the recovery check at the next edge
of its own clock. OpenSTA leaves clear and preset arcs out of its timing
graph, and neither the flow nor sign-off enables them, so the path from the
clear pin into the other domain was timed by nothing. Two orders of arrival
give a wrong result: ``axi_alive`` still 1 while ``ctrl_enable`` already
shows its reset value 1, so the core takes ENABLE as 1 during an AXI reset;
and ``core_alive`` still 1 while ``event_toggle`` is already 0, which counts a
window that never ended.

The new check traces the RTL (read with ``read_slang``, flattened, the
partitions as blackboxes) from the output of every flop with an
asynchronous reset through combinational logic to the flops, clock gates
and blackbox inputs that it reaches, and fails where one of them is clocked
from the other clock port. On the RTL before the change::

    reset crossing: 129 flops with an asynchronous reset, 655 bits traced
      axi_alive (axi_clk, asynchronous reset) is read on clk at bist_ready pin D
      ctrl_enable (axi_clk, asynchronous reset) is read on clk at u_sequencer.enable_hold pin D
      bist_ready (clk, asynchronous reset) is read on axi_clk at s_axi_rdata pin D
      core_alive (clk, asynchronous reset) is read on axi_clk at u_axi_regs.event_armed pin D
      event_toggle (clk, asynchronous reset) is read on axi_clk at u_axi_regs.event_previous pin D
      phase[0] (clk, asynchronous reset) is read on axi_clk at s_axi_rdata pin D
      ...
    reset crossing: FAIL, 46 paths from an asynchronously reset flop into another domain

The 46 paths start at exactly the flops that the cause names:
``axi_alive``, ``ctrl_enable``, ``core_alive``, ``phase``, ``event_toggle``,
``event_cycles``, ``event_errors`` and ``bist_ready``.

Fix. ``ctrl_enable``, the sequencer's phase register block and its window
event take their domain's reset synchronously, at the edge after the
synchronizer's output falls. STATUS reads a copy of ``bist_ready`` with a
synchronous reset (``bist_status_ready``), and the ``bist_ready`` port keeps
its asynchronous clear, so it still falls within two cycles of either domain
entering reset.

A first attempt took ``axi_alive`` and ``core_alive`` straight from the
synchronizer's second flop. The locked testbench failed it in ``reset_axi``::

    ERROR [AXI reset with BIST] cycle 15558: bist_ready high while the AXI domain is in reset
    BENCH FAIL

Read straight from the synchronizer, the AXI domain's reset state rose one
``axi_clk`` edge earlier than the flop it replaced, and ``bist_ready`` with
it. Each reset state is now the AND of the synchronizer's second flop and one
flop behind it, neither with an asynchronous clear, which falls just after
edge t + 1 and rises just after edge r + 2, as the replaced flop did.

Result on the RTL of ``d289027``::

    reset crossing: 117 flops with an asynchronous reset, 614 bits traced
    reset crossing: PASS, every asynchronously reset flop is read only in its own domain
    case with an asynchronously reset flop read on the other clock, which must fail
      core_alive (clk, asynchronous reset) is read on axi_clk at axi_q pin D
    reset crossing: PASS (and fails as expected on the case)
    xprop: PASS (and fails as expected without a reset)
    PASS  bench        14 of 14 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 122 s
    PASS  mutants      2 of 2 items passed, 438 s

The mutants' survivors are the six of the top's draw that the README lists.
The check reads the RTL, not the netlist; synthesis keeps the registers'
reset kinds, which the gate-level runs of sign-off exercise, but no check
traces the routed netlist for this.
