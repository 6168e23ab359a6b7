Runs
====

Every run that decided something, failed ones included. Each run is named by
the date, the level and a sequence number; its record gives the tool lines,
the diagnosis and what followed. Slacks are at the slow corner (1.08 V, 125 C)
with 5% OCV and 0.25 ns setup uncertainty, with ideal clocks before the
clock tree and extracted parasitics after routing. Area counts standard
cells and macros. Hold is at the fast corner. DRC is the router's own count;
the kit's DRC and LVS decks run in each sign-off run.

============================== ============== =============== ========== ========= ====== ========== ===== ============ ==============================
Run                            Level          Stage reached   WNS (ns)   TNS (ns)  Hold   Overflow   DRC   Area (um2)   Inputs
============================== ============== =============== ========== ========= ====== ========== ===== ============ ==============================
2026-12-22-engine-1            kampar_engine  synthesis       n/a        n/a       n/a    n/a        n/a   469,438      RTL before ``3b8d3ef``,
                                                                                                                        ``FifoDepth`` 16
2026-12-22-engine-2            kampar_engine  placement       -0.59      n/a       n/a    n/a        n/a   n/a          as engine-1, repair_design and
                                                                                                                        a first repair_timing
2026-12-22-engine-3            kampar_engine  placement       -0.231     -7.23     n/a    n/a        n/a   495,092      ``21c6f6c``, ``FifoDepth`` 8
2026-12-22-engine-4            kampar_engine  GDS, views      -0.406     -0.99     +0.020 0          0     521,794      ``91883bf``
2026-12-22-engine-5            kampar_engine  sign-off run    -0.640     n/a       +0.020 n/a        0     see record   ``e5b0ddc``, database of
                                                                                                                        engine-4
2026-12-23-engine-6            kampar_engine  sign-off run    -0.123     -0.60     +0.030 0          0     528,836      ``e843b42`` and the ECO stage
                                                                                                                        after routing, new build
2026-12-23-engine-7            kampar_engine  GDS, views      -0.350     -7.21     +0.032 0          0     see record   as engine-6, leaf buffers
                                                                                                                        for six trunk sinks
2026-12-23-engine-8            kampar_engine  sign-off run    -0.026     -0.07     +0.032 0          0     525,911      as engine-7, repair by
                                                                                                                        sizing alone
2026-12-23-engine-9            kampar_engine  SIGNOFF PASS    +0.031     0         +0.032 0          0     526,310      ``d3451f3``, buffers for
                                                                                                                        weak drivers, useful skew
2026-12-23-engine-10           kampar_engine  sign-off run    -0.002     n/a       +0.030 0          0     524,661      ``12c42aa``, trial at the
                                                                                                                        frozen outline, uncommitted
2026-12-22-top-1               kampar_edt     global route    +0.448     0         n/a    0          n/a   see record   ``4eca82e`` with provisional
                                                                                                                        partition views
2026-12-22-top-2               kampar_edt     global route    +0.123     0         n/a    0          n/a   see record   ``e5b0ddc`` on the views of
                                                                                                                        engine-4
2026-12-23-top-3               kampar_edt     detailed route  -0.198     -0.39     -0.076 0          0     see record   ``e843b42`` and the new tree,
                                                                                                                        route and finish scripts
2026-12-23-top-4               kampar_edt     global route    -1.556     -13.69    -0.323 0          n/a   see record   rebuilt on release 3, route
                                                                                                                        stopped unconverged
2026-12-23-top-5               kampar_edt     sign-off run    -0.686     -14.61    -0.239 n/a        0     see record   ``cbb94a0``, routed database
                                                                                                                        of top-3 to GDS
2026-12-22-bench-1             kampar_edt     RTL bench       n/a        n/a       n/a    n/a        n/a   n/a          ``d8ad71a``
2026-12-23-rtl-2               kampar_edt     synthesis,      n/a        n/a       n/a    n/a        n/a   see record   ``7e70657``, per-row read
                                              RTL bench                                                                 return and BIST stage
2026-12-23-mutants-1           kampar_engine  RTL proofs      n/a        n/a       n/a    n/a        n/a   n/a          ``879a87f``, proofs in
                                                                                                                        ``tests/formal``
2026-12-23-engine-18           kampar_engine  SIGNOFF PASS    +0.006     0         +0.033 0          0     524,448      ``a4ad7c7``, frozen outline
2026-12-23-top-11              kampar_edt     sign-off run    -0.167     -0.595    +0.006 0          0     see record   ``6c9cfa7`` build of top-6 series
2026-12-23-signoff-1           both           sign-off runs   +0.075     0         +0.004 0          0     see record   ``7bfeaea``, make signoff
2026-12-23-latency-1           both           gate-level      n/a        n/a       n/a    n/a        n/a   n/a          ``d232777`` on the netlists
                                              simulation                                                                of signoff-1
