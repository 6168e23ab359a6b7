2026-12-23-rtl-2: per-row read return and BIST write stage
==========================================================

Inputs: commit ``7e70657`` on ``879a87f``, a change of the top's tile buffer,
bank arbiter and BIST port after the RTL freeze, with the new wrapper
``kampar_keep_buffer``. The partition's RTL and the package are unchanged.
Then ``make synth-top``, ``make test-latency``, ``make test-xprop`` and ``make
function-top``. The figures before come from the same commands at ``879a87f``.

Cause
-----

Three runs of the top point at the same part of the RTL. Top-1 counted about
820 nets across the macro rows against the plan's 410, with the spine's grid
cells at 90.7% mean use. Top-4's detailed route held 5 to 8 markers from its
19th iteration on and was stopped. Top-5 signed off with this worst path::

    slow: setup -0.686  -18.424  bist_buffer_valid$_DFF_PN0_/Q -> u_tile_buffer.u_bank3_even.u_macro/A_DIN[40]

The tile buffer returned read data as one 64-bit OR over all eight read-data
registers, sent whole to the four engines, the output packer and the BIST
port. Flat synthesis maps that OR as one tree over both macro rows, so
register outputs and partial ORs of both rows crossed the spine. On the write
side one pair of shared words (the LOAD words, the BIST data or the
column-pass merge) fed the data inputs of all eight macros, so two 64-bit words
and the merge lanes crossed. The same mux was selected by the BIST port's
``bist_buffer_valid``, which in the synthesized netlist reached 512 ``A_DIN``,
72 ``A_ADDR`` and 16 enable pins of the buffer macros in the cycle after an
access was accepted.

Fix
---

Each macro row now merges its own read-data registers into a row word beside
it. A consumer in the other half takes only what it uses: engine e takes lane e
of the other row's word in the column pass, the output packer and the BIST
port take the other row's word whole, and every other lane of an engine comes
from its own bank. The plan's section Words by macro row gives the table.

The write data is chosen per row and parity by phase. One southbound bus of
64 data and 9 address bits carries the LOAD beat for banks 2 and 3, lanes 0
and 1 of the column-pass merge and the BIST data and address. A LOAD pixel
holds only its edge flag and orientation, so a beat crosses as one word in the
edge stream's byte layout, and the south row rebuilds both LOAD words from it.
Lanes 2 and 3 of the merge cross northbound.

A BIST request to the buffer passes a request stage one cycle after the BIST
port's register: valid, slot and write flops beside each row, and the data and
address held once beside the north row, from where the south row gets them on
the southbound bus. No BIST port register drives a macro pin. The BIST port's
own register for the buffer word was removed, so its output register takes the
row words straight from the read-data registers. The BIST read latency stays at
5, as the plan's stage list already gave it, and the testbench is unchanged.

Keeping the structure through synthesis took a hard boundary. With ``(*
keep *)`` on the row words and the bus alone, the nets existed in the netlist
but ABC rebuilt 28 LOAD bits of ``u_bank3_even`` from the ingest and BIST stage
registers around the kept bus. The row words and the bus now pass through
``kampar_keep_buffer``, one ``sg13g2_buf_1`` per bit (201 in all), which ABC
cannot map across. The floorplan's ``remove_buffers`` takes them out before
placement.

The synthesized netlist was traced from every buffer macro pin, engine
``rd_data`` pin and packer and BIST port register back to registers:

* ``u_tile_buffer.north_word`` and ``u_tile_buffer.south_word`` exist as 64
  nets each, and the engines, packer and BIST port of the other half reach a
  row's read-data registers only through its row word.
* The south row's macro pins reach north registers only through the
  southbound bus (64 data, 9 address) and control bits.
* No BIST port register lies in the fan-in of any buffer macro pin.

The tile buffer's ``one_broadcast`` now checks that a column-pass, DRAIN or
BIST return is the only return of its cycle, ``one_per_bank`` that a bank
returns from one macro at most, and the arbiter's ``one_south_source`` that the
southbound bus has one source at most. Each was seen to fail once on a copy of
the RTL with a fault put in, in the ``workload`` run built with assertions on:

* ``one_per_bank``, with every row-pass return also flagged on the next macro
  (at 55.6 us),
* ``one_broadcast``, with every column-pass return also flagged on the macro
  four places up, in the other row (at 17.5 us),
* ``one_south_source``, with the BIST stage's valid held high (at 0.13 us).

Figures
-------

=============================================== ================== ==================
Figure                                          Before             After
=============================================== ================== ==================
synthesized cells, partitions and macros as     9,160              9,450
cells (``make synth-top``)
of them ``sg13g2_buf_1``                        15                 216
flip-flops                                      2,938              2,956
clock gates                                     49                 51
synthesized area, partitions left out (um2)     1,400,082          1,401,631
read latency, every engine port, both passes    4 cycles           4 cycles
largest read latency with contention            5 cycles           5 cycles
window time, pop-maximizing window              18,959 cycles      18,959 cycles
BIST read latency                               5 edges            5 edges
bench runs (``function-top``)                   14 of 14           14 of 14
coverage, lines                                 98.43% (938/953)   98.44% (949/964)
coverage, branches                              97.98% (340/347)   98.0% (343/350)
mutants caught, all modules                     27 of 30           28 of 30
mutants caught, control                         16 of 20           15 of 20
signals crossing the spine                      about 820 on the   409 in the RTL
                                                placed top-1       (plan, Spine
                                                                   crossing)
=============================================== ================== ==================

The development bench in ``tests/top`` checked every lane of a column-pass
word at its engine model. It now checks lane e only, as the interface gives,
and its twelve runs pass. The directed latency test gained a stand-in for the
kit buffer, as it has one for the clock gate.

The cells excluding buffers grow by 89, mostly the 82 flops of the BIST stage
less the 64 of the removed buffer word. ``make test-xprop`` passes and fails as
it must without a reset, and ``make early-top`` passes on the new netlist
(lock, exceptions, constrained, sdc). ``make test-latency``::

    read_latency engine 0 pass 0 = 4 cycles (largest with contention 5)
    ...
    read_latency engine 3 pass 1 = 4 cycles (largest with contention 5)
    window_cycles 18959
    latency test: PASS (and fails as expected at a 3-cycle limit)

The two crossing figures differ in kind. The count before was measured on a
placed top, the count after is the RTL's, taken from its structure. The data
buses shrink from the plan's 305 signals to 239. The rest, 170 signals, was
counted signal by signal for the first time. The plan had estimated it at about
100 and left out the stack BIST data of engines 2 and 3 (112).

The mutant draw changed with the edited files. Survivors of the draw over all
modules are the request queue's write index and the pack lane bit of engine 3,
both listed before. The control draw keeps its four listed survivors and adds
one: ``bist_row_valid`` without reset. It lets a BIST access accepted in the
cycle before a core reset reach its macro during the reset. Buffer contents
are undefined after a core reset (interface, Clocks and resets), so no test may
expect either outcome, and the mutant is listed in the README.

Not run or not checked
----------------------

Placement, routing and timing of the new structure, so the crossing count on a
placed top and the paths that the change creates are open. Two of them are new
single-cycle paths across the spine: the south row's read-data registers to
the BIST port's output register, and the BIST stage in the north channel to
the south row's macro pins. They are of the same kind as the packer's read of
the north row and the LOAD path. Equivalence, the gate-level runs and a whole
``signoff run`` were not run. The change of the plan's structure has had no
design review.
