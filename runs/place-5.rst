Run place-5: electrical repair with a 10% slew and capacitance margin
=====================================================================

The flow of commit 639d292 from the scan-stitched database of the spare stage (the same
``3_2_scan`` database as the base that the sign-off run signoff-6 judged, rebuilt after the
spare supply fix), run through detailed placement, the clock tree and global routing with
its repair, in a scratch folder. Detailed routing was not run: the release run routes it.

Why
---

In signoff-6 seven load pins of three 40-load BUFx2 fanout buffers, which the split at 40
loads (place-4) had made, reached 320.9 to 324.8 ps of slew at SS against the 320 ps limit.
OpenSTA on the routed database and its extraction read the same 324.8 ps on the same pin as
sign-off. The repair at global routing had worked to the limit itself, so any net that it
left between about 315 and 320 ps could cross it once routed. Read on the global-route
estimate of that lineage, 1,387 pins lay above 288 ps, most of them scan-enable pins at up
to 319.8 ps. A routed resize ECO had not converged (route-7), so the fix belongs before
routing: ``repair_design -slew_margin 10 -cap_margin 10`` at placement and at global route,
so that both work to 288 ps.

Results
-------

================================= ================== ==================
Stage                             without margin     place-5
================================= ================== ==================
placement: buffers (RSZ-0038)     430 in 169 nets    747 in 172 nets
placement: resized (RSZ-0039)     2                  33
placement: worst setup, SS (ps)   +20.0              +20.0
placement: design area (µm²)      13,625             13,703
clock tree: setup, SS (ps)        +0.6               +8.5
clock tree: hold, FF (ps)         +14.6              +14.7
clock tree: design area (µm²)     14,127             14,229
global route, repaired: setup SS  +2.4               +0.7
global route, repaired: hold FF   +17.8              +19.4
pins above 288 ps at global route 1,387              0
================================= ================== ==================

The column without margin is the same flow before this change, on the same ``3_2_scan``
database (a build of the previous flow that was stopped in detailed routing). The added
buffers at placement are mostly on the scan-enable tree, which repair sees with
``scan_en`` free: with the enable free, setup after the tree reads -341.6 ps against -592.8
ps before, a path that the functional constraints hold at 0. The design area includes the
SRAMs. After global routing, the repair at 288 ps found 6 nets over it and buffered them,
and no pin is above 288 ps afterwards (``reports/grt_slew288.rpt`` of the scratch run).

Where the margin went (finding 3)
---------------------------------

The worst 20 endpoints of the clk group at SS on this placement
(``find_timing_paths -group_path_count 20 -endpoint_path_count 1``), from +20.0 to +24.5
ps: 13 end in ``u_packer.stage_data`` from ``u_return_xbar.read_slot_reg[1]``, 6 in
``u_arbiter.offer_table`` from ``u_unpack.ext_offset``, and one in
``u_unpack.ext_end_partial``. It is the same picture as place-4: the placement repair works
to a 20 ps margin, and the margin given up against release 1.0 went to the fanout split on
the select nets of the return crossbar and the arbiter's bank decode, not to the spares and
not to the slew margin.

The routed result is judged in the release run.
