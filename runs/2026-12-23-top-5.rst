2026-12-23-top-5: the top to GDS and its first whole sign-off run
=================================================================

Inputs: the routed database of top-3 (``build/kampar_edt/5_2_route.odb``,
sha256 ``07f617c4...``), finished with ``flow/top/finish.tcl`` and streamed
with ``flow/top/stream.py`` as committed in ``cbb94a0``, on the partition's
release 3 (engine-9, the views of top-4). The partition's LEF is the same in
every release, so the routed database fits the release 3 abstract. The RTL
changes after top-3's synthesis touched only assertions, which synthesis
drops. Then ``signoff run signoff/kampar_edt.toml -j 8``. The database was
routed by the scripts of top-3, before the fixes of top-4, so ``make
top-finish`` at ``cbb94a0`` does not rebuild exactly this database.

::

    report: final          cells  21088  cell area    372328 um2  utilization  66.6%
    finish: functional mode, slow setup WNS -0.686 ns TNS -14.613 ns, fast setup
      WNS 2.375 ns, slow hold WNS -0.129 ns, fast hold WNS -0.239 ns TNS -6.009 ns
    stage top-final: 25 s, exit 0
    top-gds: done in 4 s

Sign-off
--------

::

    SIGNOFF FAIL kampar_edt (not signed off): 25 passed; failed: structure,
      clocks, electrical, record; open: antenna, slack; not applicable:
      frozen, rebuilt, faults
    figures: synth_cells=9148 die_area_um2=8.1078e+06 core_area_um2=7.9823e+06
      cell_area_um2=3.7233e+05 wire_length_um=3.7382e+06 power_mw=77.021
      period_ns=8.47 setup_slack_ns=-0.68635 hold_slack_ns=-0.23945

================ ======================================================================
Check            Sign-off's line
================ ======================================================================
slack            setup -0.686 ns slow, ``bist_buffer_valid`` to ``u_bank3_even`` ``A_DIN[40]``,
                 59 of 6,977 endpoints; output setup -0.067 ns at ``scan_out[8]`` from
                 ``u_engine2/scan_out[0]``; hold -0.129 ns slow, -0.186 ns typical,
                 ``event_toggle`` to ``u_axi_regs.event_previous`` (the crossing's first
                 stage), -0.239 ns fast
clocks           port skew 0.886 ns slow (at most 0.5), ``bist_dout[52]`` clocked at 1.831
                 against a mean of 2.717, 126 of 351 port registers; clock slew 410 ps at
                 the typical corner (at most 150) on ``ingest_addr[1]``, 14 pins
electrical       7 slew pins over 2.507 ns (worst 2.656 ns at ``place11892/A``) and 10
                 capacitance pins over 300 fF (worst 328 fF at ``place11446/X``), slow
antenna          1 net, ``_01164_`` on Metal2 at ``_10798_/B1``, ratio 231 against 200
structure        8 constant outputs and 45 unread inputs not listed; now listed under
                 ``[[allow]]`` with reasons, and ``--only lock,design,structure`` passes
record           no row for the top in ``runs/signoff.csv``, written once the top passes
================ ======================================================================

DRC (1,535 s), LVS, levels (the partition's run of engine-9 on the same
GDS), equivalence, crossings, the grid, IR drop, routing, placement, power,
the bench, gate-level runs, coverage and mutants pass. Mutants leave the
survivors listed in the README.

Flat timing
-----------

``make report`` after the run links the top's sign-off netlist with the
partition's four times, each copy with its own parasitics:

::

    slow: setup -0.686  -18.424  bist_buffer_valid$_DFF_PN0_/Q -> u_tile_buffer.u_bank3_even.u_macro/A_DIN[40]
    slow: hold  -0.393   -7.835  bist_dout[56]$_DFFE_PN0P_/Q -> bist_dout[56]
    fast: hold  -0.280  -17.357  bist_dout[56]$_DFFE_PN0P_/Q -> bist_dout[56]
    top's own hold slack -0.239 ns, flat -0.280 ns, flat minus own -0.041 ns

Setup flat equals the top's own figure, since the worst path lies in the
top. Hold at the fast corner is 0.041 ns worse flat. The same run gives the
static IR drop summed over both levels, 0.301% on VDD and 0.281% on VSS
against 3%, and the clock arrival over every flop of both levels, 1.825 to
4.267 ns for ``clk`` at the slow corner (top mean 2.851 ns, partitions'
means 3.430 to 3.897 ns).

Causes and next steps
---------------------

The worst setup path runs from a BIST port register to a buffer macro's
data input across the die. The partitions' scan outputs of the south row
cross the die to north-edge pins with half a period of budget (top-4). The
hold misses end at the first stage of the event crossing into ``axi_clk``
and at the BIST data outputs, and the port-skew miss is the BIST outputs'
registers clocked 0.9 ns before the mean of the port registers; their causes
were not analysed further. The next stage is a repair on extracted
parasitics after routing, as the partition's, with hold and port skew in
view. Not run: any ECO on this database.

Stage times: finish 25 s, GDS 4 s, sign-off 25 min 37 s (8 jobs), of it DRC
26 min.

Hand-off views
--------------

The top's abstract and its Liberty for each corner were written from this
database by ``flow/handoff/abstract.tcl`` and ``flow/handoff/views.tcl``, one
corner a session, with the commands of ``make handoff`` run by hand, since
``make handoff`` would first rebuild the top with top-4's scripts. The views
time the top as sign-off does (slow setup -0.69 ns, fast hold -0.23 ns). The
first try stopped on the timer's accepted ``axi_clk`` warning (STA-1062),
so the views now read the constraints as the top's flow does, and hold the
scan controls at 0 as the functional constraints give them.
