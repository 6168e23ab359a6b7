2026-12-24-top-15: the top's last 10 ps, delay cells after the hold repair
==========================================================================

Inputs: commits ``8e7b74b`` to ``e152886`` in one build folder, started empty on
a new machine (15 cores), ``make views-engine`` then ``make top-finish``;
each later commit reran only the stages whose inputs changed.

Partition
---------

The partition's flow (unchanged since ``d708737``) gave setup +0.207 ns slow
and hold +0.050 ns fast, as in release-3. ``signoff run
signoff/kampar_engine.toml`` on it, without ``--record``::

    SIGNOFF PASS kampar_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_window_cycles=18959 synth_cells=14730 die_area_um2=9.4674e+05
      core_area_um2=9.156e+05 cell_area_um2=3.1704e+05 wire_length_um=9.0723e+05
      power_mw=13.177 period_ns=8.47 setup_slack_ns=0.20742 hold_slack_ns=0.050039
      timed_endpoints=14524 exceptions=4 excepted_endpoints=0 utilization=0.55655

Every figure equals the release-3 record, so the partition rebuilds to the
same figures on a new machine.

Top
---

Each attempt below is the top's flow from the routed database to the final
report, functional mode, slow corner:

============================================== ============ ========== ==========
Top repair                                     Setup (ns)   TNS (ns)   Hold (ns)
============================================== ============ ========== ==========
``825600d`` (two repair rounds)                -0.010       -0.017     +0.079
plus sizing after hold repair, uncommitted     -0.010       -0.017     +0.079
``bb70361``, delay cells out after the repair  -0.010       -0.017     +0.079
``e152886``, three rounds, cells picked on     stopped      n/a        n/a
extracted parasitics too
============================================== ============ ========== ==========

The worst path runs from ``u_tile_buffer.packer_returned[6]`` through
``hold14120`` (``sg13g2_dlygate4sd3_1``, 0.72 ns at the slow corner), an
``sg13g2_or4_2`` with 0.21 pF of load and four repair buffers of size 1 and
2, to ``u_output_packer.fifo_data[48]`` and ``[304]``. The second round's
hold repair adds ``hold14120``: the cell is absent from ``5_3_eco.odb``, where
the path has +0.20 ns. Through the cell the worst hold path reaches
``u_engine3/rd_data[17]`` with +0.40 ns at the fast corner, in both modes;
the cell gives 0.26 ns of it.

Sizing once more after the hold repair changed no cell: repair_timing found
no size that helps. ``bb70361`` takes a delay cell out after the hold repair
where it sits on a path under the 0.1 ns setup margin and every hold path
through its driver keeps 0.08 ns without it, else puts it back. On
``5_4_eco.odb`` with its extracted parasitics, a probe of that step took
``hold14120`` out (hold through its driver +0.153 ns) and read setup
+0.12 ns on the path. In the flow it found no cell: in the repair's own
session the path reads above the 0.1 ns margin on the estimated parasitics
of the new nets, and reaches -0.010 ns only once routed and extracted. The
next commit adds a third repair round and picks delay cells on the extracted
parasitics at the start of each round as well.

``e152886`` stopped in its first round with ``GRT-0703`` (no segment in the
routing that connects to the pin position). Picked on the extracted
parasitics at the start of round 1, the step took out four delay cells of
the clock-tree stage's hold repair (``hold13438``, ``hold13802``,
``hold13812``, ``hold13823``, hold through their drivers +0.085 to
+0.397 ns without them) and put ``hold13813`` back, since hold through its
driver read -0.005 ns without it. The cell put back with ``insert_buffer``
had no global route to its pins, and the next timing update stopped. The
commit is reverted (``2c3c4d1``), so the flow is that of ``bb70361``, whose
result is the -0.010 ns above.

The top therefore still misses setup by 0.010 ns in the flow. What is left
to try: decide removal before taking a cell out, from the hold slack and the
cell's delay at each corner, so that nothing is put back; or a separate,
scripted ECO stage on the routed top that handles only ``hold14120``'s kind
of cell, on the extracted parasitics.

Not run: the top's whole ``signoff run`` and its ``--record`` run on this
build, ``make report``, ``make handoff``, ``make release``.
