2026-12-23-top-6 to top-12: per-row read return, clock structure, repair after routing
=====================================================================================

Inputs: the RTL of rtl-2 (per-row read return, BIST request stage), the
partition's views of engine-13 to engine-18, and the top's flow as it changed
from run to run, built with ``make top-route`` or ``make top-finish`` in
build folders of their own on 4 threads. Top-11 went on through the repair
after routing to GDS and a whole ``signoff run``.

Routing. With the read return merged per macro row, detailed routing
converged in every run, where top-4 had held 5 to 8 markers from its 19th
iteration on. Global route had no overflow at any point.

========= ============================= ============ ========= ==========
Run       Detailed route                Markers      Antenna   Minutes
========= ============================= ============ ========= ==========
top-4     stopped at iteration 32       5 to 8       n/a       over 60
top-6     converged, 2 antenna rounds   0            0         11
top-7     converged, 3 antenna rounds   0            2         14.5
top-11    converged, 3 antenna rounds   0            2         16.7
========= ============================= ============ ========= ==========

Clock structure. Sign-off's port skew compares the registers on port paths
with their own mean; the constraints count port budgets from the mean over
every register. Each run below changed one step of ``flow/top/cts.tcl``,
judged at global route in functional mode (slow corner, the global route's
estimate).

========= ================================================ ============ ===================================
Run       Change                                           Setup WNS    Worst path
========= ================================================ ============ ===================================
top-6     leaf buffers for sinks on trunk buffers, port    -0.608       ``scan_out[14]``, engine 3's chain
          registers brought to the latest one                           on the south edge at the gap
top-7     the same, scan pins by their engines' ends       -0.832       ``dist_ready``, 1.3 ns of hold delay
                                                                        cells: port registers 0.6 ns after
                                                                        the mean of all registers
top-8     port registers brought to that mean              -1.321       read return to the packer's FIFO,
                                                                        2.4 ns of hold delay cells
top-9     port registers to 0.35 ns of their own mean,     -1.349       the same
          hold repair keeps 0.3 ns of setup
top-10    clock gates hung higher for their late trees     -0.888       the same select, 1.8 ns of delay
top-11    delay cells at partition inputs before hold      -0.172       ``scan_out[9]``
          repair
========= ================================================ ============ ===================================

The hold delay cells of top-8 to top-10 sat on shared selects of the read
return. Their real cause was hold at the partitions' ``rd_data`` inputs, whose
Liberty hold times carry the partitions' own clock insertion (0.24 to 0.29 ns
of hold at the fast corner, against the top's ``row_returned`` and
``column_returned`` registers one or two gates away). Hold repair put the delay
where it fixed the most endpoints at once, on the select, which the output
packer's FIFO shares, and that path then failed setup. Delay cells at each
partition input that misses hold, inserted before hold repair, keep it off the
shared logic.

Repair after routing (top-11, ``flow/top/eco.tcl``, figures from its own
report on the extraction):

::

    figure                               before      after
    setup WNS, slow (ns)                 -0.438     -0.167
    hold WNS, slow (ns)                  -0.212      0.227
    hold WNS, typ (ns)                   -0.216      0.132
    hold WNS, fast (ns)                  -0.214      0.030
    slew violations (pins)                    2          0
    capacitance violations (pins)            10          0
    antenna violations (nets)                 2          2
    router markers                                       0
    175 cells added, 19 resized or moved, 396 nets routed again
    minutes: repair 0.9, detailed route 2.5, antenna rounds 4.4

Top-11's whole sign-off run:

::

    fail pending/*: nothing fails under the pending row kampar_edt:structure: remove the row
    fail pending/*: nothing fails under the pending row kampar_edt:electrical: remove the row
    fail setup/func/slow_1p08V_125C: -0.16732 ns (at least 0),
      row_pass$_DFFE_PN0P_/Q to u_tile_buffer.u_bank3_odd.u_macro/A_ADDR[0]; 6 of 7015 endpoints miss
    fail nets: 2 nets break an antenna rule: net11974 on Metal2 at
      u_output_packer.issue_count[5]$_DFFE_PN0P_/RESET_B (ratio 243.53), net11834 on Metal2
      at _10078_/A2 (ratio 308.96)
    fail port_skew/func/slow_1p08V_125C/clk: 0.60335 ns (at most 0.5),
      edge_ready$_DFF_PN0_/CLK at 2.098, mean 2.702; 15 of 353 port registers over

Hold passed at every corner, as did the clock slew at the typical corner,
slew, capacitance and fanout, DRC, LVS, equivalence, IR drop, the grid and the
gate-level runs. The setup miss starts at ``row_pass`` through a hold delay
cell of the clock-tree stage (0.97 ns) and two ``sg13g2_buf_1`` drivers with
0.2 pF each; the repair's estimate had shown it at +0.119 ns before the
reroute.

Top-12 is top-11 with the repair run a second time on the first round's routed
result, port-register skew mended on the extracted parasitics, and the
antenna margin after routing raised from 10% to the global route's 30%.
