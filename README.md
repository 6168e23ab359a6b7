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

The routed top of run 2026-12-25-top-23 (commit `e5c4733`): engines 0 and 1
in the north row, 2 and 3 mirrored in the south row, the eight buffer macros
back to back in two rows split by the 240 um spine, the port logic in the
channels and strips.

## Status

**Release 1.3 is the signed-off release** (tag `v1.3`, one `make release`
from a clean checkout of `e8e9549` with an empty build folder, run
2026-12-25-release-5: SIGNOFF PASS at the release bars for both levels with
their margin goals, every project report passed, 105 minutes). Its top
database, GDS and hand-off are byte-identical to those of run
2026-12-25-top-23, whose record gives the details. Release 1.2 (tag `v1.2`,
`86e6e6f`) and release 1.1 (tag `v1.1`, `31884e8`) stay buildable from their
tags.

Changes since release 1.2:

- Reset crossings (`d289027`, 2026-12-25-rtl-4). No flop with an
  asynchronous clear is read in the other clock domain, since the path from a
  clear pin into the other domain is timed by nothing. `ctrl_enable`, the
  sequencer's phase and window event, and the copy of `bist_ready` that
  STATUS reads take their domain's reset synchronously, and each domain reads
  the other's reset state from the synchronizer's second flop and a flop
  behind it. `make test-reset-crossing` checks the RTL (in CI); it fails on
  release 1.2's RTL with 46 paths.
- Hand-off constraints (`42c7490`). `make handoff` writes the constraints as
  sign-off resolved them, one SDC a level, mode and corner, readable with
  nothing but the hand-off and the kit; `make report-handoff-sdc` reads each
  in a plain timer session and compares it with sign-off. Release 1.2's
  hand-off carried the committed SDC, which sources the sign-off
  installation's helper.
- The top's flow of release 1.3's work (`ef27375` to `fe7e9ae`): timing that
  matches sign-off, port registers planned at the mean of all registers, hold
  repaired by mode, strict antenna diodes, and the setup and hold goals of
  +0.10 and +0.03 ns. Repeaters now mend a pin that a diode beside it does not
  (`e5c4733`, 2026-12-25-top-22).
- The interface states the AXI4-Lite read and write timing, the ready
  figures and the event limits that verification needs (`fd4ab49`).

| Figure | Release 1.2 (release-4) | Release 1.3 (release-5, top-23) | Goal or limit |
|---|---|---|---|
| Top setup slack, slow, functional, sign-off | +0.021 ns | +0.179 ns | +0.10 ns (goal) |
| Top hold slack, worst corner and mode, sign-off | +0.037 ns (fast) | +0.070 ns (fast) | +0.03 ns (goal) |
| Largest flow-to-sign-off difference, worst 50 endpoints | 0.111 ns | 0.0007 ns | 0.02 ns |
| Widest `clk` port register from the mean, slow / typical / fast | 0.488 / 0.326 / 0.223 ns | 0.284 / 0.157 / 0.090 ns | 0.40 ns (goal), 0.5 ns |
| Widest `axi_clk` port register, slow | 0.008 ns | 0.163 ns (`u_axi_regs.released`, end of scan chain 19) | 0.40 ns (goal), 0.508 ns |
| Spread of the top's `clk` registers, slow | 1.433 ns | 1.468 ns | |
| Hold cells (count, area) | 444, 7,067 um2 | 663, 10,774 um2 | |
| Delay cells on functional paths under 0.1 ns of setup | 1 before the trim | 0 | 0 |
| Gate inputs over 200, stricter antenna reading | 2 (worst 200.42) | 0 | 0 |
| Diodes, repeaters in the top | 218, 0 | 260, 2 | |
| Top's own cells, cell area | 19,199, 358,226 um2 | 19,502, 363,800 um2 | |
| Whole block power (workload) | 75.53 mW | 76.49 mW | |

The release 1.3 figures of both levels, signed off at the release bars in
2026-12-25-release-5 (details in 2026-12-25-top-23, the same databases); the
partition is unchanged since release 1.2 and gave the same figures:

