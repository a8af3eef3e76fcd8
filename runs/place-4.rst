Run place-4: spare cells and nets split at 40 loads
===================================================

The flow of commit 508de09 on the RTL of commit 192f26c. Synthesis, floorplan and global
placement are those of release 1.0 (their databases came out equal). New are the spare
groups of ``flow/spares.tcl`` after global placement and a fanout limit of 40 for the
electrical repair at placement, which splits the 61-load buffer that reached 318.3 ps of
slew in release 1.0.

The spare stage placed 42 groups, 714 cells with 84 flops, 85.7 µm² of cell area::

    spare groups 42, spare cells 714

After legalization every group still lies within 12 by 5 µm. The clk chains hold 421 or
422 flops each and chain 15 holds 198, of which four are the flops of the two register
groups (194 in release 1.0).

====================================== ============ ============
Placement                              release 1.0  place-4
====================================== ============ ============
electrical repair (RSZ-0038)           171 buffers  430 buffers
nets repaired                          17           169
worst setup slack, SS (ps)             +31.4        +20.0
cell area (µm²)                        13,565       13,625
global-route estimate of wire (µm)     512,599      519,084
====================================== ============ ============

Where the margin went
---------------------

The worst 20 endpoints of the clk group at SS were read on both placements
(``find_timing_paths -group_path_count 60 -endpoint_path_count 1``). In release 1.0 eleven
of them end in ``u_unpack`` (``ext_end_partial``, ``skid_record``, ``ext_offset``, from
+31.4 ps) and nine in ``u_packer.stage_data`` (from +51.8 ps). In place-4 twelve end in
``u_packer.stage_data`` and seven in ``u_arbiter.offer_table`` (from +20.0 ps), and one in
``u_unpack``. The timing repair at placement works to a 20 ps margin, so the worst
endpoints of place-4 sit at that margin.

The same endpoints in both placements, at SS::

    endpoint                              release 1.0   place-4
    u_arbiter.offer_table_reg[36]/D       +94.4         +20.0
    u_packer.stage_data_reg[101]/D        +63.2         +22.1
    u_unpack.ext_end_partial_reg/D        +31.4         +24.1

The offer table path starts at ``u_unpack.ext_offset_reg[37]``, whose bit fans out to the
arbiter's bank decode of every lane. In release 1.0 two repair buffers led to the first
gate, which the signal reached at 346 ps. In place-4 the fanout repair added a BUFx2 with
40 loads (``fanout7630``, 116 ps) in front of a further BUFx2 with 18 loads (121 ps), and
the first gate is reached at 474 ps. The packer paths lose in the same way on the select
nets of ``u_return_xbar.read_slot``. The margin of these paths went to the split, not to
the spares, which sit on none of the 20 paths.

The split is kept for this run: the repairs after the clock tree and at global routing
work to a margin of zero and close what the split costs, and the routed result decides.
A narrower split that leaves timing-critical select nets alone would keep more margin;
it was not tried.
