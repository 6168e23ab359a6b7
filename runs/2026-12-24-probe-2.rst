2026-12-24-probe-2: release 1.2's top measured for timing correlation, clock arrival and the stricter antenna reading
=====================================================================================================================

Inputs: the databases, extraction and sign-off runs of top-16 and release-4
(``86e6e6f``, byte-identical), read with the report scripts of ``80dc7b4``
(``make report-correlation``, ``make report-clock-groups``, ``make
report-antenna``). Nothing was rebuilt.

Timing correlation
------------------

The flow read the top's worst path (``dist_ready`` to
``u_output_packer.credits[2]``) at +0.132 ns and sign-off at +0.021 ns. The
two timers agree in every cell, wire, derate, uncertainty and clock path of
that path. The one difference is the register that the port budget counts
from. ``at_mean_arrival`` picks the register nearest the mean clock arrival
when the SDC is read. Sign-off reads its extraction first, and the flow read
the SDC first, on unannotated wires, where ``u_bank_arbiter.bist_stage_addr[0]``
sat at the mean (1.839 ns). With the wires that register arrives at 2.646 ns,
0.106 ns before sign-off's ``u_tile_buffer.read_data[275]`` (2.752 ns), and the
late derate makes it 0.111 ns on the path: every input path read 0.111 ns
kind and every output path 0.111 ns harsh at the slow corner, and output hold
0.068 ns kind at the fast corner.

With the parasitics read before the SDC the flow picks sign-off's register
at the slow corner, and the path reads +0.0206 ns on both sides. Sign-off
picks a register for each corner in a session of its own. The flow has both
corners in one session and one register for both, and the register nearest
the mean at both (``read_data[275]``) is 0.016 ns early at the fast corner,
where sign-off takes ``u_output_packer.fifo_data[308]``. That is what is left:
output hold reads 0.015 ns kind (``dist_last`` +0.0518 against +0.0369 ns).
The flow stages now print that offset for each corner when they read the SDC.

``make report-correlation`` (REPORT_DIR in a scratch folder, sign-off run of
top-16), worst 50 setup endpoints at the slow corner and worst 50 hold
endpoints at the fast corner of each mode, every endpoint present on both
sides:

============== =========== ====== ====== ========== ========== ===========
Level          Flow order  Mode   Check  Sign-off   Flow       Largest
                                         (ns)       (ns)       difference
============== =========== ====== ====== ========== ========== ===========
kampar_edt     SDC first   func   setup  +0.0206    +0.1221    +0.1109
kampar_edt     SDC first   func   hold   +0.0369    +0.0775    +0.0675
kampar_edt     SDC first   shift  setup  +22.5485   +22.6594   +0.1109
kampar_edt     SDC first   shift  hold   +0.0369    +0.0775    +0.0675
kampar_edt     SPEF first  func   setup  +0.0206    +0.0206    +0.0000
kampar_edt     SPEF first  func   hold   +0.0369    +0.0518    +0.0149
kampar_edt     SPEF first  shift  setup  +22.5485   +22.5485   +0.0000
kampar_edt     SPEF first  shift  hold   +0.0369    +0.0518    +0.0149
kampar_engine  SDC first   func   setup  +0.2074    +0.2074    +0.0000
kampar_engine  SDC first   func   hold   +0.0500    +0.0500    +0.0000
kampar_engine  SDC first   shift  setup  +25.6569   +25.6566   -0.0003
kampar_engine  SDC first   shift  hold   +0.0500    +0.0500    +0.0000
============== =========== ====== ====== ========== ========== ===========

The partition's flow also reads the SDC first. Its register chosen on
unannotated wires (``u_pack.g_lane[0].content[0]``) happens to sit 0.3 ps
(slow) and 2.9 ps (fast) from the mean with the wires, so its port paths move
by 2.8 ps at most. Its finish stage times with ``test_mode`` and ``scan_en``
free, which adds 2,366 scan-enable checks that sign-off does not make; the
table times it with the controls of each mode. The partition's flow is left
as released.

Clock arrival of the top's own registers
----------------------------------------

``make report-clock-groups``, slow corner, each register's latency midway
between its early and late edge as sign-off reads it (offsets from the mean
of all 2,852 ``clk`` registers, 2.752 ns):