2026-12-23-top-13              kampar_edt     SIGNOFF PASS    +0.075     0         +0.004 0          0     see record   ``e50402c``, antenna split,
                                                                                                                        top-11's routed database
2026-12-23-release-1           both           SIGNOFF PASS,   +0.075     0         +0.004 0          0     see record   ``e53d431``, make release
                                              release                                                                   from a clean checkout
2026-12-23-probe-1             both           scan shift,     n/a        n/a       n/a    n/a        n/a   n/a          ``ee3d70a`` on the databases
                                              antenna probe                                                             of release-1
2026-12-23-top-14              kampar_edt     SIGNOFF PASS    +0.075     0         +0.083 0          0     see record   ``62f58d1`` and hold repair
                                                                                                                        on the reset pins
2026-12-23-release-2           both           SIGNOFF PASS,   +0.075     0         +0.083 0          0     see record   ``31884e8``, make release
                                              release                                                                   from a clean checkout
2026-12-24-rtl-3               both           synthesis,      n/a        n/a       n/a    n/a        n/a   see record   ``3d86f45``, partition without
                                              RTL proofs,                                                               the ``moves`` arm and drop
                                              function checks                                                           logic
2026-12-24-engine-21           kampar_engine  placement       -2.202     -698.6    n/a    n/a        n/a   n/a          ``d769608``, build loop region,
                                                                                                                        best of four trials
2026-12-24-engine-22           kampar_engine  GDS, views      +0.149     0         +0.040 0          0     510,275      ``985de89``, new outline and
                                                                                                                        planned useful skew
2026-12-24-release-3           both           GDS; partition  -0.103     -0.348    +0.050 0          0     see record   ``d708737``, make signoff from
                                              SIGNOFF PASS,                                                             a clean checkout; top with the
                                              top FAIL                                                                  repair of ``58ff3f7``
2026-12-24-top-15              both           GDS; partition  -0.010     -0.017    +0.079 0          0     see record   ``8e7b74b`` to ``e152886``,
                                              SIGNOFF PASS                                                              new machine; delay cells after
                                                                                                                        the top's hold repair
2026-12-24-top-16              kampar_edt     SIGNOFF PASS    +0.021     0         +0.037 0          0     see record   ``f6c25ef``, delay-cell trim
                                                                                                                        on the routed top, top record
2026-12-24-release-4           both           SIGNOFF PASS,   +0.021     0         +0.037 0          0     see record   ``86e6e6f``, make release
                                              release                                                                   from a clean checkout
2026-12-24-probe-2             kampar_edt     correlation,    +0.021     0         +0.037 n/a        n/a   n/a          ``86e6e6f`` databases, reports
                                              clock groups,                                                             of ``80dc7b4``
                                              antenna probe
2026-12-24-top-17              kampar_edt     sign-off run,   +0.098     0         +0.073 0          0     see record   ``ef27375``, parasitics before
                                              clocks fail                                                               the SDC, hold by mode, port
                                                                                                                        registers at the mean
2026-12-24-top-18              kampar_edt     GDS             +0.107     0         +0.079 0          0     see record   ``ef27375`` with gates hung
                                                                                                                        higher, not kept
2026-12-24-top-19              kampar_edt     GDS             +0.150     0         +0.081 0          0     see record   ``b6c4d2d``, chains end on
                                                                                                                        ungated flops
2026-12-24-top-20              kampar_edt     sign-off run,   +0.151     0         +0.081 0          0     see record   ``032821a``, no trim stage
                                              electrical
                                              fails
2026-12-24-top-21              kampar_edt     SIGNOFF PASS,   +0.157     0         +0.081 0          0     see record   ``fe7e9ae``, near-limit drivers
                                              goals met                                                                 buffered, top record
2026-12-25-rtl-4               kampar_edt     RTL tests       n/a        n/a       n/a    n/a        n/a   n/a          ``d289027``, reset crossing
                                                                                                                        check before and after
2026-12-25-top-22              kampar_edt     sign-off run,   +0.157     0         +0.070 0          0     see record   ``d289027``, antenna misses
                                              antenna fails                                                             after the repair rounds
2026-12-25-top-23              kampar_edt     SIGNOFF PASS,   +0.179     0         +0.070 0          0     see record   ``e5c4733``, antenna
                                              goals met                                                                 repeaters, top record
2026-12-25-release-5           both           SIGNOFF PASS,   +0.179     0         +0.070 0          0     see record   ``e8e9549``, make release
                                              release                                                                   from a clean checkout, v1.3
============================== ============== =============== ========== ========= ====== ========== ===== ============ ==============================
