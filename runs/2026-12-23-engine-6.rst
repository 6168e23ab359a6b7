2026-12-23-engine-6: post-route repair on extracted parasitics
==============================================================

Inputs: commit ``e843b42`` with the flow changes not yet committed (the
clock tree with ``-no_insertion_delay``, per-layer wire capacitance with the
corner scaling of sign-off, the repair stage ``5_4_eco`` and the views from
per-corner parasitics), ``make views-engine`` from an empty build, then
``signoff run signoff/kampar_engine.toml -j 8``.

Results
-------

Setup is at the slow corner and hold at the fast corner. From the routed
database on, the figures rest on parasitics extracted with the kit's rules,
capacitance scaled by 1.12 (slow) and 0.88 (fast) as sign-off scales it.

======================= ========== ========== ========== ======================
Stage                   Setup WNS  Setup TNS  Hold WNS   Parasitics
======================= ========== ========== ========== ======================
placement               -0.186     -6.51      n/a        placement estimate
clock tree              -0.097     -2.23      +0.030     placement estimate
global route            -0.645     -187.0     +0.031     global-route estimate
routed                  -0.144     -1.33      +0.020     extracted
repaired and routed     -0.123     -0.60      +0.030     extracted
sign-off                -0.123     n/a        +0.030     sign-off's extraction
======================= ========== ========== ========== ======================

The flow's last figure now equals sign-off's to the picosecond. Engine-5 was
0.23 ns apart, because the flow then extracted once for both corners. The
design area is 528,836 um2 (58% of the core), with 148,669 vias.

::

    fail setup/func/slow_1p08V_125C: -0.12295 ns (at least 0),
      u_build.pair_span[14]$_DFFE_PN0P_/Q to u_build.position_step[3]$_DFFE_PN0P_/D;
      19 of 4877 endpoints miss, by 0.5945 ns in all
    fail port_skew/func/slow_1p08V_125C/clk: 0.53459 ns (at most 0.5),
      u_build.u_divider.divisor_1[1]$_DFF_PN0_/CLK at 1.052, mean 1.587;
      4 of 2339 port registers over
    SIGNOFF FAIL kampar_engine (not signed off): 24 passed; failed: gatesim,
      clocks, electrical; open: slack, record

Gatesim and electrical failed only because their pending rows no longer had
anything to cover. The gate-level runs pass, and no pin is over the slew,
capacitance or fanout limits.

Stack macro read path
---------------------

With the stack macros in the register tree, the read path of engine-5 is
closed. ``u_stack0.u_macro/B_DOUT[19]`` to ``u_build.spare[19]`` has +0.27 ns
on extracted parasitics. Its ``sg13g2_a21oi_2`` still drives 0.18 pF of
wire at 1.16 ns slew.

Repair after routing
--------------------

Three forms of the repair stage were run before one held.

1. Extraction in the repair's own session dropped the router's patches from
   the wires in memory. Detailed routing then stopped with DRT-1010
   (``Unsupported non-orthogonal wire``) at off-track pins. Once those nets
   were routed afresh, it met 155,742 violations, most of them Metal2 minimum
   area. The extraction now runs in a session of its own (``5_4_extract``).
2. ``repair_timing`` on the read parasitics drops the wire load of every net
   that it changes (``EST-0027 no estimated parasitics``). It reported
   +0.100 ns, and the routed result was -0.161 ns, worse than before.
3. ``repair_design`` first, then the parasitics marked as routed
   (``est::set_parasitics_src detailed_routing``) and setup repaired by sizing
   alone. 51 cells were sized up, and the routed result was -0.123 ns.
   Buffering in that mode stops with RSZ-0074, because the database's global
   routes do not reach every pin.

Remaining setup miss
--------------------

Every missing endpoint is in the build loop's pop decision (``position_step``,
``pixel_*``, ``spare``, ``pair_product``). The worst path has about 50 cells
and 7.97 ns of data delay. Its cells span 600 um. The build loop's flops run
from x = 61 um (``slot_vertex``) to x = 910 um (``slot_boundary``), because each
field of a stack word follows its own data pins along the 703-um edge of the
stack macros, and the wires leave the pin channel at both ends. The last
stages show the cost: ``_17186_`` to ``place5746`` to ``_20271_`` travel from
x = 316 to x = 121 um, and ``_20271_`` (``sg13g2_o21ai_1``, the kit's only size of
that gate) drives 0.03 pF at 0.48 ns slew.

The global-route estimate reads -0.645 ns where extraction reads -0.144 ns.
Along the worst path the two agree on every net's capacitance to 0.01 pF,
but each stage is about 5% slower in the estimate. Setting the wire
resistance to the extraction rules' value (4.4e-4 kohm/um in place of up to
2.5e-3) moved the estimate only to -0.61 ns, so the cause is still open.
The repair at global route therefore works against misses that extraction
does not show.

Stage times on 8 threads: synthesis 8 s, floorplan and grid 2 s, global
placement 38 s, placement 78 s, clock tree 62 s, global route 181 s, detailed
route 531 s, extraction 5 s, repair and reroute 179 s, final database 14 s,
GDS 2 s, abstract 1 s, each timing view 5 s. The sign-off run took 12 min
53 s.
