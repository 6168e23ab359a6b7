2026-12-23-probe-1: scan shift and a stricter antenna deck on the release databases
===================================================================================

Inputs: the databases and GDS of release-1 (``e53d431``), byte-identical in
the working build; scan test at ``ee3d70a``.

Scan shift on the routed netlists
---------------------------------

``make report-scan`` writes the Verilog of each level's ``6_final.odb`` and
shifts every chain in Icarus Verilog (cell models with 0.1 ns clock to Q), then
cuts one chain link in a copy and expects a failure.

============== ======= =================================== ============ ===========
Level          Chains  Flops a chain (measured = flow's)   Shift        Cut link
============== ======= =================================== ============ ===========
kampar_engine  0 to 3  584, 585, 585, 585                  SCAN SHIFT   chain 2 fails
                                                           PASS
kampar_edt     16-19   950, 951, 951, 104                  SCAN SHIFT   chain 19 fails
                                                           PASS
============== ======= =================================== ============ ===========

The top's netlist holds the partitions as empty cells, so its chains 16 to
19 are its own flops only, as at top-1. Before this run the top's chains had
been shifted only on the placed database of top-1. ``make report`` now runs
the test on both routed databases.

Stricter antenna deck
---------------------

The kit's antenna deck counts a driver's diffusion as protection once any
metal joins it, which a higher metal may do only after the lower layers are
etched. A copy of the deck in ``/tmp`` was edited so that only a diode of
more than 0.16 um2 protects a gate, and run on both GDS with KLayout
(``-rd threads=8`` for the top, 8 minutes; 4 for the partition, 3 minutes)::

    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/' \
        -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc

where ``$D`` is the kit's KLayout rule-deck folder. The copy is not part of
the repository and not part of ``make signoff``.

============== ===================================================== ============= ============
Level          Gate                                                  Cumulative    Rule
                                                                     ratio
============== ===================================================== ============= ============
kampar_engine  none over the rule                                    n/a           200
kampar_edt     ``_05755_`` (or4) input C, net                        200.1 (Metal3 200
               ``u_tile_buffer.packer_returned[3]``                  166.6)
kampar_edt     ``u_tile_buffer.u_bank1_even.u_macro`` ``A_DIN[14]``  205.1 (Metal3 200
               (inside the macro)                                    192.9)
kampar_edt     ``u_engine1`` ``bist_din[14]`` (inside the            202.6 (Metal4 200
               partition)                                            191.4)
============== ===================================================== ============= ============

The kit's deck (run by sign-off) and the router's antenna check pass all
three, as both count the driver's diffusion. Under the stricter reading the
three are over the rule by at most 2.6%; they are listed as a weakness and
were not repaired. A diode beside each of the three pins would remove them.

Pictures
--------

``make top-global-route`` on the release's placed top (8 s of global route,
0 overflowing grid cells) and ``make pictures`` made the top's placement and
congestion pictures and the partition's placement picture again from the
release build.
