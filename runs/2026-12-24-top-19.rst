2026-12-24-top-19: chains end on ungated flops, stronger port-leaf drivers, 0.15 ns sizing margin
====================================================================================================

Inputs: commit ``b6c4d2d`` in a build folder of its own with the floorplan
of release-4 (``make top-finish`` from placement, since the scan stitch
changed). The three changes follow top-17's record:

- ``scan_stitch.tcl`` ends each chain on the last flop in its order that no
  clock gate drives (and that is no synchronizer's first stage).
- A port register's delay chain ends in an ``sg13g2_buf_8``.
- The repair rounds size for 0.15 ns of setup.

Stages
------

================= ======== ===========================================================
Stage             Time     Notes
================= ======== ===========================================================
placement         99 s     chains 16 to 19 end on ``read_index[0]``, ``write_index[0]``
                           of write queue 2, ``window_cycles[21]`` and an AXI register
clock tree        100 s    port leaves put later in three rounds (39, 12, 1); 33 delay
                           cells at partition inputs, 107 hold buffers, none in shift
                           mode
global route      174 s    0 overflow; functional setup -0.645 ns, hold -0.434 ns
                           before repair; 16 hold buffers, none in shift mode
detailed route    1,102 s  0 markers
repair round 1    672 s    25 port leaves later, 57 delay cells at partition inputs,
                           41 hold buffers, 19 diodes
repair round 2    644 s    3 port leaves later, 1 delay cell, 9 hold buffers, 4 diodes
trim              237 s    no delay cell found, nothing removed
================= ======== ===========================================================

Repair rounds (``5_3_eco.txt``, ``5_4_eco.txt``, extracted parasitics):

============================== ========== ========== ==========
Figure                         Before     Round 1    Round 2
============================== ========== ========== ==========
setup WNS, slow (ns)           -0.916     +0.022     +0.151
hold WNS, slow (ns)            -0.185     +0.188     +0.194
hold WNS, typical (ns)         -0.190     +0.138     +0.134
hold WNS, fast (ns)            -0.206     +0.025     +0.081
slew, capacitance violations   2, 4       3, 0       0, 0
hold cells (count)             320        540        550
hold cell area (um2)           5,175      8,655      8,816
router markers                            0          0
============================== ========== ========== ==========

Flow's final timing: setup +0.150 ns at the slow corner, hold +0.081 ns at
the fast corner, functional mode. The top's own cells: 19,439, 362,468 um2;
242 diodes.

The first round still put 25 port leaves later on the routed database. The
clock tree had left them within 0.20 ns of the mean on the placement
estimate, and the routed clock came out about 0.2 ns shorter at the mean and
more so on those leaves. The hold that this moved took 57 delay cells at
partition inputs. The second round's sizing took setup from +0.022 to
+0.151 ns.

The stricter antenna reading (``make report-antenna`` on this GDS): no gate
input at or over 200.

The trim stage found no delay cell on a functional path under 0.1 ns of
setup, as in top-17, so it goes from the flow in ``032821a`` (top-20).
