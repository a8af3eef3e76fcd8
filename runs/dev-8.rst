Run dev-8: release 1.2's I/O ECO and metal-only revisions, and sign-off of all three
====================================================================================

Release 1.2 mends four RTL defects of release 1.1 (`mend-1 <mend-1.rst>`_ and `mend-2
<mend-2.rst>`_). The second mend of the third-beat rule changes logic only below eight
lanes, and ``flow/synth.tcl`` on the RTL of 6324de7 gives a ``1_synth.v`` byte-identical to
that of release-7, whose build inputs of the base have not changed since 21d98a9. The base
databases of release-7 (a clean build of 21d98a9) were therefore copied into a development
build, where ``make final`` found every stage up to date (the routed SPEF's header time
changed, and the repair stage that reads it wrote an identical database). On that base the
development build made the I/O ECO with the fixes of 5bd7cc8 and the metal-only revision, and
each configuration was signed off with the release bars in a clean clone of a commit that
holds every build input of this record.

I/O ECO
-------

Release-7's scratch ECO failed sign-off on two moved port nets over the slew limit and on one
ECO net routed on M8. Commit 5bd7cc8 sets the base's layer range (signals M2 to M7, clocks M4
to M7) in each route round, since the rounds read the design from DEF, which carries none. It
also repairs the moved nets to 30% below the slew limit, because the placement estimate of
those two nets (272.7 and 270.8 ps) was 1.29 times short of their routed slew (352.7 and
338.0 ps). The repair found 16 slew violations where it had found 10, and inserted 34 buffers
and resized 3 cells, against 18 and 0.

=============================================== ============ ============
I/O ECO                                         release-7    dev-8
=============================================== ============ ============
markers between an ECO net and another, rounds  40, 19, 10,  20, 7, 0
                                                2, 2
route rounds, minutes                           26.2, 24.4,  18.9, 17.6,
                                                12.5, 13.9,  7.2
                                                12.3
worst slew at SS, ps                            352.7        297.3
wire on M8, um                                  0.128        0
cells added, resized, moved                     18, 0, 331   34, 3, 331
changed share, %                                0.592        0.624
setup at SS, ps                                 +19.9        +17.2
hold at FF, ps                                  +11.8        +11.5
=============================================== ============ ============

The release-7 column is its scratch sixth round and sign-off. ``make check-eco`` passed: clock
arrivals within 0.57 ps of the base at SS and 0.32 ps at FF (limit 5 ps), 21.0% SLVT cells,
and 16 scan chains shifting. ``make check-eco-views`` passed at both corners of both modes.

Metal-only revision
-------------------

``make meco`` on the new I/O ECO derived the RETRIES change of release 1.1 again. The patch
reports 8 spare cells used, 19 nets to route, 9 via stubs of the base taken over and no new pin
landing (release-6: seven gates and a tie-high cell, 8 stubs). Round 1 left three M3 corner-spacing markers beside held
nets and round 2 none, as in release-6 (MR-1 in *Biak-DGU design review*). The change is in
M2 to M5 alone (``make check-meco-masks``: V0, M1, V5 to M9 unchanged), and ``make
check-meco`` counts 384 cells against the base, 0.65% of the placed cells. ``make
meco-unpatched`` failed the unpatched bench on RETRIES alone, as it must.

Record
------

The changed share of the ECO, the bench's cycle count after the throughput run moved out of
the workload run (commit 6324de7), and the ECO and metal-only revisions' excepted endpoints
(13,626, as the base's since release-7) moved the recorded figures. Each was renewed by
``signoff run ... --record`` with ``--only`` in a run of its own (commits f43c5f3 and
f43fdc6). Between the first bench record and 6324de7 the throughput chunks lay in the workload
run, whose 37,326 cycles were recorded and then replaced.

Sign-off
--------

``signoff run signoff/NAME.toml -j 4 --release`` in clean clones whose ``build/`` is the
development build:

============= ======== ================== ======================================================
Configuration Commit   Wall time          Verdict
============= ======== ================== ======================================================
``dgu``       6324de7  55.4 min           **SIGNOFF PASS**, 29 passed; N/A: frozen, antenna,
                                          rebuilt, levels, faults
``dgu_eco``   f43c5f3  54.5 min           **SIGNOFF PASS**, 30 passed; N/A: antenna, rebuilt,
                                          levels, faults
``dgu_meco``  f43fdc6  55.6 min           **SIGNOFF PASS**, 30 passed; N/A: antenna, rebuilt,
                                          levels, faults
============= ======== ================== ======================================================

The three ran side by side with the record runs and the project's own checks, so their wall
times are no measure of a run alone. Figures printed by sign-off:

=============================== ============ ============ ============
Figure                          ``dgu``      ``dgu_eco``  ``dgu_meco``
=============================== ============ ============ ============
setup slack, SS, ps             +19.7        +17.2        +17.2
hold slack, FF, ps              +11.3        +11.5        +11.6
wire length, um                 461,395      469,924      470,121
power, mW                       62.75        62.82        62.82
placed cells                    58,961       58,995       58,995
cell area, um2                  7,361.6      7,365.7      7,365.7
clock skew, ps                  55.9         55.8         55.8
static IR drop, %               0.99         0.99         0.99
=============================== ============ ============ ============

The IR figures use the feed points of release 1.2's die (commit 13f5fbc); release-7's 1.01%
used those of release 1.1's.

What this is not
----------------

No single ``make -k -j3 signoff`` from a clean clone has built and passed all three
configurations of release 1.2. The base's verdict rests on release-7's clean build of
21d98a9, whose build inputs equal the final commit's, and the ECO revisions' on a
development build. A clean release run takes more than five hours on this machine (release-7
stopped at 4 h 35 min inside the ECO route), which did not fit beside this work.

``.ci/run`` with an empty HOME in a clean clone of f43fdc6 (``build/`` an empty folder) ran
beside the metal-only sign-off and passed: 7 passed, 0 failed, in 25.9 min.
