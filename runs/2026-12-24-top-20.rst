2026-12-24-top-20: the top without the trim stage, and its sign-off
=====================================================================

Inputs: commit ``032821a`` in a copy of top-19's build folder; ``make
top-finish``. The changed shared procedures (``eco_lib.tcl``) made both
repair rounds run again, and each wrote a database byte-identical to
top-19's. The finish stage then read the second round's database
(``5_4_eco.odb``) in place of the trim's. ``signoff run --record`` followed,
with the partition's sign-off of release-4 beside it.

Flow
----

::

    finish: 550 hold cells, 8816 um2
    finish: functional mode, slow setup WNS 0.151 ns TNS 0.000 ns, fast setup WNS 2.482 ns, slow hold WNS 0.194 ns, fast hold WNS 0.081 ns TNS 0.000 ns
    finish: 0 delay cells on functional paths under 0.1 ns of setup at the slow corner

Sign-off
--------

SIGNOFF FAIL on one check, ``electrical``::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tile_buffer.u_bank0_odd.u_macro/A_DOUT[19] 64.05 fF (at most 64)

The flow's own timing read the same pin at 64.0 fF after the second round.
The rounds gave a driver without a stronger size (a macro output here) a
buffer only when its net was over the limit, and the second round's reroute
added the last 0.05 fF. From ``fe7e9ae`` a driver without a stronger size is
buffered within 5% of the limit (top-21). The pin's path has 1.44 ns of setup.

Every other check that ran passed, ``slack``, ``clocks`` (slew and port
skew at every corner), ``lvs``, ``antenna`` and ``mutants`` among them. The
run was stopped in ``drc`` once top-21 was built, so DRC, the goals and the
record were not judged on this database.

============================================ =========== ===========
Slack at sign-off (ns)                       Setup       Hold
============================================ =========== ===========
functional, slow                             +0.151      +0.194
functional, typical                          +1.674      +0.134
functional, fast                             +2.491      +0.081
shift, slow                                  +22.900     +0.294
shift, typical                               +25.718     +0.162
shift, fast                                  +27.313     +0.081
============================================ =========== ===========

The worst setup path is ``u_tile_buffer.bist_returned[7]`` to
``u_output_packer.fifo_data[296]``; the worst hold is the read broadcast into
``u_engine2/rd_data[1]``.
