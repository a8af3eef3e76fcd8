Run rebuild-1: the base rebuilt from a clean clone
==================================================

A clean clone of commit 3da5d74, whose base flow equals that of the signed-off database
(commit 4aaad20 for the flow, 192f26c for the RTL), with ``build/`` a new link to an empty
folder, ran ``make final NUM_THREADS=8`` with detailed routing at the pinned 12 threads.
Synthesis through the clock tree ran in the previous session, and routing, repair, the final
stage and the GDS in this one, beside the ECO runs, so the times are longer than those of
route-6.

=============== ============ ========= ==========================================
Stage           Time         Memory    Result against signoff-4's database
=============== ============ ========= ==========================================
synthesis       3 min                  ``1_synth.v`` equal (MD5)
floorplan, PDN  2 min        0.6 GB    ``2_*.odb`` equal
placement       12.4 min     1.6 GB    ``3_place.odb`` equal
clock tree      7.5 min      1.5 GB    ``4_cts.odb`` equal
routing         171 min      27.0 GB   ``5_route.odb`` equal
repair          2.2 min      1.9 GB    ``5_2_repair.odb`` equal
final           4.9 min      2.3 GB    ``6_final.odb``, ``.def`` and ``.v`` equal
extraction                             ``6_final.spef`` equal but for the ``*DATE`` line
GDS                                    equal layout (``klayout.db.LayoutDiff``); the files differ in the time stamps only
=============== ============ ========= ==========================================

The router's counts matched those of route-6 at every iteration (22,795 markers after the
first, none after the last). The GDS was compared with KLayout's layout comparison in
Python, which on the same two files reports a difference between the base and the ECO
revision. Sign-off was not run on the rebuilt database, since its inputs equal those of
signoff-4 and signoff-5.
