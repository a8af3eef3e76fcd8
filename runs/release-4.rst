Run release-4: the release build of release 1.1 (commit 621c8ce)
================================================================

Commit 621c8ce was cloned into an empty checkout beside the locked files, ``build/`` was
made a link to an empty folder, and one command rebuilt the three configurations, their
views, the own checks and the three sign-off runs with the release bars::

    /usr/bin/time -v make -k -j3 signoff SIGNOFF_FLAGS=--release

It ran from 21:54:55 on 22 December 2026 to 00:47:49 on 23 December UTC, **2 h 53 min** wall clock, on the
machine of release-3 (15 cores, 47 GB), at the flow's pinned thread counts (``NUM_THREADS``
8, detailed routing and the ECO and metal-only routes 12, sign-off ``-j 4``), and exited
with status 2 because ``dgu_meco``'s sign-off failed (below); no other target failed.
Before it, ``runs/signoff.csv`` had been renewed for ``dgu_eco`` and ``dgu_meco`` by full
sign-off runs with ``--record`` on a development build of the same scripts on release-3's
base (621c8ce).

Verdicts
--------

``signoff run signoff/NAME.toml -j 4 --release``:

=========== =================== ===========================================================
Revision    Verdict             Checks
=========== =================== ===========================================================
``dgu``     **SIGNOFF PASS**    29 passed; not applicable: frozen, antenna, rebuilt, levels,
                                faults; record 18 of 18
``dgu_eco`` **SIGNOFF PASS**    30 passed; not applicable: antenna, rebuilt, levels, faults;
                                frozen and record pass
``dgu_meco``  **SIGNOFF FAIL**  29 passed; failed: frozen; not applicable: antenna,
                                rebuilt, levels, faults; record 19 of 19
=========== =================== ===========================================================

``dgu_meco`` fails on one item alone::

    FAIL  frozen       15 of 16 items passed, 172 s
            fail layer/M1: 27 changes: _00314_ (VIA12 new at 72.513 121.959), _00315_ (VIA12
            new at 72.117 121.455), ... and 22 more [open: the row of signoff/pending]

That item is the row of ``signoff/pending``: each V1 via that wires a spare gate's pin
carries an M1 enclosure, so the M1 layer that ``[frozen]`` holds unchanged changes with any
spare connection (meco-2). With ``--release`` nothing may be open, so the revision is not
signed off; the development run of the same database without ``--release`` ended SIGNOFF
OPEN with frozen the only open check.

Stages
------

Wall time and peak memory from each stage's time file (``make stage-times``):

=============================== ========== ======== =================================================
Stage                           Time       Memory   Result
=============================== ========== ======== =================================================
synthesis                       1.6 min    0.6 GB   47,626 cells
floorplan, macros, pins, PDN,   1.0 min    0.6 GB
scan replacement
global placement                4.3 min    1.4 GB
spare cells, scan stitching     0.4 min    0.6 GB
detailed placement              1.5 min    1.6 GB
clock tree                      3.6 min    1.5 GB
routing (global, repair,        63.5 min   27.1 GB
detailed)
routed repair                   1.1 min    1.9 GB
final, GDS                      1.7 min    2.5 GB   base final database at 1 h 18 min
base sign-off                   25.2 min   9.5 GB   SIGNOFF PASS
ECO placement (flow/eco.tcl)    1.5 min    2.4 GB   24 buffers added on 12 moved nets
ECO route, rounds 1 to 5        31.8 min   11.9 GB  markers between an ECO net and another net: 37, 14, 5, 1, 0
ECO fill, final, GDS                                ECO final database at 2 h 10 min
ECO sign-off                    24.5 min   9.3 GB   SIGNOFF PASS
synthesis of the patched RTL    1.5 min    0.6 GB   47,598 cells
metal-only derive and patch     0.9 min    1.0 GB   7 spare gates and a tie-high cell, 23 nets
metal-only route, 2 rounds      4.8 min    6.9 GB   round 1: 5 checker markers on changed nets; round 2: 0
metal-only checks, final, GDS   4.0 min    4.6 GB   metal-only final database at 2 h 24 min
metal-only sign-off             23.5 min   9.2 GB   SIGNOFF FAIL (frozen M1)
=============================== ========== ======== =================================================

