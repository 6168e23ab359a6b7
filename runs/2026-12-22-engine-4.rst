2026-12-22-engine-4: partition from the clock tree to GDS
=========================================================

Inputs: commit ``91883bf``, ``make views-engine`` from the placement of engine-3, run twice. The clock tree
clusters at most 8 sinks a leaf for the kit's fanout limit of 8, with a buffer
distance of 100 um. After the tree the SDC is read again with
``::clock_tree_built`` set, so the port delays count from the tree's mean
arrival, and setup and hold are repaired at both corners. Global routing holds
back 0.65 of Metal2, 0.5 of Metal3 and 0.15 above. Filler (no decap) is placed
before detailed routing.

Results
-------

Slacks are at the slow corner for setup and the fast corner for hold, with
placement estimates after the tree, global-route estimates at global route, and
parasitics extracted from the routed database at the end. The first run used a
plain ``repair_design`` at global route, the second a slew margin of 50% and a
capacitance margin of 20%.

=================== ========== ========== ========== ========= ======== ===========
Stage               Setup WNS  Setup TNS  Hold WNS   Overflow  DRC      Antenna nets
=================== ========== ========== ========== ========= ======== ===========
placement           -0.231     -7.23      n/a        n/a       n/a      n/a
clock tree          -0.074     -1.12      +0.029     n/a       n/a      n/a
global route, 1st   -0.665     -208.6     +0.012     0         n/a      0
routed, 1st         -0.931     -3.08      +0.015     n/a       0        2
global route, 2nd   -0.666     -208.1     -0.022     0         n/a      0
routed, 2nd         -0.406     -0.99      +0.020     n/a       0        0
=================== ========== ========== ========== ========= ======== ===========

The second run's design area is 521,794 um2 (58% of the core). The routed wire
length is 997,957 um with 146,810 vias. Stage times on 8 threads were 104 s for
the tree, 233 s for global routing and its repair, 507 s for detailed routing,
24 s for the final database and extraction, and under 10 s for the GDS, the
abstract and each timing view.

::

    [INFO CTS-0118] No phyiscal master cell found for dummy cell sg13g2_inv_2.
    [ERROR GRT-0116] Global routing finished with congestion.
    [INFO ANT-0002] Found 2 net violations.

The tree builder stopped on its dummy load cell, so the tree is built without
dummy loads. The incremental global route after timing repair gave up on
congestion that a full route clears (0 overflow at 25% usage), so the repaired
netlist is routed again from the start.

In the first run the worst setup paths, once extracted, were the stack macros'
read data into ``u_build.spare``. An ``sg13g2_o21ai_1`` drove 0.16 pF of routed
wire at 2.44 ns slew, just inside the kit's 2.5 ns limit, and cost 1.9 ns. The
slew margin buffers such nets, and the worst path (``u_stack1.u_macro`` to
``u_build.spare[20]``) improved from -0.93 to -0.41 ns. The build loop is at
-0.10 to -0.14 ns. The router's two antenna misses of the first run did not
recur, so the diode rounds after detailed routing have not yet been exercised.

Setup at the slow corner is still missed by 0.41 ns on extracted parasitics.
Not run: ``signoff`` in any form, the DRC and LVS decks on the GDS, and the
shift mode. The timing views and the abstract were written from the second
routed database, so they carry its setup miss.
