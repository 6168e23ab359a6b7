2026-12-24-top-16: delay-cell trim on the routed top, the top's new record
==========================================================================

Inputs: commit ``f6c25ef`` in the build folder of top-15 (15 cores), ``make
top-finish``; the stages from the floorplan to the first extraction were up
to date and ran no tool.

Trim stage
----------

``f6c25ef`` moves the repair rounds' shared procedures to
``flow/top/eco_lib.tcl`` and adds ``flow/top/trim.tcl`` as a stage of its own
after the second round (``5_5_trim.odb``). On the second round's extracted
parasitics it lists the delay cells on functional paths under the 0.1 ns
setup margin at the slow corner and, for each, reads the worst hold slack
through the cell's output less the cell's delay on that path, at each corner,
rising and falling, with the scan controls held and free. A cell comes out
only where that figure keeps 0.08 ns, so no cell is put back. The resizer's
``remove_buffers`` keeps delay cells (``RSZ-0097``), so the stage moves the
cell's loads to its input net and deletes the cell and its output net; the
changed net is routed again.

The first round's database was byte-identical to top-15's, and so was the
second round's after the move of the procedures, so ``bb70361``'s removal
step, which the move takes out, had changed nothing.

::

    trim: delay cell hold14120 taken out, hold 0.137 ns without it, 0.137 ns through u_tile_buffer.packer_returned[6]$_DFF_PN0_/Q after

Stage report (``5_5_trim.txt``, extracted parasitics before and after):

============================== ========== ==========
Figure                         Before     After
============================== ========== ==========
setup WNS, slow (ns)           -0.010     +0.122
setup TNS, slow (ns)           -0.017     0
hold WNS, slow (ns)            +0.212     +0.212
hold WNS, typical (ns)         +0.136     +0.136
hold WNS, fast (ns)            +0.079     +0.077
slew, capacitance, fanout      0          0
antenna nets                   0          0
router markers                            0
============================== ========== ==========

One net routed again; trim 0.6 min, detailed route 2.8 min. The top's own
cells: 19,199, 358,226 um2.

Sign-off record
---------------

``signoff run signoff/kampar_edt.toml -j 8 --record`` on this top, as a run
of its own (the partition's report of top-15 beside it)::

    SIGNOFF PASS kampar_edt: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: bench_window_cycles=18959 synth_cells=9168 die_area_um2=8.1078e+06
      core_area_um2=7.9823e+06 cell_area_um2=3.5823e+05 wire_length_um=3.2001e+06
      power_mw=75.525 period_ns=8.47 setup_slack_ns=0.020598 hold_slack_ns=0.036863
      timed_endpoints=14986 exceptions=6 excepted_endpoints=8 max_delays_ns=4.235

Sign-off's worst setup item is ``setup/func/slow_1p08V_125C``, +0.021 ns from
the input ``dist_ready`` to ``u_output_packer.credits[2]``, an input path
that the flow's own report, timed on the register paths, does not list
first. The top's rows of ``runs/signoff.csv`` are this run's. The DRC check
took 2,262 s of the run's 38 minutes.