| Target (specification) | Limit | Measured | State |
|---|---|---|---|
| `signoff run --release`, partition | SIGNOFF PASS | SIGNOFF PASS, 30 checks, goals met | met |
| `signoff run --release`, top | SIGNOFF PASS | SIGNOFF PASS, 31 checks, goals met | met |
| Core clock, partition, slow corner with OCV | 8.47 ns | WNS +0.207 ns | met |
| Hold, partition, every corner | 0 | +0.050 ns (fast) | met |
| Core clock, top, slow corner with OCV | 8.47 ns | WNS +0.179 ns (`ingest_valid` to `u_bank3_odd` `A_DIN[34]`) | met |
| Hold, top, every corner and mode | 0 | +0.070 ns (fast, both modes) | met |
| Port skew at the top's port registers | 0.5 ns | 0.284 ns at worst (`clk`, slow corner) | met |
| Partition die area | 967,500 um2 | 946,743 um2 | met |
| Top die area | 8,108,000 um2 | 8,107,810 um2 | met |
| Partition utilization (cells and macros over core) | 56% | 55.7% (`make report`) | met |
| Flat timing across both levels | 0 | setup +0.179 ns slow (top path), hold +0.050 ns fast (partition path, equal to the partition's own) (`make report`) | met |
| Static IR drop per rail, both levels summed | 3% | VDD 0.28%, VSS 0.27% (`make report`) | met |
| Plain channel between partitions | 30 um | none wider (`make report`) | met |
| Nets across the macro rows (plan's count) | 409 signals | 460 functional nets (330 spine, 130 end lanes) (`make report`) | reported, 1.12 times the plan |
| Window time, pop-maximizing window | 28,000 cycles | 18,959 cycles | met |
| Read latency, request port to data, no contention | 4 cycles | 4 at every engine port, RTL and routed netlists (`make report`, latency test) | met |
| Scan shift, every chain | all chains shift | both routed databases pass; a cut link fails (`make report`) | met |
| Power, whole block (workload) | none | 76.49 mW, partition 13.18 mW | recorded |
| Coverage, lines and branches | 90% | PASS in both sign-off runs | met |
| Top's own cells (estimate 12,000, ceiling 24,000) | 24,000 | 9,239 synthesized (partitions counted as cells) | within the ceiling |
| Partition cells (estimate 14,000, ceiling 28,000) | 28,000 | 14,730 synthesized | within the ceiling |

Closed: the specification, the review table, the reference model, the RTL;
the testbench with gate-level runs of both levels; the directed latency test;
proofs on the partition's envelope build; constraints of both levels and
modes; the reset crossings; both levels of release 1.3 signed off at the
release bars, the top at its goals; flat timing across the levels; hand-off
views and constraints that read alone (`build/handoff` of the release run,
not committed; its `MANIFEST.sha256` gives `kampar_edt.gds` as
`ffa50a44...`).

Open: nothing is pending in `signoff/pending`. The weaknesses below are not
mended; the cell Liberty revision is the one that a chip team meets first.

### RTL freeze

The RTL is frozen at commit `0c6de54` (run record 2026-12-23-freeze). Any
later RTL change needs a reason from a report, a review or a failing test.
The reset crossing change of `d289027` (2026-12-25-rtl-4) has the reset
crossing check as its reason; it touches the axi registers, sequencer, BIST
port and top only.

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

- Release 1.2 has the untimed reset crossings and a hand-off whose SDC
  cannot be read without the sign-off installation, and signs off at
  +0.021 ns of top setup on an input path. Release 1.3 mends all three;
  release 1.2's databases are not changed.
- Both levels are closed, and signed off, on the cell Liberty of the OpenROAD
  flow scripts' SG13G2 platform (revision 0.1.3), which sign-off reads. The
  kit's own `libs.ref` Liberty is revision 0.1.4, with other delay tables.
  Read with it and the hand-off constraints, the partition misses setup at
  the slow corner (-0.058 ns on `u_build.position_step[1]`), the top keeps
  +0.079 ns with the partition's views of 0.1.3, and hold stays positive
  (+0.022 ns partition, +0.040 ns top, fast) (2026-12-25-top-23). The block
  is not closed against revision 0.1.4.
- The top's flow ends its repair rounds without failing when an antenna
  violation remains after the last round; only sign-off's antenna check then
  stops the build (top-22).
- The flow's sessions hold slow, typical and fast together and so use one
  reference register for the port budgets at every corner, where sign-off
  picks one for each. At the fast corner that register can sit 0.016 ns from
  the mean (release 1.2), so the flow's hold on port paths can read up to that
  much off sign-off's (0.0007 ns over the worst endpoints in top-23).
- The first repair round after routing still puts about 25 leaves of port
  registers later (top-19, top-21): the clock tree plans them on the placement
  estimate, and the routed clock comes out about 0.2 ns shorter at the mean
  and more so on those leaves. The hold that this moves costs delay cells at
  partition inputs: top-21 has 553 hold cells and top-23 663 (10,774 um2)
  against release 1.2's 444.
- Part of the spread of the top's own registers is not planned: the tile
  buffer's, sequencer's and BIST port's ungated control registers stand 0.4 to
  0.8 ns before the mean, and the gated trees of read-data gates 5 to 7 and
  write queues 2 and 3 up to 0.5 ns after it (top-21, plan, Planned latencies
  of the top). In top-23 the `clk` registers spread 1.468 ns at the slow
  corner (-0.830 to +0.637 ns from the mean).
- The flop added behind the AXI reset synchronizer (`u_axi_regs.released`)
  ends scan chain 19 and is clocked 0.163 ns after the `axi_clk` mean at the
  slow corner, the widest `axi_clk` port register, where the others lie
  within 0.019 ns (top-23). The tree plans no latency for it.
- The partition's clock-tree and global-route repairs leave rebuffers in
  chains (137 of 291 in attempt 1 of engine-22, four in a row on its worst
  path). The placement stage removes them; the later stages do not.
- The partition's `clk` pin keeps its place from the west corner, 7.44 um
  east of the middle of the smaller port edge, where the plan puts it at the
  middle (within the 2% that the floorplan check allows).
- The widest `clk` port register of release 1.2's top is clocked 0.488 ns
  ahead of the mean against the 0.5 ns bound (`u_output_packer.read_index[0]`,
  slow corner, release-4); 0.284 ns in top-23.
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
- Functional nets across the macro rows exceed the plan's 409 signals: 467
  on release 1.2's top (release-4) and 460 on release 1.3's (top-23, 330
  spine, 130 end lanes). The channel report breaks them down by kind: 355
  carry the plan's signals, 51 are buffered segments of plan signals (mostly
  the BIST port's data), 11 belong to the reset and scan-enable trees and 43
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
  near it; top-17, top-19, top-21 and top-23 have none over 200.
- The stricter reading (`make report-antenna`) lists only gate inputs at or
  over the rule, so a clean run gives no worst ratio.
- The reset crossing check reads the RTL. No check traces the routed netlist
  for an asynchronously reset flop read in the other domain; the gate-level
  runs of sign-off exercise the netlist's resets.
- The hand-off constraints check (`make report-handoff-sdc`) compares worst
  slacks only, so a netlist of another build that moved the worst slacks by
  less than 2 ps would pass, and its refusal of other files replaces Tcl
  commands only.

## Layout

| Level | Outline | Picture |
|---|---|---|
| `kampar_edt` | 3,487.68 x 2,324.70 um (3:2) | [routed](doc/images/kampar_edt_route.png), [placement](doc/images/kampar_edt_place.png), [global-route congestion](doc/images/kampar_edt_congestion.png) |
| `kampar_engine` | 1,376.16 x 687.96 um (2:1) | [routed](doc/images/kampar_engine_route.png), [placement](doc/images/kampar_engine_place.png), [build loop region trial](doc/images/kampar_engine_loop_region.png) |

The pictures are copied from the flow's reports by `make pictures`. The
top's routed picture is top-23's, made with that target's command; the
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
four-state reset simulation, the reset crossing check (`make
test-reset-crossing`), the proofs on the envelope build (`make
prove-engine`), `signoff run --only lock,design,bench,mutants,coverage` on
both levels, the partition's flow through global placement with the floorplan
and scan target check, `signoff run --early` on both levels, and the
partition's placement with the scan-shift simulation. On a clean clone of
`d66e641` (the code of release 1.3) with an empty home it ended `ci: 13
passed, 0 failed` after 20 minutes.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
whole `signoff run` on each (the partition's beside the top's flow, the top's
last, since its levels check reads the partition's run), the hand-off views
and the project's own reports, which read the hand-off. It runs every step
and fails at the end if any step failed. `make release` is the same run with the release bars
(`signoff run --release`), and took 105 minutes from an empty build folder
on 15 cores (2026-12-25-release-5). A release run compares the figures with
`runs/signoff.csv` and cannot write it, so after a change that moves them
each level's `signoff run --record` must run, as a run of its own, before the
release (2026-12-24-release-3, 2026-12-24-top-16). Its parts:

| Target | Result |
|---|---|
| `make views-engine` | partition to GDS (`build/kampar_engine/6_final.gds`), abstract and one timing view per corner |
| `make top-finish` | top to GDS (`build/kampar_edt/6_final.gds`) on a copy of the partition's views |
| `make report` | flat timing, clock arrival, clock arrival of the top's registers by group with the port registers held to 0.40 ns of the mean, the flow's final timing against sign-off's endpoint by endpoint, utilization, IR drop summed over the levels, channels, latency and window time on the RTL and the routed netlists, scan shift through every chain of both routed databases, the stricter antenna reading of the top's GDS (about 11 minutes), and each hand-off SDC read alone against sign-off's slacks, in `build/report` |
| `make test-report` | each own report fed a bad input, expecting its failure |
| `make handoff` | `build/handoff`: GDS, LEF, Liberty per corner, netlists, SPEF, and SDC as sign-off resolved it per mode and corner, of both levels, with `MANIFEST.sha256` |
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
