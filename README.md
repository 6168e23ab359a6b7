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

![kampar_edt placed](doc/images/kampar_edt_place.png)

The placed top (run 2026-12-22-top-2): engines 0 and 1 in the north row, 2 and
3 mirrored in the south row, the eight buffer macros back to back in two rows
split by the 240 um spine.

## Status

The design is **not signed off**. Both levels are placed on their designed
floorplans at 8.47 ns. The partition is also routed, with a GDS, an abstract
and a timing view per corner, and its first whole sign-off run passes DRC and
LVS but misses setup by 0.64 ns. The top's clock
tree and routing, the top's GDS and the whole `signoff run` are still open.

| Target (specification) | Limit | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Window time, pop-maximizing window | 28,000 cycles | 18,959 cycles | 2026-12-22-bench-1 | `d8ad71a` | met in RTL simulation |
| Read latency, request port to data, no contention | 4 cycles | 4 at every engine port, both passes | 2026-12-22-bench-1 | `d8ad71a` | met in RTL simulation |
| Core clock, partition, slow corner with OCV | 8.47 ns | WNS -0.640 ns at sign-off (flow's own extraction -0.406, placement -0.231) | 2026-12-22-engine-5 | `e5b0ddc` | open: 0.64 ns short |
| Hold, partition, fast corner | 0 | +0.020 ns at sign-off | 2026-12-22-engine-5 | `e5b0ddc` | met |
| Static IR drop, partition | 1.5% | within the limit (sign-off ir passes) | 2026-12-22-engine-5 | `e5b0ddc` | met |
| Core clock, top, slow corner with OCV | 8.47 ns | WNS +0.123 ns at placement, on the routed partition's view | 2026-12-22-top-2 | `e5b0ddc` | open: no tree, no routing |
| clk to axi_clk paths with 0.25 ns port skew | 0 | setup +3.372 ns slow, hold -0.034 ns fast, before hold repair | 2026-12-22-top-2 | `e5b0ddc` | open: hold repair at the tree |
| Hold, top, fast corner | 0 | not run | | | open |
| Partition utilization (cells and macros over core) | 56% | 58% routed (54.7% at placement) | 2026-12-22-engine-4 | `91883bf` | open: 2 points over |
| Plain channel between partitions | 30 um | 22.56 um | 2026-12-22-top-2 | `e5b0ddc` | met in floorplan |
| Spine at first global route (review R2) | no overflow | 0 overflowing cells (mean use 90.7% at top-1) | 2026-12-22-top-2 | `e5b0ddc` | met, thin margin |
| Static IR drop per rail, top (1.5% per level) | 3% | not run | | | open |
| Partition cells (estimate 14,000, ceiling 28,000) | 28,000 | 15,757 synthesized, 20,011 placed | 2026-12-22-engine-3 | `21c6f6c` | within the ceiling |
| Top's own cells (estimate 12,000, ceiling 24,000) | 24,000 | 9,159 synthesized, 16,724 placed | 2026-12-22-top-2 | `e5b0ddc` | within the ceiling |
| Scan chains | 1,000 flops | partition 584, 585, 585, 585; top 944, 945, 945, 104 (shifted in simulation) | engine-3, top-1 | `4eca82e` | met |
| `signoff run` whole, partition | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass (DRC, LVS, IR, equivalence among them); slack, electrical, gatesim, structure, record miss | 2026-12-22-engine-5 | `e5b0ddc` | open, misses in `signoff/pending` |
| `signoff run` whole, top | SIGNOFF PASS | not run | | | open |

Closed: the specification, the review table (R1 to R12), the reference model,
the full-size RTL with `FifoDepth` fixed at 8, the self-checking testbench
(`signoff run --only lock,design,bench,mutants`: bench 14 of 14 runs, mutants
pass both draws), the directed latency test, constraints of both levels and
modes (`--early` passes on both), the partition routed to GDS with no overflow,
no router DRC and no antenna violation, the kit set-up that refuses the withdrawn
`RM_IHPSG13_1P_1024x64_c2_bm_bist`, and the flow through placement at both
levels, with the scan-shift simulation through all eight stitched chains and
the four-state reset simulation.

Open: the partition's last 0.64 ns of setup (stack macro read data into the
build loop's spare entry), its four slew misses, and its gate-level runs, which
fail on an RTL assertion checked before the synchronized reset has acted,
and its 2 points of utilization over 56%; the top's clock tree, hold repair, routing, antennas, fill and GDS; the kit's DRC and
LVS decks on the top's GDS; the top's sign-off run, flat timing and the
IR-drop, skew and channel scripts; RTL freeze and the outlines as goals. The mutant survivors below still want
better tests.

| Mutant survivor | Why no top-level run catches it yet |
|---|---|
| `kampar_request_queue` write index of engine 0 | write skid entries never fill: writes always win the macro, so only the unit bench in `tests/top` reaches them |
| `kampar_engine_pack` lane bit of engine 3 in the column pass | the top merges lane `e` from engine `e` only, so the other lanes are not observable |
| `kampar_engine_bist` port B enable held on | extra reads that no output uses |
| `kampar_sequencer` pass select outside `seq_start` | `seq_pass` is read only with `seq_start` |
| `kampar_engine_fill` ready term, fill head reset, build height compare | not yet analysed |
| five of the partition's own draw (engine-5): divider drop index, write FIFO entry gate, read address launch, fill word completion, BIST read valid | not yet analysed |

Known weaknesses, found in the runs and not yet mended:

- About 820 nets cross the macro rows against the plan's 410, mostly the
  eight-way read broadcast built as one OR tree. The spine routes globally
  without overflow, but at 90.7% mean use (top-1).
- The top outline is 3,487.68 um wide, 1.4% over the plan, to widen the lanes
  at the ends of the macro rows (top-1).
- The ingest and BIST port registers sit in the north channel, not under their
  pins.
- The partition places at 20,011 cells against an estimate of 14,000, at the
  smallest allowed `FifoDepth`; the Booth multipliers and parallel-prefix adders
  of the pop test and the repair buffers make the difference (engine-1, -3).
- 26 to 27 of 30 mutants over all modules are caught, against a bar of 26.

## Layout

| Level | Outline | Picture |
|---|---|---|
| `kampar_edt` | 3,487.68 x 2,324.70 um (3:2) | [placement](doc/images/kampar_edt_place.png), [global-route congestion](doc/images/kampar_edt_congestion.png) |
| `kampar_engine` | 1,368.48 x 684.18 um (2:1) | [placement](doc/images/kampar_engine_place.png) |

The pictures are copied from the flow's reports by `make pictures`.

## Use

Tools: the installed `signoff` command (the project's sign-off; only SIGNOFF
PASS counts), Yosys with `read_slang`, OpenROAD, Verilator, Python 3 with
NumPy, and ImageMagick's `convert` for the pictures. The kit is read from
`$PDK_ROOT` and `$FLOW_HOME`, through a run-time copy in `build/kit`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's test, the kit test, the directed latency test, the
four-state reset simulation, `signoff run --only lock,design,bench` on both
levels with mutants on the top, the partition's flow through global placement
with the floorplan and scan target check, `signoff run --early` on both
levels, and the partition's placement with the scan-shift simulation.

Other targets: `make place-engine`, `make views-engine` (the partition to GDS,
abstract and timing views), `make top-place`, `make top-global-route`,
`make report-interclock`, `make test-scan-top`, `make pictures`.

## Documents

The documents are in `doc/`, in reStructuredText: the Kampar-EDT plan (the
specification, with the floorplan and clocking), the Kampar-EDT interface
(ports, protocols and registers) and the design review table. `runs/` holds
the run table and a record of each run that decided something.
