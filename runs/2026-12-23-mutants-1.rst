2026-12-23-mutants-1: proofs for two survivors of the envelope build
=====================================================================

Inputs: the RTL frozen at ``0c6de54``, on ``879a87f`` with the proofs in
``tests/formal``. Commands: ``make prove-engine``, then ``signoff run
signoff/kampar_engine.toml -j 2 --only lock,design,bench,mutants``.

Two mutants of ``kampar_engine_build`` survived every bench run: the height
compare in the ``moves`` branch (top's draw, engine 0) and the drop index of the
divider (partition's draw). Neither can be caught by a directed case, because
neither changes an output. Both are now proved.

The ``moves`` branch moves the spare entry into the slots in a cycle with
neither a push nor a pop, and is taken only if the spare is valid while a slot
is free. Slots fall below four only during a run of pops, with refills arriving
behind them. A pixel that pops is not taken, so it stays at the head and the
next cycle is another pop or its push. A push leaves the slots full or holding
every entry. No legal line of pixels reaches the branch, whatever its edges and
column distances. Task ``branch`` proves this from reset on ``kampar_engine``
with its unpack, build, divider and line sequence as written. The read FIFO,
fill, pack, write FIFO, BIST port and stack macros are cut to free values, and
the pop test is a free input, so every pop decision and every read word is
covered. The same proof shows the build's input rules (a line begins only
after ``line_done``, a pixel that is not taken stays unchanged at the head),
that results in the divider carry the index ``entries - 1`` in stage 1 and one
within two of ``entries`` in stage 2, and that a line holds at most 128
entries.

The divider drops a result whose entry was popped before it arrived. Task
``drop`` compares two builds whose second divider sees the drop only on a free
choice of pops. Both share the pop decision and the three products, whose
operands are asserted equal. The first copy assumes what ``branch`` proves.
k-induction at depth 2 shows all eight outputs equal in every cycle. A result
that only the second copy keeps aims at no slot, or at the entry pushed right
after the pop at the same index, whose own result overwrites it two cycles
later, before that entry can reach slot 3 or the flush. The mutant
(``entries[4]`` stuck at 0 in ``drop_index``) compares with ``entries - 17``
while bit 4 is set. That matches no result in flight, so the mutant only leaves
drops out, which ``drop`` covers.

::

    branch: PASS, Elapsed clock time [H:MM:SS (secs)]: 0:00:30 (30)
    branch_reach: reached cover statement ... build_checks.sv:129.7-129.53 step 13
    free_stream: failed assertion ... build_checks.sv:83.9-83.29 step 6
    free_stream: failed assertion ... build_checks.sv:99.9-99.30 step 12
    drop: PASS, Elapsed clock time [H:MM:SS (secs)]: 0:00:07 (7)
    drop_reach: reached cover statement ... drop_miter.sv:202.7-202.51 step 6
    spurious: failed assertion ... drop_miter.sv:105.7-105.47 step 8
    prove-engine: PASS (and fails as expected on both weakened inputs)

Each proof is seen to fail on a weakened input. With a free pixel stream in
place of the unpack (``free_stream``), the popping pixel is replaced by one
without an edge after two pops, a refill arrives in that hold cycle, and the
branch is taken at step 12. With drops on any cycle
(``spurious``), a live boundary is lost and ``spill_data`` differs at step 8.
The covers show that the proofs reach a pop with the spare valid and a free
slot, a hold with a refill arriving, and a kept result landing on the newer
entry. A status other than the expected one, an undecided proof included,
fails the target.

The sign-off run of the partition's function checks, with both benches, gives
the same draw as before, since neither bench nor RTL changed::

    PASS  bench        13 of 13 items passed, 101 s
    PASS  mutants      2 of 2 items passed, 430 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: survivor 25 (all): rtl/kampar_engine_build.sv:428: u_build.entries[4] stuck at 0 in 'entries - 8'd1', ...
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PARTIAL kampar_engine (not signed off): 4 passed; ...

The draw over all modules catches 29 of 30 (bar 26), with one mutant proved
equivalent and redrawn. The control draw catches 20 of 20 (bar 14), with two
proved equivalent and one set aside. Mutant 104, in the ``moves`` branch, is
among the equivalent ones.

============================================ ============================ ==================================
Survivor                                     Before                       After
============================================ ============================ ==================================
height compare in ``moves`` (top's draw)     survived, no probe reached   survived, proved unreachable
                                             the branch                   (``branch``)
divider drop index (partition's draw, 25)    survived, reasoning only     survived, proved equivalent
                                                                          (``drop``)
============================================ ============================ ==================================

The first attempts did not decide. PDR on the two builds with their own
multipliers ran 40 minutes without settling the datapath equalities, and
k-induction at depth 4 waited 30 minutes in its first step. Both were stopped.
Sharing the products and stating the invariants decides in 7 s. The first
induction counterexamples were unreachable states, which the invariants
``several`` equals ``entries >= 2`` and at most 128 entries removed. One run of
the branch property alone with the real pop test proved it in 354 s.

Not changed or not run: the survivors still count as survivors in sign-off's
draws, because sign-off does not read the proofs. The four arms of the
``moves`` branch stay uncovered, with no coverage exclusion. The top's draw was
not run again. ``make ci`` was not run end to end with the proofs in it.