========================== ====== ========= ========= =========
Group                      Count  Min       Mean      Max
========================== ====== ========= ========= =========
edge stream ports          74     -0.461    -0.266    -0.175
distance stream ports      118    -0.488    -0.152    +0.098
macro BIST ports           156    -0.426    -0.140    +0.212
scan ports                 5      -0.426    +0.001    +0.311
tile buffer read data      512    -0.236    +0.100    +0.587
tile buffer, other         64     -0.762    -0.659    -0.599
bank arbiter queues        1286   -0.846    +0.061    +0.504
bank arbiter, other        224    -0.745    -0.042    +0.503
sequencer                  33     -0.832    -0.598    -0.354
output packer              349    -0.779    +0.046    +0.184
ingest                     11     -0.259    -0.243    -0.206
BIST port                  18     -0.767    -0.626    -0.380
reset synchronizers        2      -0.324    -0.324    -0.324
all ``clk`` registers      2852   -0.846    0         +0.587
all ``axi_clk`` registers  104    -0.008    0         +0.006
========================== ====== ========= ========= =========

The spread is 1.43 ns in sign-off's reading (1.505 ns in the flat timing
report, which takes the late edge). It has three parts:

- Planned: each buffer macro hangs on the clock net of its read-data gate and
  is clocked 0.47 to 0.64 ns before the 64 registers that take its read data
  (0.93 ns for ``u_bank3_odd``, on a fallback leaf), which the 6.4 ns clock to
  output of the read needs. The partitions' own trees are not balanced, so
  the engines capture after the read-data registers, the direction of the
  read broadcast. ``axi_clk`` is brought to ``clk`` by a delay chain at its
  root.
- Not planned: the 373 ungated registers sit 0.52 ns before the mean, because
  2,479 of the 2,852 registers are behind a clock gate and its own tree. The
  port balancing aimed at the port registers' own mean, 0.04 ns below that of
  all registers, with a window of 0.35 ns, and measured each register on its
  late edge. At sign-off 60 of the 353 port registers stood more than
  0.40 ns before the mean, all ungated, the worst
  ``u_output_packer.read_index[0]`` at -0.488 ns.
- Not planned: the south half runs late. Read-data gates 5 to 7 are
  +0.44 to +0.57 ns and write queues 2 and 3 +0.31 to +0.50 ns after the mean.
  Their gates hang below the wire buffers that ``repair_clock_nets`` put on
  long clock nets, and the clock-tree stage moved a gate up only through
  buffers it had built itself, so 7 of the 51 gates moved.

At the typical and fast corners every port register is within 0.40 ns
(-0.326 and -0.223 ns at worst). ``axi_clk`` is within 0.009 ns at every
corner.

Delay cell on a functional path
-------------------------------

``hold14120`` (0.716 ns at the slow corner) came from the second repair
round's functional hold pass. The pass with the scan controls free added no
cell in that round. The path through the cell
(``u_tile_buffer.packer_returned[6]`` to ``u_output_packer.fifo_data[48]``)
reads -0.010 ns in either SDC order, so the reference register did not place
it directly. The hold repair's setup guard compares the design's worst slack
before and after each cell with the setup margin. At the start of the round
the worst was -0.012 ns on ``scan_out[12]``, an output path that the early
reference register read 0.11 ns harsh (+0.38 ns at sign-off). A cell that
took another path to any slack above -0.012 ns then passed the guard. With
the parasitics read first that output reads as sign-off reads it, and the
guard holds where the worst path is above the margin.

Stricter antenna reading
------------------------

``make report-antenna`` on ``build/kampar_edt/6_final.gds`` (07c81fb1...), the
kit's antenna deck edited at run time so that a layer's ratio counts until
more than 0.16 um2 of diffusion joins the net through it. It ran 572 s on 4
threads::

    gate input                                 net                                              ratio   peaks at (layer's own)
    _07552_/A1 (sg13g2_o21ai_1)                _03475_                                          200.42  Metal3 (168.4)
    pin_hold_2613338/A (sg13g2_dlygate4sd3_1)  u_bank_arbiter.gen_queue[1].u_write_queue.ready  200.00  Metal2 (196.1)
    antenna: FAIL, 2 gate inputs at or over 200, worst 200.42 at _07552_/A1

The kit's deck, which sign-off runs, and the router's check pass both. The
router's verbose report gives each pin's cumulative ratio layer by layer with
the required ratio, which stays at 200 until such a diffusion joins. Read that
way it gives 199.68 and 196.13 for the two pins (it leaves out Metal1), and
39 gate inputs at 180 or more. The partitions' and macros' inputs show no
item in this reading.

Not run
-------

The stricter reading was not run on the partition's own GDS; the top's GDS
holds it four times.
