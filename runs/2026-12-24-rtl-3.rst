2026-12-24-rtl-3: envelope build without the moves arm and the drop logic
==========================================================================

Inputs: the RTL of ``3d86f45``, which removes the ``moves`` arm of the
stack-top next state and the divider's drop inputs from ``kampar_engine_build``,
and the proofs in ``tests/formal`` reworked for that RTL. Commands: ``make
prove-engine``, ``make function-engine function-top`` (``signoff run --only
lock,design,bench,mutants,coverage`` on each level, each with its own
``--out`` folder), ``make test-xprop``, ``make test-latency`` and ``make
synth-engine``, all on three cores.

Both pieces of logic had been proved unused on the frozen RTL
(2026-12-23-mutants-1), so the proofs had stated facts about logic that no
longer ships. They now state them as properties of this RTL:

- ``branch`` asserts that a cycle with neither push nor pop never finds the
  spare entry valid while a slot is free (``running && spare_valid && slots !=
  4``), computed in the checks from the build's own signals. It proves from
  reset, as before, that the input rules hold, that divider results carry
  the index of the top entry or one within two of it, and now also that the
  slots hold at most four entries and two once the line has two.
- ``drop`` compares the build with a second copy whose stale results are
  suppressed. A division is stale once its entry is popped. Ghost bits per
  divider stage track this with the condition that the removed drop logic
  used, and the proof script drives the second copy's ``result_valid`` from
  them. The build lets a stale result land, on no slot or on slot 0 when the
  next push reuses its index, and the second copy then differs in that slot's
  boundary until the new entry's own result overwrites it two cycles later.
  k-induction at depth 2 shows all eight outputs equal in every cycle.
- ``free_slot`` is new and covers the partition's new survivor (below). The
  second copy's orientation, column distance and boundary registers are cut to
  free values, held to the first copy's in the filled slots only. The build's
  outputs and the next contents of every slot that is filled in the next cycle
  are asserted equal, so whatever a free slot holds changes neither, by
  k-induction at depth 2. Spill data is compared only while it is written,
  because the flush drives free slots onto it with the write off. Its first induction run failed on an unreachable
  state (a pop with one slot, eight entries and no spare), which the slot
  occupancy rule, proved in ``branch``, removed.

::

    branch: PASS, Elapsed clock time [H:MM:SS (secs)]: 0:01:15 (75)
    branch_reach: reached cover statement ... build_checks.sv:146.7-146.53 step 13
    free_stream: failed assertion ... build_checks.sv:101.9-101.28 step 12
    drop: PASS, Elapsed clock time [H:MM:SS (secs)]: 0:00:30 (30)
    drop_reach: reached cover statement ... drop_miter.sv:223.7-223.63 step 6
    drop_reach: reached cover statement ... drop_miter.sv:224.7-224.77 step 7
    spurious: failed assertion ... drop_miter.sv:138.7-138.47 step 8
    free_slot: PASS, Elapsed clock time [H:MM:SS (secs)]: 0:00:25 (25)
    free_slot_reach: reached cover statement ... free_slot_miter.sv:197.7-197.79 step 6
    free_slot_reach: reached cover statement ... free_slot_miter.sv:196.7-196.77 step 11
    lowest_slot: failed assertion ... free_slot_miter.sv:129.11-129.81 step 3
    prove-engine: PASS (and fails as expected on every weakened input)

Each proof is seen to fail on a weakened input. With a free pixel stream
(``free_stream``) the hold rule fails at step 12. With results suppressed on
any cycle (``spurious``) a live boundary is lost and ``spill_data`` differs at
step 8. With the lowest filled slot scrambled too (``lowest_slot``) the next
boundary of a filled slot differs at step 3. The covers show a stale result
landing on the newer entry at step 6, the copies differing in that boundary at
step 7, a flush passing a free slot, and a pop refilled from the spare while
slot 3 is free. The whole target took 2 min 41 s.

The function checks pass on both levels. Sign-off's lines, and the coverage
and mutant items of ``report.json``::

    signoff 1.6d: kampar_engine (block, ihp-sg13g2); logs in .../signoff/kampar_engine.function
    PASS  bench        13 of 13 items passed, 185 s
    PASS  coverage     3 of 3 items passed, 185 s
    PASS  mutants      2 of 2 items passed, 436 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
            note: survivor 110 (control): rtl/kampar_engine_build.sv:303: '32'(slots) == k + 1' stuck at 1 as the condition of 'if (32'(slots) == k + 1) begin', in the logic of u_build.next_orient
    lines pass 100 % (at least 90), 578 of 578 covered
    branches pass 100 % (at least 90), 193 of 193 covered
    all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

    signoff 1.6d: kampar_edt (block, ihp-sg13g2); logs in .../signoff/kampar_edt.function
    PASS  bench        14 of 14 items passed, 177 s
    PASS  coverage     3 of 3 items passed, 178 s
    PASS  mutants      2 of 2 items passed, 678 s
    lines pass 99.79 % (at least 90), 949 of 951 covered
    branches pass 99.42 % (at least 90), 343 of 345 covered
    all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control pass 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

Lock and design pass on both levels, and each run ends with SIGNOFF PARTIAL,
since only the five function groups were run.

The partition's own bench passed its four runs on the unmutated RTL. The
partition's coverage was 97.8% and 97.5% at ``0c6de54``, where the four arms of
the ``moves`` branch stayed uncovered, and is now 100% and 100%. The
four-state reset simulation and the directed latency test pass, the latter
with read latency 4 cycles at every engine port in both passes and a window of
18,959 cycles, as before. Both fail as expected on their bad inputs. The
locked testbench files are unchanged (lock: 0 of 47 locked files missing or
changed).

Survivors. The top's draw keeps its six listed survivors (request queue write
index, pack lane bit of engine 3, sequencer pass select, fill ready term, fill
head reset, BIST row valid). The ``moves`` height compare is gone with the
logic. In the partition's draw the divider's drop index is gone and mutant 110
is new. It holds on the select of slot 3 in a pop's refill from the spare, so
every pop with the spare valid writes the spare's orientation into slot 3. With
four slots filled that is the right entry. With fewer, slot 3 stays free and
is rewritten before it is next counted, which ``free_slot`` proves for every
value a free slot can hold.

============================================ ============================ ==================================
Survivor                                     Before                       After
============================================ ============================ ==================================
height compare in ``moves`` (top's draw)     survived, proved unreachable logic removed, not drawn
divider drop index (partition's draw)        survived, proved equivalent  logic removed, not drawn
slot 3 select on a pop (partition's draw)    not drawn                    survived, proved equivalent
                                                                          (``free_slot``)
============================================ ============================ ==================================

Synthesis of the partition (``yosys stat`` in
``build/kampar_engine/reports/synth_stat.txt``, both figures made again in
this run). The 2,339 flip-flops and 27 clock gates are unchanged, so all of
the difference is combinational logic.

============== ============ =========== ===========
Commit         RTL          Cells       Area (um2)
============== ============ =========== ===========
``771e496``    before       15,757      423,896.6
``3d86f45``    after        14,732      415,286.6
difference                  -1,025      -8,610.0
============== ============ =========== ===========

Not run: placement, routing, timing, equivalence and the gate-level runs of
the new RTL. The routed databases, the release and its hand-off views are of
the RTL before ``3d86f45``. The gate-level runs come with the next release
run. ``make ci`` was not run end to end. Sign-off does not read the proofs, so
mutant 110 still counts as a survivor in the partition's control draw.
