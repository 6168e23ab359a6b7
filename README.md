# Kampar-EDT

Kampar-EDT is the exact Euclidean distance-transform and orientation engine of
an edge-matching vision processor, on IHP SG13G2 at 118 MHz. It takes a 128 x
128 edge window on a 64-bit stream and returns, for every pixel, the squared
distance to the nearest edge pixel (clamped to 1023) and that edge's 6-bit
orientation. The top `kampar_edt` holds the tile buffer (eight
`RM_IHPSG13_1P_512x64_c2_bm_bist`), ingest, output packer, pass sequencer, bank
arbiter, AXI4-Lite registers and a macro BIST port, and places the hardened
partition `kampar_engine` four times. Each engine builds the lower envelope of
parabolas along a line with a double-buffered stack in two
`RM_IHPSG13_2P_256x32_c2_bm_bist`.

![kampar_edt routed](doc/images/kampar_edt_route.png)

The routed top of release 1.2 (run 2026-12-24-release-4): engines 0 and 1 in
the north row, 2 and 3 mirrored in the south row, the eight buffer macros back
to back in two rows split by the 240 um spine, the port logic in the channels
and strips.

## Status

**Release 1.2 is the signed-off release** (tag `v1.2`, one `make release`
from a clean checkout of `86e6e6f`, run 2026-12-24-release-4, SIGNOFF PASS at
the release bars for both levels, with the partition's margin goals).
Release 1.1 (tag `v1.1`, `31884e8`, run 2026-12-23-release-2) stays
buildable from its tag. The work of release 1.2:

- The build unit's unused logic is out of the partition (`3d86f45`), and the
  proofs now hold on the RTL that ships (2026-12-24-rtl-3).
- The partition moved to the 2:1 outline at 56% (1,376.16 x 687.96 um) with
  its pins at their places from the west corner.
- The post-route useful skew and trial clock buffers of release 1.1 are gone;
  three named register groups of the build loop are clocked late in the
  clock-tree stage instead (2026-12-24-engine-22, Kampar-EDT plan, Clock
  trees).
- A placement region for the build loop was tried and is not used
  (2026-12-24-engine-21).
- The channel report breaks the crossing nets down by kind; GDS and SPEF are
  written without time stamps.
- The top's repair after routing takes functional hold first with the scan
  controls held (`825600d`), buffers partition outputs on failing paths at
  their pins (`58ff3f7`), and a trim stage takes hold delay cells off paths
  under the setup margin where hold allows (`f6c25ef`, 2026-12-24-top-16).

Release 1.1 against release 1.2, each from its `make release` run:

| Figure | Release 1.1 (release-2) | Release 1.2 (release-4) | Goal or limit |
|---|---|---|---|
| Partition setup slack, slow corner with OCV and 0.25 ns uncertainty | +0.006 ns | +0.207 ns | +0.10 ns (goal) |
| Partition hold slack, every corner | +0.033 ns | +0.050 ns (fast) | +0.03 ns (goal) |
| Partition useful skew | about 140 registers after routing, each behind a buffer of its own, and trial buffers | 304 registers in three groups, set at the clock tree, none after routing | planned at the clock tree |
| Partition cells at synthesis | 15,755 | 14,730 | 28,000 |
| Partition cell area (routed, without macros) | 331,915 um2 | 317,041 um2 | |
| Partition utilization (cells and macros over core) | 56.0% | 55.7% | 56% rounded |
| Partition die area | 967,496 um2 | 946,743 um2 | 967,500 um2 |
| Partition power (workload) | 13.66 mW | 13.18 mW | |
| Top setup slack, slow corner with OCV | +0.075 ns | +0.021 ns | 0 |
| Top hold slack, every corner and mode | +0.083 ns | +0.037 ns (fast) | 0 |
| Widest port register from the mean, `clk`, functional | 0.493 ns | 0.488 ns (slow) | 0.5 ns |
| Widest port register from the mean, `axi_clk`, functional | 0.007 ns | 0.008 ns (slow) | 0.508 ns |
| Whole block power (workload) | 77.55 mW | 75.53 mW | |

The release 1.2 figures of both levels, signed off:

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| `signoff run --release`, partition | SIGNOFF PASS | SIGNOFF PASS, 30 checks, goals met | release-4 | met |
| `signoff run --release`, top | SIGNOFF PASS | SIGNOFF PASS, 31 checks, 0 antenna nets | release-4 | met |
| Core clock, partition, slow corner with OCV | 8.47 ns | WNS +0.207 ns | release-4 | met |
| Hold, partition, every corner | 0 | +0.050 ns (fast) | release-4 | met |
| Core clock, top, slow corner with OCV | 8.47 ns | WNS +0.021 ns (`dist_ready` to `u_output_packer.credits[2]`) | release-4 | met, 21 ps of margin |
| Hold, top, every corner and mode | 0 | +0.037 ns (output `dist_last`, fast corner, both modes; +0.077 ns between registers) | release-4 | met |
| Port skew at the top's port registers | 0.5 ns | 0.488 ns at worst (`clk`, slow corner) | release-4 | met, 12 ps of margin |
| Partition die area | 967,500 um2 | 946,743 um2 | release-4 | met |
| Top die area | 8,108,000 um2 | 8,107,810 um2 | release-4 | met |
| Partition utilization (cells and macros over core) | 56% | 55.7% (`make report`) | release-4 | met |
| Flat timing across both levels | 0 | setup +0.021 ns slow, hold +0.037 ns fast, both on top paths | release-4, `make report` | met |
| Static IR drop per rail, both levels summed | 3% | VDD 0.28%, VSS 0.27% | release-4, `make report` | met |
| Plain channel between partitions | 30 um | none wider | release-4, `make report` | met |
| Nets across the macro rows (plan's count) | 409 signals | 467 functional nets (326 spine, 141 end lanes) | release-4, `make report` | reported, 1.14 times the plan |
| Window time, pop-maximizing window | 28,000 cycles | 18,959 cycles on the RTL and the routed netlists | release-4, `make report` | met |
| Read latency, request port to data, no contention | 4 cycles | 4 at every engine port, both passes, RTL and routed netlists | release-4, `make report` | met |
| Scan shift, every chain | all chains shift | both routed databases pass; a cut link fails | release-4, `make report` | met |
| Power, whole block (workload) | none | 75.53 mW, partition 13.18 mW | release-4 | recorded |
| Coverage, lines and branches | 90% | top 99.8% and 99.4%, partition 100% and 100% | release-4 | met |
| Top's own cells (estimate 12,000, ceiling 24,000) | 24,000 | 9,168 synthesized (partitions counted as cells) | release-4 | within the ceiling |
| Partition cells (estimate 14,000, ceiling 28,000) | 28,000 | 14,730 synthesized | release-4 | within the ceiling |

Closed: the specification, the review table, the reference model, the RTL;
the testbench with gate-level runs of both levels; the directed latency test
on the RTL and the routed netlists; proofs on the partition's envelope build;
constraints of both levels and modes; both levels of release 1.2 signed off
from a clean checkout at the release bars, the partition at its margin goals;
flat timing across the levels; scan shift through every chain of both routed
databases; the hand-off views of release 1.2.

Open: nothing is pending in `signoff/pending`. The weaknesses below are not
mended in release 1.2. The top's setup margin at sign-off is 21 ps, on an
input path.

### Toward release 1.3

Release 1.3 recovers the top's margin at its causes; its flow is committed
but no `make release` has run on it yet, so release 1.2 stays the signed-off
release and there is no `v1.3` tag. The partition, its views and the
testbench are those of release 1.2.

- Timing setup (probe-2): the top's flow read the SDC before the wires, so
  its port budgets counted from a register 0.11 ns off sign-off's. Every top
  stage after the tree now reads the parasitics first (`ef27375`), and the
  flow's final timing matches sign-off within 0.0088 ns over the worst 50
  endpoints of each mode (top-21, `make report-correlation`). The partition's
  flow, frozen at release 1.2, matches within 0.0003 ns.
- Port registers are planned at the mean of all the top's registers of
  their clock, as sign-off measures them, and every scan chain ends on a flop
  without a clock gate (`ef27375`, `b6c4d2d`).
- Hold is repaired in functional and then in shift mode, never with the scan
  controls free. No shift-mode cell was needed, and the trim stage, which
  found no delay cell on a functional path in top-17 and top-19, is gone
  (`032821a`).
- A diode is put beside each gate input that the router's report places at
  a cumulative antenna ratio of 180 or more before a large diffusion joins;
  the stricter reading of the kit's deck finds no gate input over 200 on
  top-17's, top-19's and top-21's GDS (`make report-antenna`).
- Three new reports: flow against sign-off, clock arrival by group with this
  release's 0.40 ns goal for port registers, and the stricter antenna reading.
- The top's configuration carries setup and hold goals of +0.10 and +0.03 ns.

The top's build of the current flow (`fe7e9ae`) is run 2026-12-24-top-21,
built on release 1.2's partition views and signed off at the top with
`signoff run --record`. Against release 1.2:

| Figure | Release 1.2 (release-4) | top-21 | Goal |
|---|---|---|---|
| Top setup slack, slow, functional, sign-off | +0.021 ns | +0.157 ns | +0.10 ns |
| Top setup slack, same, flow's final timing | +0.122 ns (+0.132 ns on the sign-off worst path) | +0.157 ns | |
| Top hold slack, worst corner and mode, sign-off | +0.037 ns (fast) | +0.081 ns (fast) | +0.03 ns |
| Largest flow-to-sign-off difference, worst 50 endpoints | 0.111 ns | 0.0088 ns | 0.02 ns |
| Widest `clk` port register from the mean, slow / typical / fast | 0.488 / 0.326 / 0.223 ns | 0.215 / 0.155 / 0.128 ns | 0.40 ns |
| Widest `axi_clk` port register, slow | 0.008 ns | 0.007 ns | 0.40 ns |
| Spread of the top's `clk` registers, slow (sign-off's reading) | 1.433 ns | 1.342 ns | |
| Hold cells (count, area) | 444, 7,067 um2 | 553, 8,862 um2 | |
| Delay cells on functional paths under 0.1 ns of setup | 1 before the trim | 0 | 0 |
| Gate inputs over 200, stricter antenna reading | 2 (worst 200.42) | 0 | 0 |
| Diodes in the top | 218 | 239 | |
| Top's own cells, cell area | 19,199, 358,226 um2 | 19,444, 362,564 um2 | |
| Whole block power (workload) | 75.53 mW | 76.41 mW | |
| Top's `signoff run` | SIGNOFF PASS, 31 checks, release bars | SIGNOFF PASS, 29 checks with the goals, not at the release bars | SIGNOFF PASS at the release bars |

What is left for release 1.3 is its `make release` from a clean checkout,
which rebuilds the partition, runs both sign-offs at the release bars and the
project's reports, and writes the hand-off; the top's rows of
`runs/signoff.csv` are top-21's, so that run can start at once.

The hand-off views (`build/handoff` of release-4, not committed): GDS,
LEF, Liberty per corner, scan-inserted netlists, SPEF per corner and SDC per
mode of both levels, with `MANIFEST.sha256` (`kampar_edt.gds` 07c81fb1...).
Their use is described in the integration notes. The GDS library header
carries no time stamp (from `d964d24`) and the SPEF date lines are empty
(from `985de89`), so a rebuild that gives the same databases gives the same
GDS and SPEF. Every file of release-4's hand-off, GDS, LEF, Liberty,
netlists, SPEF and SDC of both levels, repeats byte for byte: its
`MANIFEST.sha256` is the same file as that of `make handoff` on the build of
top-16 in another build folder, and the two builds' databases are
byte-identical (release-4 record).

### RTL freeze

The RTL is frozen at commit `0c6de54` (run record 2026-12-23-freeze). Any
later RTL change needs a reason from a report, a review or a failing test.

The outlines that join the limits as goals:

| Level | Outline (die) | Goal | Basis |
|---|---|---|---|
| `kampar_engine` | 1,376.16 x 687.96 um, core 2,835 sites x 178 rows, 55.7% routed | 967,500 um2 | 512,243 um2 of cells and macros without the build's unused logic at 56%, 2:1 (engine-22); frozen at 1,391.04 x 695.52 um until `985de89` |
| `kampar_edt` | 3,487.68 x 2,324.70 um | 8,108,000 um2 | 3:2, width set by the buffer macro rows and spine |

Both levels were built at the frozen outlines from commit `a4ad7c7` to
release 1.1. The partition's frozen outline narrowed the channels beside the
partition rows from 271.7 to 260.4 um; its release 1.2 outline gives them
7.56 um back.

After the freeze the top's tile buffer, bank arbiter and BIST port changed,
with the new wrapper `kampar_keep_buffer` (run record 2026-12-23-rtl-2,
`7e70657`). Each macro row merges its own read data and only the row words
cross the spine, the write data is chosen per row with one shared southbound
bus, and BIST requests pass a stage beside the macro rows. The reasons are the
crossing count of run top-1 (about 820 nets against the plan's 410), the
detailed route of top-4, which did not converge, and the worst setup path of
top-5 (`bist_buffer_valid` to `u_bank3_even` `A_DIN[40]`, -0.686 ns). The read
latency, the window time and the BIST read latency are unchanged, and the
partition's RTL is untouched.

### Mutant survivors

| Mutant survivor | Why no run catches it |
|---|---|
| `kampar_request_queue` write index of engine 0 | write skid entries never fill at the top: writes always win the macro in the row pass and the engines run in lockstep in the column pass (a probe counted 0 skid writes) |
| `kampar_engine_pack` lane bit of engine 3 in the column pass | the top merges lane `e` from engine `e` only, so the other lanes are not observable |
| `kampar_sequencer` pass select outside `seq_start` | `seq_pass` is read only with `seq_start` |
| `kampar_engine_fill` ready term | the fill sweep never waits for data (a probe counted 0 waits) |
| `kampar_engine_fill` head reset | `fill_begin` clears the head before any use |
| `kampar_bank_arbiter` BIST row valid without reset | it lets a BIST access accepted in the cycle before a core reset reach its macro during the reset, and buffer contents are undefined after a core reset, so no test may expect either outcome |
| partition draw: `kampar_engine_build` slot 3 select held on in a pop's refill from the spare | proved equivalent: it writes the spare's orientation into slot 3 only on a pop that leaves slot 3 free, and the contents of free slots change no output and no filled slot (`make prove-engine`, task `free_slot`) |

The first six are the top's draw, the last the partition's. The partition's
own bench (`tests/engine`, run by sign-off as its extra bench) catches three
more of the partition's draw (write FIFO entry gate, read address launch, fill
word completion). Both draws changed with rtl-3, which removed the logic that
held the former survivors in the `moves` branch (top's draw) and in the
divider's drop index (partition's draw). The `kampar_engine_bist` port B
survivor left the top's draw with rtl-2.

Known weaknesses, found in the runs and not yet mended:

- Release 1.2's top signs off at +0.021 ns of setup on an input path
  (`dist_ready` to `u_output_packer.credits[2]`), and its second repair
  round put a hold delay cell on a functional path (`hold14120`), which the
  trim stage took out. Both came from the flow reading the SDC before the
  wires, which put its port budgets 0.11 ns off sign-off's and, with the
  worst slack already under the margin, let the hold repair's setup guard
  pass the cell (probe-2). The flow of `fe7e9ae` is mended (top-21); release
  1.2's databases are not.
- The flow's sessions hold slow, typical and fast together and so use one
  reference register for the port budgets at every corner, where sign-off
  picks one for each. At the fast corner that register can sit 0.016 ns from
  the mean (release 1.2), so the flow's hold on port paths can read up to that
  much off sign-off's (0.0076 ns in top-21).
- The first repair round after routing still puts about 25 leaves of port
  registers later (top-19, top-21): the clock tree plans them on the placement
  estimate, and the routed clock comes out about 0.2 ns shorter at the mean
  and more so on those leaves. The hold that this moves costs 57 delay cells
  at partition inputs, and top-21 has 553 hold cells against release 1.2's
  444.
- Part of the spread of the top's own registers is not planned: the tile
  buffer's, sequencer's and BIST port's ungated control registers stand 0.4 to
  0.8 ns before the mean, and the gated trees of read-data gates 5 to 7 and
  write queues 2 and 3 up to 0.5 ns after it (top-21, plan, Planned latencies
  of the top).
- The partition's clock-tree and global-route repairs leave rebuffers in
  chains (137 of 291 in attempt 1 of engine-22, four in a row on its worst
  path). The placement stage removes them; the later stages do not.
- The partition's `clk` pin keeps its place from the west corner, 7.44 um
  east of the middle of the smaller port edge, where the plan puts it at the
  middle (within the 2% that the floorplan check allows).
- The widest `clk` port register of release 1.2's top is clocked 0.488 ns
  ahead of the mean against the 0.5 ns bound (`u_output_packer.read_index[0]`,
  slow corner, release-4); 0.215 ns in top-21.
- The partition's global-route estimate reads worse than its extraction. The
  comparison of engine-12 found the same mean wire delay and the difference in
  the slew of a few long nets of repair buffers (engine-11 record); it is
  repaired against, not removed.
- The `moves` arm of the stack-top next state and the divider's drop logic
  were removed from `kampar_engine_build` after the RTL freeze (`3d86f45`,
  rtl-3), because `make prove-engine` showed them unused. The proofs now hold
  on the RTL that ships. Release 1.1's databases and views are of the RTL
  before that change.
- Sign-off does not read the proofs, so the partition's survivor stays a
  survivor in its draw.
- Functional nets across the macro rows exceed the plan's 409 signals: 464
  on release 1.1's top (release-2) and 467 on release 1.2's (release-4, 326
  spine, 141 end lanes). The channel report breaks them down by kind: 367
  carry the plan's signals, 48 are buffered segments of plan signals (mostly
  the BIST port's data), 20 belong to the reset and scan-enable trees and 32
  are others (integration notes, Nets across the macro rows).
- The top outline is 3,487.68 um wide, 1.4% over the plan, to widen the lanes
  at the ends of the macro rows (top-1).
- The extra partition bench does not count at a release run.
- Under a stricter reading of the kit's antenna deck, in which a layer's
  ratio counts until more than 0.16 um2 of diffusion joins the net, release
  1.2's top has two gate inputs at 200.42 and 200.00 against 200 (probe-2),
  and release 1.1's had three (probe-1). The kit's deck, which sign-off runs,
  and the router's check pass them. From `ef27375` the repair rounds put a
  diode beside each gate input that the router's report places at 180 or more
  in that reading, and beside a pin over the router's rule with no other load
  near it; top-17, top-19 and top-21 have none over 200.
- The stricter reading (`make report-antenna`) lists only gate inputs at or
  over the rule, so a clean run gives no worst ratio.

## Layout

| Level | Outline | Picture |
|---|---|---|
| `kampar_edt` | 3,487.68 x 2,324.70 um (3:2) | [routed](doc/images/kampar_edt_route.png), [placement](doc/images/kampar_edt_place.png), [global-route congestion](doc/images/kampar_edt_congestion.png) |
| `kampar_engine` | 1,376.16 x 687.96 um (2:1) | [routed](doc/images/kampar_engine_route.png), [placement](doc/images/kampar_engine_place.png), [build loop region trial](doc/images/kampar_engine_loop_region.png) |

The pictures are copied from the flow's reports by `make pictures`. The
top's routed picture is release 1.2's (2026-12-24-release-4); the
partition's routed and placement pictures are from 2026-12-24-release-3,
whose partition release-4 repeats byte for byte; the top's
placement and congestion pictures are release 1.1's, made again from the
databases of 2026-12-23-release-1 in 2026-12-23-probe-1. The region trial is
the west region of 2026-12-24-engine-21, placed. In the routed partition the two
stack macros face each other around their pin channel along the north edge,
with the build loop and FIFOs between them and the tile-buffer port on the
south edge.

## Use

Tools: the installed `signoff` command (the project's sign-off; only SIGNOFF
PASS counts), Yosys with `read_slang`, SymbiYosys with Yices for the proofs,
OpenROAD, Verilator, Python 3 with NumPy, and ImageMagick's `convert` for the
pictures. The kit is read from `$PDK_ROOT` and `$FLOW_HOME`, through a run-time
copy in `build/kit`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's test, the kit test, the directed latency test, the
four-state reset simulation, the proofs on the envelope build (`make
prove-engine`), `signoff run --only lock,design,bench,mutants,coverage` on
both levels, the partition's flow through global placement with the floorplan
and scan target check, `signoff run --early` on both levels, and the
partition's placement with the scan-shift simulation. On a clean clone of
`f8705c2` with an empty home it ended `ci: 12 passed, 0 failed` after 20
minutes.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
whole `signoff run` on each (the partition's beside the top's flow, the top's
last, since its levels check reads the partition's run), the project's own
reports and the hand-off views. It runs every step and fails at the end if
any step failed. `make release` is the same run with the release bars
(`signoff run --release`), and took 106 minutes from an empty build folder
on 15 cores (2026-12-24-release-4). A release run compares the figures with
`runs/signoff.csv` and cannot write it, so after a change that moves them
each level's `signoff run --record` must run, as a run of its own, before the
release (2026-12-24-release-3, 2026-12-24-top-16). Its parts:

| Target | Result |
|---|---|
| `make views-engine` | partition to GDS (`build/kampar_engine/6_final.gds`), abstract and one timing view per corner |
| `make top-finish` | top to GDS (`build/kampar_edt/6_final.gds`) on a copy of the partition's views |
| `make report` | flat timing, clock arrival, clock arrival of the top's registers by group with the port registers held to 0.40 ns of the mean, the flow's final timing against sign-off's endpoint by endpoint, utilization, IR drop summed over the levels, channels, latency and window time on the RTL and the routed netlists, scan shift through every chain of both routed databases, and the stricter antenna reading of the top's GDS (about 11 minutes), in `build/report` |
| `make test-report` | each own report fed a bad input, expecting its failure |
| `make handoff` | `build/handoff`: GDS, LEF, Liberty per corner, netlists, SPEF and SDC of both levels, with `MANIFEST.sha256` |
| `make pictures` | the layout pictures in `doc/images` |

Other targets: `make place-engine`, `make top-place`, `make top-global-route`,
`make report-interclock`, `make test-scan-top` (on the placed top), `make test-latency-gate` (the
directed latency test on the routed netlists), `make prove-engine`.

The build loop region of 2026-12-24-engine-21 is a placement trial, not part
of the flow: `LOOP_REGION=west LOOP_FILL=0.75 make place-engine` (or
`LOOP_REGION=under` with `LOOP_WIDEN`) in an empty build folder, since the
stages are redone on their files' content, not on the environment.

## Documents

The documents are in `doc/`, in reStructuredText: the Kampar-EDT plan (the
specification, with the floorplan and clocking), the Kampar-EDT interface
(ports, protocols and registers), the design review table, the
[integration notes](doc/integration.rst) for chip integration and the
[rebank note](doc/rebank_note.rst). `runs/` holds
the run table and a record of each run that decided something.
