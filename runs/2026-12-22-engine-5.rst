2026-12-22-engine-5: first whole sign-off run of the partition
==============================================================

Inputs: commit ``e5b0ddc`` and the routed database, GDS and netlist of
engine-4 (the kit change of that commit left every partition stage's output
unchanged), ``signoff run signoff/kampar_engine.toml``.

::

    SIGNOFF FAIL kampar_engine (not signed off): 24 passed; failed: gatesim,
      structure, slack, electrical, record
    figures: synth_cells=15755 die_area_um2=9.3629e+05 core_area_um2=9.0532e+05
      cell_area_um2=3.2926e+05 wire_length_um=9.9796e+05 power_mw=13.757
      period_ns=8.47 setup_slack_ns=-0.64021 hold_slack_ns=0.019895

DRC and LVS with the kit's decks, routing, antennas, the grid, IR drop,
equivalence, the netlist against the RTL, crossings, clocks, constraints,
coverage and mutants pass. The misses:

============ ================================================================ ==========================================
Check        Sign-off's line                                                  Cause and next step
============ ================================================================ ==========================================
slack        setup -0.64021 ns, ``u_stack1.u_macro/B_DOUT[20]`` to            the flow's own extraction read -0.406 ns;
             ``u_build.spare[20]``, 100 of 4,877 endpoints                    post-route repair of the macro read nets
electrical   4 pins over, worst ``spill_data[25]`` 2.592 ns (at most 2.507)   the same nets; buffering in that repair
gatesim      ``one_broadcast`` assertion failed, every run, every start       the tile buffer's assertion is checked in
                                                                              the cycles before the synchronized reset
                                                                              has acted from a random start
structure    8 unread inputs, ``rd_data`` bits 7:6 of each pixel              bits that every buffer format holds at
                                                                              zero; now listed under allow with reason
record       no row in ``runs/signoff.csv``                                   recorded once the partition passes
============ ================================================================ ==========================================

The setup figure is 0.23 ns worse than the flow's own report of engine-4,
which used one set of extraction rules for both corners; sign-off takes max
RC at the slow corner. Every miss but structure stands in the pending list.
