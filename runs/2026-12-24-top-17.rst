2026-12-24-top-17: the top rebuilt from its clock tree with sign-off's timing setup
====================================================================================

Inputs: commit ``ef27375`` in a build folder of its own with the placed top
of release-4 (``make top-finish``; the stages up to placement were up to
date). The sign-off run of the result (``signoff run``, 8 jobs) had no
partition run beside it, so its LVS check could not read the partition's
own sign-off and stopped there; every other check was run.

Changes
-------

- Every top stage after the clock tree reads the parasitics (estimated,
  global-route or extracted) before the SDC, so ``at_mean_arrival`` picks its
  register as sign-off does. The clock-tree stage reads the SDC once its
  tree is final.
- Hold is repaired with the scan controls at 0 and the setup margin kept,
  then with both at 1 (shift mode), never with them free. The shift-mode
  pass reports any cell with a load outside the scan paths.
- Port registers are planned at the mean of all the top's registers of
  ``clk``, each read midway between its early and late edge, as sign-off
  reads them; a leaf with one more than 0.20 ns ahead gets buffers to 0.05 ns
  ahead.
- Each repair round lists the gate inputs whose cumulative antenna ratio in
  the router's verbose report is 180 or more on a layer where no large
  diffusion has joined yet, and puts a diode beside each. A pin over the
  router's own rule with no other load near it gets a diode in place of a
  load split.

Results
-------

===================================== ================ ================
Figure                                Release-4        top-17
===================================== ================ ================
Setup, slow, flow's final timing      +0.122 ns        +0.098 ns
Setup, slow, sign-off                 +0.021 ns        +0.0985 ns
Hold, fast, flow's final timing       +0.077 ns        +0.073 ns
Hold, fast, sign-off                  +0.037 ns        +0.073 ns
Largest flow-to-sign-off difference   0.111 ns         0.0054 ns
Worst port register, ``clk``, slow    -0.488 ns        +0.424 ns
Port registers outside 0.40 ns        60               2
Hold cells (count, area)              444, 7,067 um2   553, 8,803 um2
Delay cells taken out by the trim     1                0
Diodes in the top                     218              231
Stricter antenna reading, over 200    2 (200.42)       0
Top's own cells, cell area            19,199, 358,226  19,404, 361,144
===================================== ================ ================

The worst setup path is now a register path, ``u_tile_buffer.packer_returned[7]``
to ``u_output_packer.fifo_data[61]`` (+0.0985 ns), 1.5 ps short of this
release's goal. The ``dist_ready`` paths have 0.40 ns or more (``dist_last``): the output
packer's port registers sit at the mean (-0.016 ns for the distance stream's
group) in place of 0.49 ns before it. The repair rounds size for a setup
margin of 0.1 ns, and routing took the last 1.5 ps.

The two port registers outside 0.40 ns are ``skid_data[8]`` and
``skid_data[50]`` of write queue 2, where scan chain 17 ends. In functional
mode a chain's last flop drives ``scan_out`` and counts as a port register,
and this one sits behind its gate's own tree, 0.42 ns after the mean.

The clock-tree stage put 37, 10 and 1 leaves of port registers later in its
three rounds. The routed clock came out 0.17 ns shorter than the placement
estimate at the mean, and less so on the port leaves' added stages, so the
first repair round found 27 leaves more than 0.20 ns ahead again and put
them later on the routed database. Its hold repair then needed 91 delay cells
at partition inputs (57 in release-4), and the hold cells rose by 109 over
release-4. The spread of the top's own ``clk`` registers at the slow corner
is 1.485 ns (1.433 ns in release-4, both in sign-off's reading): the ungated
port registers moved to the mean, while the gated trees of read-data gates
5 to 7 and write queues 2 and 3 stay up to 0.63 ns after it.

The shift-mode hold passes added no cell at the clock tree, global route or
either repair round. The trim stage found no delay cell on a functional path
under 0.1 ns of setup.

Sign-off (``signoff run``) failed ``clocks``: four clock pins of ingest
registers saw up to 180.7 ps of slew at the typical corner (150 ps limit).
They hang on a leaf that the first repair round put behind a chain of
``sg13g2_buf_4``, whose last stage drove the whole leaf wire.

Correlation (``make report-correlation`` on this build, top only): the
largest difference over the listed endpoints is 0.0054 ns (setup) and
0.0042 ns (hold). The stricter antenna reading (``make report-antenna``,
678 s): no gate input at or over 200.

Next
----

Chains end on an ungated flop (``scan_stitch.tcl``); the last stage of a
port-register delay chain is an ``sg13g2_buf_8``; the repair rounds size for
0.15 ns of setup. These go into top-19.
