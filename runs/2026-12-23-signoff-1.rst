2026-12-23-signoff-1: make signoff on both levels
=================================================

Inputs: commit ``7bfeaea`` (pending list of top-11), ``make signoff`` in the
project's build folder. The partition's stages were current from engine-18 and
were not run again; every stage of the top ran, from its copy of the
partition's views to GDS, then the whole ``signoff run`` of both levels, the
project's reports and the hand-off views. The build folder was not empty, so
this is not yet the run from a clean checkout that closure asks for. It took
about 95 minutes (detailed route 16.4, the two repair rounds 8.3 and 7.5).

::

    SIGNOFF PASS kampar_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... cell_area_um2=3.5521e+05 wire_length_um=3.1507e+06 power_mw=77.553
      period_ns=8.47 setup_slack_ns=0.075158 hold_slack_ns=0.004206 timed_endpoints=14986
    fail nets: 1 nets break an antenna rule: net11974 on Metal2 at
      u_output_packer.issue_count[5]$_DFFE_PN0P_/RESET_B (ratio 243.53, at most 200.00)
    fail pending/*: nothing fails under the pending row kampar_edt:slack: remove the row
    fail pending/*: nothing fails under the pending row kampar_edt:clocks: remove the row
    SIGNOFF FAIL kampar_edt (not signed off)

The top meets setup (+0.075 ns), hold at every corner (+0.004 ns), port skew,
clock slew, slew, capacitance and fanout; it failed only because the slack and
clocks rows of the pending list had nothing left to cover. They are removed.
One antenna net remains over the rule after the repair rounds. DRC, LVS,
equivalence, IR drop, the grid, the gate-level runs, mutants and coverage pass.

The repair after routing on this top (``reports/5_3_eco.txt``, ``5_4_eco.txt``):

============================= ========= ========= =========
Figure                        routed    round 1   round 2
============================= ========= ========= =========
setup WNS, slow (ns)          -0.438    -0.148    +0.107
hold WNS, fast (ns)           -0.214    +0.003    +0.081
hold WNS, typical (ns)        -0.216    +0.118    +0.151
slew / capacitance pins       2 / 10    0 / 0     0 / 0
antenna nets                  2         1         1
router markers                          0         0
============================= ========= ========= =========

Own reports (``make report``): utilization of the partition 56.0% PASS, IR
drop summed over the levels PASS, channels PASS, read latency and window time
PASS. Flat timing FAILS: setup -0.699 ns at the slow corner and hold -0.150 ns
at the fast corner (``dist_data[54]`` register to its port), where the top's
own run reads +0.075 and +0.004 ns. The cause was not read in this session.
The hand-off views were written by ``make handoff`` into ``build/handoff``.
The make target failed at the end because the top's sign-off and the flat
timing report failed.
