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

The routed top (run 2026-12-23-release-2): engines 0 and 1 in the north row, 2
and 3 mirrored in the south row, the eight buffer macros back to back in two
rows split by the 240 um spine, the port logic in the channels and strips.

## Status

**Release 1.1 is signed off.** One run of `make release` from a clean
checkout of `31884e8` with an empty build folder (record
2026-12-23-release-2, 77 minutes) built both levels from RTL to GDS and gave
SIGNOFF PASS at the release bars for the partition `kampar_engine` and the
top `kampar_edt`, with the pending list empty and the die-area goals met. The
project's own reports, the scan shift simulation of both routed databases and
the hand-off views of `make handoff` come from the same run. The commits
after `31884e8` change only the README, the documents and the run records.
Tag `v1.1`.

Release 1.1 differs from release 1.0 (tag `v1.0`, run 2026-12-23-release-1
at `e53d431`) only in the top's repair after routing, which now takes the
reset pins' hold in shift mode (run 2026-12-23-top-14): the top's hold
margin went from +0.004 to +0.083 ns. The partition is byte-identical.

The RTL is frozen at `0c6de54`, and the top's tile buffer, bank arbiter and
BIST port changed after it (see RTL freeze below).

Every figure below is from 2026-12-23-release-2 at `31884e8` unless the row
names another run.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| `signoff run --release`, partition | SIGNOFF PASS | SIGNOFF PASS, 30 checks | release-2 | met |
| `signoff run --release`, top | SIGNOFF PASS | SIGNOFF PASS, 31 checks, 0 antenna nets | release-2 | met |
| Core clock, partition, slow corner with OCV | 8.47 ns | WNS +0.006 ns | release-2 | met, 6 ps of margin |
| Hold, partition, every corner | 0 | +0.033 ns | release-2 | met |
| Core clock, top, slow corner with OCV | 8.47 ns | WNS +0.075 ns | release-2 | met |
| Hold, top, every corner and mode | 0 | +0.083 ns (functional and shift mode, fast) | release-2 | met |
| Port skew at the top's port registers | 0.5 ns | 0.493 ns at worst (`clk`, slow corner) | release-2 | met, 7 ps of margin |
| Partition die area | 967,500 um2 | 967,496 um2 | release-2 | met |
| Top die area | 8,108,000 um2 | 8,107,810 um2 | release-2 | met |
| Partition utilization (cells and macros over core) | 56% | 56.0% (`make report`) | release-2 | met |
| Flat timing across both levels | 0 | setup +0.006 ns slow, hold +0.033 ns fast, both inside a partition | release-2, `make report` | met |
| Static IR drop per rail, both levels summed | 3% | VDD 0.29%, VSS 0.26% | release-2, `make report` | met |
| Plain channel between partitions | 30 um | none wider | release-2, `make report` | met |
| Nets across the macro rows (plan's count) | 409 signals | 464 functional nets (318 spine, 146 end lanes) | release-2, `make report` | reported, 1.13 times the plan |
| Window time, pop-maximizing window | 28,000 cycles | 18,959 cycles on the RTL and the routed netlists | release-2, `make report` | met |
| Read latency, request port to data, no contention | 4 cycles | 4 at every engine port, both passes, RTL and routed netlists | release-2, `make report` | met |
| Scan shift, every chain | all chains shift | both routed databases pass; a cut link fails | release-2, `make report` | met |
| Power, whole block (workload) | none | 77.55 mW, partition 13.66 mW | release-2 | recorded |
| Coverage, lines and branches | 90% | top 99.8% and 99.4%, partition 100% and 100% | rtl-3 (`3d86f45`) | met |
| Top's own cells (estimate 12,000, ceiling 24,000) | 24,000 | 9,168 synthesized (partitions counted as cells) | release-2 | within the ceiling |
| Partition cells (estimate 14,000, ceiling 28,000) | 28,000 | 15,755 synthesized | release-2 | within the ceiling |

Closed: the specification, the review table, the reference model, the RTL;
the testbench with gate-level runs of both levels; the directed latency test
on the RTL and the routed netlists; proofs on the partition's envelope build;
constraints of both levels and modes; both levels signed off at their frozen
outlines from a clean checkout; flat timing across the levels; scan shift
through every chain of both routed databases; the hand-off views.

Open: nothing fails. Two margins are thin (partition setup 6 ps, the widest
`clk` port register 7 ps inside its bound), and the weaknesses below are not
mended.

The hand-off views (`build/handoff` of release-2, not committed): GDS,
LEF, Liberty per corner, scan-inserted netlists, SPEF per corner and SDC per
mode of both levels, with `MANIFEST.sha256` (`kampar_edt.gds` 8754ed29...).
Their use is described in the integration notes.

### RTL freeze

The RTL is frozen at commit `0c6de54` (run record 2026-12-23-freeze). Any
later RTL change needs a reason from a report, a review or a failing test.

The outlines that join the limits as goals:

| Level | Outline (die) | Goal | Basis |
|---|---|---|---|
| `kampar_engine` | 1,391.04 x 695.52 um, core 2,866 sites x 180 rows, 56.0% placed | 967,500 um2 | design area 526,313 um2 of engine-9 at 56%, 2:1 |
| `kampar_edt` | 3,487.68 x 2,324.70 um | 8,108,000 um2 | 3:2, width set by the buffer macro rows and spine |

Both levels are built at these outlines since commit `a4ad7c7`. The
partition's outline narrowed the channels beside the partition rows from
271.7 to 260.4 um.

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

- The partition's setup margin is +0.006 ns and rests on useful skew: about
  140 registers of the build loop are clocked late, and the loop spreads
  along the stack macros' edge (engine-18). A placement region for the build
  loop has not been tried.
- The widest `clk` port register of the top is clocked 0.493 ns ahead of
  the mean against the 0.5 ns bound (`u_output_packer.credits[1]`, slow
  corner, release-2).
- The partition's global-route estimate reads worse than its extraction. The
  comparison of engine-12 found the same mean wire delay and the difference in
  the slew of a few long nets of repair buffers (engine-11 record); it is
  repaired against, not removed.
- The `moves` arm of the stack-top next state and the divider's drop logic
  were removed from `kampar_engine_build` after the RTL freeze (`3d86f45`,
  rtl-3), because `make prove-engine` showed them unused. The proofs now hold
  on the RTL that ships. The routed databases, the release runs and the
  hand-off views above are of the RTL before that change, and its gate-level
  runs and layout come with the next release run.
- Sign-off does not read the proofs, so the partition's survivor stays a
  survivor in its draw.
- 464 functional nets cross the macro rows against the plan's 409 signals
  (1.13 times, channel report at `e135019`). The channel report breaks the
  count down by kind. On the placed top of a build of `3d86f45`, read with the
  report of `c084b95`, the largest kind is the plan's signals (354 of 455
  nets), and the largest beyond them is 58 buffered segments, extra crossings
  of plan signals, mostly the BIST port's data and address. The routed top has
  not been broken down yet (integration notes, Nets across the macro rows).
