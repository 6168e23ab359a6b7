2026-12-24-engine-21: build loop placement region, four trials
================================================================

Inputs: the RTL of ``3d86f45`` at the frozen outline, with the region script
of ``d769608`` (``flow/engine/loop_region.tcl``). Each trial ran ``make
place-engine`` in a build folder of its own from the same synthesis and
floorplan, on four cores, with the settings below. Commands such as::

    LOOP_REGION=under LOOP_FILL=0.65 LOOP_WIDEN=0 make place-engine

The reference is the same build without a region.

Worst paths without a region
----------------------------

At placement, with ideal clocks, the worst path without a region starts at
the build's ``position_step`` or ``pair_span`` registers and runs through the
pop test: the two multiplies (0.5 to 4.9 ns), the signed compare (to
6.3 ns), then the decision's fanout to the stack-top registers, about
1.6 ns of buffers (``fanout*`` and ``place*`` cells, ``sg13g2_buf_8`` and
``sg13g2_buf_16``) to ``pair_product``, ``pair_height``, ``slot_*`` and the
unpack stage's ``pixel_*`` registers. The build's registers spread from
x = 165 to 941 um, below the lower stack macro.

The region
----------

The region holds the build unit's 458 registers and the 7,393 gates in their
fan-in, 92,801 um2 of cells (121,291 um2 with the placement padding of one
site on each side). It is an OpenROAD region with a group of those cells.
Repair and clock buffers join no group, so before each legalization a new
cell whose every load lies in the group joins it and moves to the middle of
its loads (``region_adopt`` in ``flow/common/region.tcl``). Without that, the
first trial's repair buffers were legalized outside the region and the
placement came out at -3.413 ns.

======= ================================ ============== =========== ============
Trial   Region                           Size (um)      Placement   Then
                                                        WNS (ns)
======= ================================ ============== =========== ============
none    none                             n/a            -0.019      route +0.101
under   under the lower stack macro,     702.7 x 265.9  -2.622      stopped
        65% filled
under   the same, 100 um wider at each   902.9 x 298.6  -4.062      stopped
        end, 45% filled
under   under the lower stack macro,     702.7 x 230.2  -3.462      stopped
        75% filled
west    beside the pin channel's west    326.4 x 495.6  -2.202      clock tree
        mouth, 75% filled                                           -1.992,
                                                                    global route
                                                                    failed
======= ================================ ============== =========== ============

The reference's routed figure is from the flow's own report after routing
(``finish``, setup +0.101 ns, hold +0.031 ns) of a build of ``3d86f45`` with
the flow of that commit.

Diagnosis
---------

The loss comes from global placement, not from legalization. At the end of
global placement the 75%-filled region reads -2.46 ns against -0.83 ns
without it. The placer gives a region a bin grid and a placement of its own
and spreads its cells evenly over it, so the loop fills the whole region at
one density and the multiplies' gates stand far apart. Its worst paths carry
single-size gates (``sg13g2_xnor2_1``, ``sg13g2_nand3b_1``) on nets of 0.08
to 0.11 pF. The looser the region, the further they spread (-4.062 ns at 45%
filled). The west region, beside the channel where the stack macros' read
data leaves, failed global route with congestion in the region (GRT-0116).

The picture shows the west trial's placement, with the region as the grey
box at the west edge (``doc/images/kampar_engine_loop_region.png``).

Result
------

No region is kept. The default flow has none, and ``region_adopt`` does
nothing without the group. Without a region, the RTL of ``3d86f45`` met
+0.101 ns after routing with no useful skew, so the margin is taken up in
run engine-22.

Not run: a trial with the region only for the registers failed legalization
(DPL-0016), because the adoption rule then pulled 6,018 gates into a region
sized for the registers. No trial was routed except as noted.
