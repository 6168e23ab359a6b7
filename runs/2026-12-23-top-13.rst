2026-12-23-top-13: last antenna net, flat timing, crossing count
================================================================

Inputs: commits ``7a7ac64`` to ``e50402c``. The top's repair after routing
ran again from top-11's routed database (``make top-finish``, 4 threads), on
the partition's views of engine-18, then the top's whole ``signoff run`` with
``--record``. The partition's own sign-off ran again unchanged at ``e135019``
(SIGNOFF PASS, 30 checks, the figures of engine-18).

Antenna
-------

Signoff-1 left one net over the rule after both repair rounds::

    fail nets: 1 nets break an antenna rule: net11974 on Metal2 at
      u_output_packer.issue_count[5]$_DFFE_PN0P_/RESET_B (ratio 243.53, at most 200.00)

The net is a core reset buffer (``sg13g2_buf_1``) that drives eight flops, four
beside it and four 400 um to the south. The diodes that each repair round
added stood in a column 50 to 70 um from the pin, on another Metal2 piece, and
the router laid the same long Metal2 run to the pin after each round. The
repair stage now moves the loads within 60 um of a pin that check_antennas
still reports behind an ``sg13g2_buf_2`` at their centre, so that the long
wire ends at the buffer's input. It does so ahead of the sizing and hold
repairs for the pins of its input database, and after the first diode round
for any pin still over the rule. A first trial (split ahead of the repairs
only, on signoff-1's routed top) cleared net11974. In the first full run the
second repair round left ``bist_buffer_data[9]`` (800 um) at a ratio of 272
after two diode rounds, which gave the split its place after the diode round.

========================= ========= ========= =========
Figure (flow extraction)  routed    round 1   round 2
========================= ========= ========= =========
setup WNS, slow (ns)      -0.438    -0.110    +0.107
hold WNS, fast (ns)       -0.214    +0.002    +0.081
hold WNS, typical (ns)    -0.216    +0.115    +0.151
slew / capacitance pins   2 / 10    0 / 0     0 / 0
antenna nets              2         1         0
router markers                      0         0
========================= ========= ========= =========

Round 1 split 2 pins ahead of the repairs and 4 in two later antenna rounds,
round 2 one more. Four of these splits had a single load, a buffer input left
at the end of the long wire by the split before it: the new buffer then stands
beside that load, and the long wire only moves to its input. The rounds
converged here, but a split with one load does not shorten the wire. A diode at
the pin, or a buffer midway along the wire, would be the better repair there;
neither was tried.

Flat timing
-----------

Signoff-1's flat report failed with setup -0.699 ns (``edge_valid`` to
``u_ingest.beat_count[10]``) and hold -0.150 ns (``dist_data[54]`` to its
port), both port paths of the top. The committed SDC sets each port budget
against ``at_mean_arrival clk``, the register nearest the mean clock arrival.
With the partitions as timing views that mean covers the top's 2,860 flops
(2.70 ns at the slow corner); read flat it also takes the partitions' 9,372
flops, clocked 3.2 to 4.7 ns, and every port budget moves about 0.77 ns
later. The report now reads, for each corner, the constraints as sign-off
resolved them at the top (``timing/func/CORNER/effective.sdc`` of the top's
run, in ns, fF and kohm). On signoff-1's databases at ``7a7ac64``:

=========== =========== ============================================================
Check       Slack (ns)  Worst path
=========== =========== ============================================================
setup, slow +0.006      ``u_engine0/u_build.pair_span[15]`` to ``pair_span[18]``
hold, fast  +0.033      ``u_engine0/out_value[7]`` to ``u_engine0/u_pack...content[13]``
=========== =========== ============================================================

Both worst paths lie inside a partition and equal the partition's own
sign-off. The worst paths through the partitions' ports have +0.275 ns of
setup (slow) and +0.038 ns of hold (fast).

Crossings
---------

The channel report now counts the nets across the macro rows on the routed
wires, where a segment spans the rows' centre line. On signoff-1's top at
``e135019``::

    kind           spine   lanes  unrouted   total
    functional       318     146         0     464
    scan               4       0         0       4
    clock              4       4         0       8
    functional nets 464 against the plan's 409 signals (1.13 times)

Top-1 had about 820. The difference from the RTL's 409 was not broken down;
the reset and scan-enable trees and nets that the placer buffered near the
centre line count here and not in the RTL's structure.

Sign-off
--------

The top's whole run, with ``--record``, at ``e50402c`` (about 25 minutes on
8 jobs, DRC 25 of them)::

    PASS  antenna      1 of 1 items passed, 21 s
    PASS  electrical   19 of 19 items passed, 115 s
    PASS  clocks       16 of 16 items passed, 149 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_window_cycles=18959 synth_cells=9168 die_area_um2=8.1078e+06
      core_area_um2=7.9823e+06 cell_area_um2=3.5522e+05 wire_length_um=3.1507e+06
      power_mw=77.554 period_ns=8.47 setup_slack_ns=0.074595 hold_slack_ns=0.004206
      timed_endpoints=14986 exceptions=6 excepted_endpoints=8 max_delays_ns=4.235
    SIGNOFF PASS kampar_edt: 30 passed; not applicable: frozen, rebuilt, faults, record

The pending list is empty. Setup has 75 ps of margin and hold 4 ps (shift
mode, fast corner); the functional hold at the fast corner is +0.083 ns.

Not run here: the run from an empty build folder, which follows as the
release run.
