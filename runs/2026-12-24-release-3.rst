2026-12-24-release-3: release 1.2 build, the new record and the top's miss
==========================================================================

Inputs: commit ``d708737``, cloned afresh, with an empty build folder, on 15
cores. Command::

    make signoff SIGNOFF_FLAGS="--release --record"

The partition's figures had moved well past the 2% that the record check
allows (cells, area, slack), so the run was meant to write the new record and
apply the release bars at once. Sign-off refuses that combination, at both
levels::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The run still built both levels from RTL to GDS. Its ``make report`` step was
stopped during the latency test on the routed netlists, before the scan shift
simulation and ``make handoff``; no hand-off views were written.

An earlier start of the same command on ``bcccad3`` stopped at the
partition's global route with GRT-0228, which ``d708737`` mends (run record
2026-12-24-engine-22).

Partition
---------

``signoff run signoff/kampar_engine.toml --record`` on the run's partition,
as a run of its own::

    SIGNOFF PASS kampar_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_window_cycles=18959 synth_cells=14730 die_area_um2=9.4674e+05
      core_area_um2=9.156e+05 cell_area_um2=3.1704e+05 wire_length_um=9.0723e+05
      power_mw=13.177 period_ns=8.47 setup_slack_ns=0.20742 hold_slack_ns=0.050039
      timed_endpoints=14524 exceptions=4 excepted_endpoints=0 utilization=0.55655

The goals check passed: setup +0.207 ns against +0.10 ns, hold +0.050 ns
against +0.03 ns, utilization 55.7% against 55.5 to 56.5%, die area
946,743 um2 against 967,500 um2. The partition's rows of ``runs/signoff.csv``
are this run's. The three skew groups' latencies, read on this database at
the slow corner: stack_entries 0.272 ns, pixel_payload 0.246 ns,
pop_operands 0.147 ns.

Top
---

The top's flow finished with setup -0.185 ns in functional mode at the slow
corner (TNS -0.486 ns). The worst path ran from ``u_engine2/clk`` through the
partition's ``scan_out[0]`` to the top port ``scan_out[8]``: the partition's
port buffer, sized for the 10 fF of its constraints, drove 0.13 pF of top wire
at 0.80 ns of slew (3.76 ns from the partition's clock pin). Sizing at the top
cannot reach it.

``58ff3f7`` buffers a partition output on a failing path at its pin in the
top's repair rounds. On this run's routed top, ``make top-finish`` with that
script buffered ``u_engine2/scan_out[0]`` and ``u_engine0/scan_out[0]`` in
the first round and ``u_engine3/scan_out[0]`` in the second, and the top
came to -0.103 ns. ``signoff run signoff/kampar_edt.toml`` on that top::

    FAIL  slack        41 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.10265 ns (at least 0),
          u_tile_buffer.row_returned[6]$_DFF_PN0_/Q to u_output_packer.fifo_data[48]$_DFF_P_/D;
          4 of 7015 endpoints miss, by 0.3475 ns in all

The four endpoints share ``u_tile_buffer.row_returned[6]``, whose output
carries a hold delay cell (``hold14131``, ``sg13g2_dlygate4sd3_1``, 0.74 ns)
ahead of an ``sg13g2_or4_2`` that both the hold-critical path and these setup
paths take. The cell is absent from the database after the first repair
round and present after the second, so the second round's hold repair added
it. That repair runs with the scan controls free, where shift paths already
fail setup at the functional period (-3.9 ns in the flow's report), so it
does not hold back for functional setup. A step that took such delay cells
out before the hold repair was tried on this database and found none, since
the cell comes from that same repair; it was not kept.

The sign-off run ended ``SIGNOFF FAIL kampar_edt (not signed off): 29
passed; failed: slack, record``. The record check compared with release-2's
rows, which this top no longer matches (power 75.526 mW against 77.553 mW,
setup -0.103 ns against +0.075 ns). Lock, design, size, structure,
crossings, equiv, parasitics, electrical, corners, antenna, placement, grid,
bench, clocks, exceptions, constrained, sdc, macros, gatesim, power,
coverage, routing, rtl, ir, lvs, mutants, drc, levels and goals passed.

``825600d`` repairs hold in two passes, functional paths first with the
scan controls held and 0.1 ns of setup kept, then the shift paths. On a copy
of this run's routed top, ``make top-finish`` with that script ended at
setup -0.010 ns (TNS -0.017 ns) in functional mode and hold +0.079 ns at the
fast corner in the flow's report, and ``signoff run --only slack`` read::

    fail setup/func/slow_1p08V_125C: -0.010311 ns (at least 0),
      u_tile_buffer.packer_returned[6]$_DFF_PN0_/Q to u_output_packer.fifo_data[48]$_DFF_P_/D;
      2 of 7015 endpoints miss, by 0.01657 ns in all
    figures: period_ns=8.47 setup_slack_ns=-0.010311 hold_slack_ns=0.037391

The top's rows of ``runs/signoff.csv`` stay release-2's, since the top did
not pass.

Not run: ``make report`` on the repaired top, the scan shift simulation, the
latency test on the routed netlists, ``make handoff``, ``make release``.