- The top outline is 3,487.68 um wide, 1.4% over the plan, to widen the lanes
  at the ends of the macro rows (top-1).
- The extra partition bench does not count at a release run.
- The top's antenna repair splits the loads around a pin still over the rule
  behind a buffer. Where the pin is the only load near it, the split only moves
  the end of the long wire to the new buffer's input; top-13 converged after
  three such splits, but a diode at the pin or a buffer midway along the wire
  would be the sound repair (top-13 record).
- Three gate inputs of the top read cumulative antenna ratios of 200.1 to
  205.1 against the rule's 200 under a stricter reading of the kit's antenna
  deck, in which only a diode protects a gate (2026-12-23-probe-1, and the
  same on the GDS of release-2): an
  or4 input on `u_tile_buffer.packer_returned[3]`, `A_DIN[14]` of
  `u_bank1_even` and `bist_din[14]` of `u_engine1`. The kit's deck, which
  sign-off runs, and the router's check pass them; no diode was added.

## Layout

| Level | Outline | Picture |
|---|---|---|
| `kampar_edt` | 3,487.68 x 2,324.70 um (3:2) | [routed](doc/images/kampar_edt_route.png), [placement](doc/images/kampar_edt_place.png), [global-route congestion](doc/images/kampar_edt_congestion.png) |
| `kampar_engine` | 1,391.04 x 695.52 um (2:1) | [routed](doc/images/kampar_engine_route.png), [placement](doc/images/kampar_engine_place.png) |

The pictures are copied from the flow's reports by `make pictures`. The
routed pictures are from 2026-12-23-release-2; the placement and congestion
pictures were made again from the databases of 2026-12-23-release-1 in
2026-12-23-probe-1, whose placement release-2 repeats. In the routed partition the two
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
partition's placement with the scan-shift simulation. It took 15 min 50 s on a
clean clone of `d3451f3`, before the proofs joined it; they take about 3 minutes
alone on three cores (2026-12-24-rtl-3).

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
whole `signoff run` on each (the partition's beside the top's flow, the top's
last, since its levels check reads the partition's run), the project's own
reports and the hand-off views. It runs every step and fails at the end if
any step failed. `make release` is the same run with the release bars
(`signoff run --release`), and took 77 minutes from an empty build folder on
15 cores (2026-12-23-release-2). Its parts:

| Target | Result |
|---|---|
| `make views-engine` | partition to GDS (`build/kampar_engine/6_final.gds`), abstract and one timing view per corner |
| `make top-finish` | top to GDS (`build/kampar_edt/6_final.gds`) on a copy of the partition's views |
| `make report` | flat timing, clock arrival, utilization, IR drop summed over the levels, channels, latency and window time on the RTL and the routed netlists, scan shift through every chain of both routed databases, in `build/report` |
| `make test-report` | each own report fed a bad input, expecting its failure |
| `make handoff` | `build/handoff`: GDS, LEF, Liberty per corner, netlists, SPEF and SDC of both levels, with `MANIFEST.sha256` |
| `make pictures` | the layout pictures in `doc/images` |

Other targets: `make place-engine`, `make top-place`, `make top-global-route`,
`make report-interclock`, `make test-scan-top` (on the placed top), `make test-latency-gate` (the
directed latency test on the routed netlists), `make prove-engine`.

## Documents

The documents are in `doc/`, in reStructuredText: the Kampar-EDT plan (the
specification, with the floorplan and clocking), the Kampar-EDT interface
(ports, protocols and registers), the design review table, the
[integration notes](doc/integration.rst) for chip integration and the
[rebank note](doc/rebank_note.rst). `runs/` holds
the run table and a record of each run that decided something.
