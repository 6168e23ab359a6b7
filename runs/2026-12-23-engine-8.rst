2026-12-23-engine-8: repair after routing by sizing alone
========================================================

Inputs: as engine-7, with ``repair_design`` taken out of the repair after
routing. The routed database is engine-7's, so only the repair, the final
database and the views were built again. Then ``signoff run
signoff/kampar_engine.toml -j 8``.

======================= ========== ========== ========== ==============
Stage                   Setup WNS  Setup TNS  Hold WNS   Engine-7
======================= ========== ========== ========== ==============
routed                  -0.078     -1.36      +0.030     -0.078
repaired and routed     -0.026     -0.07      +0.032     -0.350
sign-off                -0.026     n/a        +0.032     not run
======================= ========== ========== ========== ==============

The repair sized 13 cells up. The recovery paths from ``rst_n`` are back at
+0.29 ns. Sign-off agrees with the flow to the picosecond, and the clock
check now passes, so the leaf buffers of engine-7 mended the port skew:

::

    PASS  clocks       10 of 10 items passed, 103 s
    OPEN  slack        41 of 42 items passed, 34 s
      fail setup/func/slow_1p08V_125C: -0.026122 ns (at least 0),
      u_build.lowest_select[0]$_DFF_PN0_/Q to u_build.pair_product[57]$_DFFE_PN0P_/D;
      7 of 4877 endpoints miss, by 0.07022 ns in all
    SIGNOFF FAIL kampar_engine (not signed off): 26 passed; failed: electrical;
      open: slack, record

Electrical failed only on its pending row, which had nothing left to cover
and has been removed. DRC, LVS, IR drop, equivalence, the gate-level runs and
mutants pass. Figures: cell area 333,380 um2, wire length 994,910 um, power
13.59 mW, design area 525,911 um2 (58% of the core).

On the worst path an ``sg13g2_xnor2_1`` (``_24345_``, the only size of that
gate in the kit) drove 0.07 pF at 0.93 ns slew, 0.75 ns for one stage, so the
repair by sizing could not reach it (engine-9).

The sign-off run took 10 min 23 s, the repair 181 s.
