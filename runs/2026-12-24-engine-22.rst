2026-12-24-engine-22: partition margin without dead logic, planned useful skew
==============================================================================

Inputs: the RTL of ``3d86f45`` (the build without the ``moves`` arm and the
divider's drop logic), the outline and repair settings of ``985de89``, no
placement region. Each attempt ran ``make views-engine`` on eight threads in
a build folder of its own. The figures are the flow's own after the second
repair round (``finish``), at the slow corner with OCV and 0.25 ns
uncertainty, on extracted parasitics. ``signoff run --only timing`` on the
first attempt's database read the same setup and hold to the picosecond.

Outline
-------

Without the dead logic the routed partition held 512,243 um2 of cells and
macros, 54.7% of the frozen outline's core. The partition's goal is 56%
rounded, so the outline moved to 2:1 at 56%: 1,376.16 x 687.96 um (core
2,835 sites by 178 rows, 915,600 um2). The port pins keep their places
measured from the partition's west corner, so every pin stands where it
stood in the 1,391.04 um outline and the top's floorplan script places the
smaller partition with the same rules.

Attempts
--------

================================ ========== ========== ========== ========== ===========
Attempt                          Placement  Clock tree Routed,    Routed,    Utilization
                                 WNS (ns)   WNS (ns)   setup (ns) hold (ns)
================================ ========== ========== ========== ========== ===========
frozen outline, flow of          -0.019     +0.053     +0.101     +0.031     54.7%
``3d86f45`` (no useful skew
needed by its rounds)
1: new outline, no useful skew   +0.031     +0.185     +0.053     +0.044     55.9%
2: as 1, with planned useful     +0.031     +0.165     +0.149     +0.040     55.7%
skew at the clock tree
================================ ========== ========== ========== ========== ===========

The first row is the partition build of ``3d86f45`` that the channel
breakdown needed, with the post-route skew rounds of that flow, which found
no register to skew. Attempt 1 came out 50 ps short of the +0.10 ns goal. Its
worst endpoints, with their input and output slack:

============================================ ======== ==========
Registers                                    Input    Output
============================================ ======== ==========
``u_build.pair_product``, ``pair_height``    +0.046   +6.5 or more
``pixel_height``                             +0.057   +0.272
``pixel_dy``                                 +0.069   +6.8
``u_build.slot_height``                      +0.078   +1.7
``u_build.slot_dy``                          +0.100   +6.1
``u_build.pair_span``                        +0.102   +0.186
``u_build.spare``                            +0.113   +0.601
============================================ ======== ==========

Every one of them takes the pop decision late, while most of their outputs
feed only the next state and have time to spare. Only ``pixel_height`` and
``pair_span`` are operands of the pop test itself, and they have about
0.2 ns out.

Useful skew
-----------

Attempt 2 clocks three named groups late, in the clock-tree stage, before
the tree's timing repair. On each leaf a group's registers move behind a
buffer of their own placed amid them. The added latency is the buffer's delay
and its net, read on the routed database of attempt 2 (slow corner):

============== ================================================== ======== ====== ================ ========
Group          Registers                                          Count    Leaves Buffer           Latency
============== ================================================== ======== ====== ================ ========
stack_entries  ``u_build.pair_height``, ``pair_product``,         255      55     ``sg13g2_buf_1`` 0.197 ns
               ``slot_height``, ``slot_dy``, ``slot_orient``,
               ``spare``
pixel_payload  ``pixel_dy``, ``pixel_orient``                     13       4      ``sg13g2_buf_1`` 0.155 ns
pop_operands   ``pixel_height``, ``u_build.pair_span``            36       15     ``sg13g2_buf_4`` 0.143 ns
============== ================================================== ======== ====== ================ ========

After routing the first repair round buffered three weak drivers on the
stack macro's read data (``place7299``, ``place7298``, ``_22333_``, 0.57 to
1.17 ns slew, from -0.120 ns) and reached +0.146 ns once routed again. The
second round resized seven cells. Worst endpoints of the result::

    pixel_position[1]$_DFFE_PN0P_/D     9.08    8.93    0.15 (MET)
    pixel_position[0]$_DFFE_PN0P_/D     9.08    8.92    0.15 (MET)
    refill_address[2]$_DFFE_PN0N_/D     8.99    8.83    0.16 (MET)
    u_build.spare[13]$_DFFE_PN0P_/D     9.32    9.13    0.18 (MET)

No buffer is added on a single clock pin after routing, and the post-route
skew rounds and trial buffers are gone from the flow.

Also found
----------

The routed database of attempt 1 holds 291 rebuffers, 137 of them next to
another one. The clock-tree and global-route repairs add them after the
placement stage has taken the first chains out, and the worst path of
attempt 1 ran through four single-load buffers in a row (about 0.5 ns). A
third attempt that also took chains out after the clock tree and repaired
by sizing alone at global route was stopped at global route: removing
buffers inside the incremental route stopped it with GRT-0228, and the
sizing-only version was not finished, since attempt 2 met the goal. The
chains stay in the flow and are listed as a weakness.

Sign-off on attempt 2
---------------------

``signoff run signoff/kampar_engine.toml`` on attempt 2's database failed
one check::

    FAIL  clocks       8 of 10 items passed
        fail slew/func/typ_1p20V_25C: 182.13 ps (at most 150),
          u_build.pair_product[9]$_DFFE_PN0P_/CLK; 100 of 2339 pins over

An ``sg13g2_buf_1`` drives up to eight registers on a leaf too slowly. In
``bcccad3`` the two groups that used it get an ``sg13g2_buf_1`` ahead of an
``sg13g2_buf_2``, which drives the registers. On attempt 2's routed database
an ``sg13g2_buf_2`` alone brought the worst slow-corner slew at these pins
from 287 to 153 ps but took about 50 ps of latency and setup margin away,
so the first buffer gives that latency back. The release run builds the
partition with this flow (2026-12-24-release-3).

The first release run of ``bcccad3`` stopped at global route: the setup
repair inside the incremental route failed with GRT-0228 (horizontal edge
usage 65535 against 3,400). Attempt 2 had passed the same stage, so the
error follows the netlist. With ``-skip_buffer_removal`` (``d708737``) the
stage completes on that clock-tree database, at -0.485 ns on the routing
estimate.

Not run here: the top.
