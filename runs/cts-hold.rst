Probe cts-hold: why the hold repair after the clock tree stops short
====================================================================

The hold repair of ``flow/cts.tcl`` ends with RSZ-0064 at -23.3 ps on the address pins of
mirror 1, and the repair after global routing closes them. The stage was rerun from
``3_place.odb`` outside the build folder with the repairer's debug output on (level 3), and
the CTS database of route-6 was read for the paths. No database of the build was changed.

Cause
-----

The repairer undoes a hold buffer that makes the worst setup slack of the design worse while
that slack is below its setup margin, and every undo sets its count of inserted buffers back
to zero. A pass counts as progress only if that count has grown, so the repair ends after
two passes. With ``scan_en`` free, as the flow leaves it for hold repair, the worst setup
path is the shift path ``scan_en`` to ``reg_rdata_reg[4]/SE`` at -676.7 ps. Its input
buffer ``input6905`` also drives six pins that need hold buffers, among them the chip enable
of mirror 1, and each buffer on them is undone. The second pass of the rerun ends so::

    [DEBUG RSZ-repair_hold] pass 2181 hold slack -62.013 setup slack -676.682
    [DEBUG RSZ-repair_hold] inserted -1534
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 376 hold buffers.

The run inserted 3,629 buffers and undid 10, five a pass, all on ``input6905/Y``. The 3,619
that remain are those of ``4_cts.odb``, and the 376 of the log line are the insertions after
the last undo. The address path of mirror 1 gains one buffer per driver stage and pass, and
after two passes it still lacks 23.3 ps.

What it is not
--------------

=========================== =================================================================
Candidate                   Finding
=========================== =================================================================
room beside the SRAM pins   the hold buffers sit 2.4 µm from the pins in the soft keep-out,
                            whose strip is 10 to 16% used
SRAM view and wire model    a flat 50 ps library hold; -23.3 ps on placement estimates and
                            -24.2 ps on global-route estimates
setup on the path           728.3 ps of slack at SS, and fanout 1 at every stage
buffer limits               the count never exceeded 1,910 of about 10,700 allowed
=========================== =================================================================

Fix
---

A second ``repair_timing -hold -hold_margin 15`` call after the first, tried on the probe's
copy, took the FF hold slack from -25.2 ps to +15.0 ps (+13.9 ps after detailed placement),
mirror 1's address pins to +21.9 to +29.5 ps, with 167 more buffers and setup at SS unchanged
at +1.8 ps. The repair after global routing in ``flow/route.tcl`` stops by the same rule at
18.9 ps against its 20 ps margin. It closes mirror 1 only because that path already has seven
driver stages by then. Its log line of 159 buffers is also the count after the last undo, and
the database holds 4,398 more hold buffers than the CTS database.

The fix changes the clock tree stage of the signed-off base, so it was not applied. The repair
after global routing is what closes these paths in the signed-off database, and sign-off
measures hold on the routed result (+11.0 ps at FF, signoff-4). The fix belongs in the next
rebuild of the base. Buffer counts in the records should be taken from the database (the
``hold*`` instances) and not from RSZ-0032.