Each ECO route round is followed by its marker check. The base's stages ran beside the
patched synthesis and the four-state check, the ECO's route rounds beside the base's
sign-off and own checks, and the metal-only stages beside the ECO's sign-off, so the times
are those of a loaded machine. The whole build is within the five and a half hours of the
plan (MR-1). The metal-only nets took two route rounds, not the one of the plan: the router
reported no violation after the first, and the marker check found five corner-spacing
markers on changed nets.

The project's own checks
------------------------

From the same command; make reported no failed target other than ``signoff-meco``.

- Base: four-state check (control outputs known for 601 cycles); floorplan check; SLVT
  11,292 of 59,089 cells (19.1%); clock arrivals at SS 70.7 ps late and 64.4 ps early
  skew over 6,335 ``clk`` pins, at FF 50.2 and 44.5 ps; ``reg_clk`` 4.9 and 3.9 ps at SS, 3.8 and 3.0 ps at FF;
  16 scan chains shifted for 486 cycles on the final netlist; views written and checked in
  each mode and corner (983 ports in functional mode, 984 in shift mode, within 3 ps).
- I/O ECO: clock arrival of every flop and SRAM clock pin against the base, largest change
  1.53 ps at SS and 0.84 ps at FF (limit 5 ps, no pin over it or unmatched); clock net
  capacitance +6.0 fF summed over 914 nets (coupling +2.1 fF); skew at SS 69.7 and 63.8
  ps, at FF 49.8 and 44.1 ps; SLVT 19.1% of 59,113 cells; 16 chains shifted; views and
  their check pass.
- Metal-only: no cell added, removed, moved or resized; masks changed V1, M2, V2, M3, V3,
  M4, V4, M5; clock arrival against the base as the I/O ECO's (1.53 ps SS, 0.84 ps FF);
  clock net capacitance against the base +6.0 fF (coupling +2.2 fF); change count 344 + 8
  = 352 cells, 0.60% of the placed cells against 4% (the I/O ECO's 24 added and 320 moved
  cells, and the metal-only change's 8 spare cells put to use); skew within 0.1 ps of the
  I/O ECO's, SLVT 19.1%, 16 chains shifted; views and their check pass. The spares, nets, wire and slack of the change
  are in meco-3.
- ``make meco-unpatched``: sign-off's gate simulation of the unpatched bench and model on
  ``dgu_meco``'s synthesized and final netlists failed in 4 of 22 items, all on RETRIES
  (``conflicts`` seed 3: "RETRIES expected 719, seen 208" at cycle 3738; ``core_reset``
  seed 7: "RETRIES expected 768, seen 192"), so the target passed. The same target with
  ``MECO_UNPATCHED_CONFIG=signoff/dgu_eco.toml`` (the I/O ECO's databases, whose RETRIES is
  what the unpatched bench expects) passed 22 of 22 items in gate simulation and so failed,
  in the development build of 621c8ce's scripts.

Sign-off's figures
------------------

========================================= ============ ============ ============
Figure                                    ``dgu``      ``dgu_eco``  ``dgu_meco``
========================================= ============ ============ ============
setup slack, SS, functional (ps)          +26.4        +20.4        +20.4
setup slack, SS, shift (ps)               +416.3       +416.3       +416.2
hold slack, FF (ps)                       +10.5        +10.5        +10.6
hold slack, SS (ps)                       +15.6        +15.8        +17.0
clock skew (ps)                           65.7         64.8         64.8
port registers' arrival spread (ps)       40.2         39.5         39.5
synthesized cells                         47,626       47,626       47,598
placed cells                              59,089       59,113       59,113
cell area (um2)                           7,389.7      7,392.5      7,392.5
wire (um)                                 466,143      474,712      474,900
IR drop (%)                               1.01         1.01         1.01
power at the workload, TT (mW)            62.7         62.8         62.8
changed cells against the start (%)                    0.565        0.0017
========================================= ============ ============ ============

The metal-only revision's own change figure is sign-off's ``eco_changed_pct`` against
``dgu_eco``'s database (its [frozen] start); the count against the base is the project's
352 cells above.

Layout pictures
---------------

``runs/final.png`` (the base) and ``runs/final_eco.png`` (the I/O ECO revision) are the
pictures of ``flow/layout_image.tcl`` of this build's final databases: the ECO's by
``make signoff``, the base's by the same script run afterwards on ``build/dgu/6_final.odb``.
