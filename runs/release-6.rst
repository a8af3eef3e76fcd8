Run release-6: the release build of release 1.1 (commit 34bae49)
================================================================

Commit 34bae49 was cloned into an empty checkout beside the locked files, ``build/`` was
made a link to an empty folder, and one command rebuilt the three configurations, their
views, the own checks and the three sign-off runs with the release bars::

    /usr/bin/time -v make -k -j3 signoff SIGNOFF_FLAGS=--release

It ran from 08:55:01 to 11:18:58 on 23 December 2026 UTC, **2 h 24 min** wall clock, on
the 15-core, 47 GB machine at the flow's pinned thread counts (``NUM_THREADS`` 8, detailed
routing and the ECO and metal-only routes 12, sign-off ``-j 4``), and **exited with status
0**. ``.ci/run`` with an empty HOME ran beside it for its first 8 minutes, and a scratch
route session for 5 minutes during the base's detailed route (stopped by the kernel's
out-of-memory killer; the release's route was not touched).

Verdicts
--------

``signoff run signoff/NAME.toml -j 4 --release``:

============ =================== ==========================================================
Revision     Verdict             Checks
============ =================== ==========================================================
``dgu``      **SIGNOFF PASS**    29 passed; not applicable: frozen, antenna, rebuilt,
                                 levels, faults
``dgu_eco``  **SIGNOFF PASS**    30 passed; not applicable: antenna, rebuilt, levels,
                                 faults
``dgu_meco`` **SIGNOFF PASS**    30 passed, frozen and record included; not applicable:
                                 antenna, rebuilt, levels, faults
============ =================== ==========================================================

Figures printed by sign-off:

============ ========= ========= ========== ========== ======== ================
Revision     Setup ps  Hold ps   Wire um    Power mW   Cells    Changed share %
============ ========= ========= ========== ========== ======== ================
``dgu``      +26.4     +10.5     466,150    62.736     47,626   
``dgu_eco``  +20.4     +10.5     474,720    62.797     47,626   0.565
``dgu_meco`` +20.4     +10.6     474,920    62.797     47,598   0
============ ========= ========= ========== ========== ======== ================

Against release-5 the base adds the 552 via stubs of ``flow/stubs.tcl`` (the same 552, and
the same 36 outputs left open, as in the development run meco-5: the stage's report is
identical); its timing figures are unchanged. The metal-only revision now passes
``frozen``: it takes over the stubs of its seven spare gates and tie-high cell and adds
no V1 via.

Own checks in the same run
--------------------------

- ``check-eco`` and ``check-meco``: clock arrival within 1.53 ps (SS) and 0.84 ps (FF) of
  the base for both revisions (limit 5 ps); clock nets' capacitance against the base
  +6.015 fF (I/O ECO) and +6.359 fF (metal-only); metal-only change count 344 + 8 = 352
  cells, 0.60% against 4%.
- ``check-meco-masks``: V0, M1, V5, M6, V6, M7, V7, M8, V8, M9 unchanged.
- ``meco-unpatched``: the unpatched bench failed 4 of 22 gate-simulation items, each on
  RETRIES (``conflicts`` seed 3, "RETRIES expected 719, seen 208"; ``core_reset`` seed 7,
  "RETRIES expected 768, seen 192"), on the synthesized and the final netlist, so the
  target passed.
- Views and view checks of the three revisions, scan flush of 16 chains for 486 cycles on
  each, floorplan, clock, SLVT (19.1%) and four-state checks: passed (make exited 0).

Stages
------

Wall time and peak memory from each stage's time file (``make stage-times``):

=============================== ========== ======== =================================================
Stage                           Time       Memory   Result
=============================== ========== ======== =================================================
synthesis                       0.9 min    0.6 GB   47,626 cells
floorplan to scan replacement   0.7 min    0.6 GB
global placement                3.0 min    1.4 GB
spare cells, scan stitching     0.3 min    0.6 GB
detailed placement              1.2 min    1.6 GB
clock tree                      2.6 min    1.5 GB
routing                         48.0 min   27.3 GB
routed repair                   1.1 min    1.9 GB
via stubs (``5_3_stubs``)       4.4 min    5.1 GB   552 stubs, 6 taken out after the rule check
final, GDS                      1.5 min    2.5 GB
base sign-off                   21.5 min            SIGNOFF PASS
ECO placement                   1.2 min    2.4 GB
ECO route, rounds 1 to 5        26.9 min   12.0 GB  markers between an ECO net and another: 35, 14, 5, 1, 0
ECO sign-off                    20.4 min            SIGNOFF PASS
synthesis of the patched RTL    0.9 min
metal-only derive and patch     1.3 min    1.1 GB   7 spare gates and a tie-high cell, 8 stubs taken over
metal-only route, 2 rounds      5.3 min    7.3 GB   round 1: 2 markers on changed nets; round 2: 0
metal-only final, GDS           1.5 min
metal-only sign-off             20.7 min            SIGNOFF PASS
=============================== ========== ======== =================================================

The route rounds include their marker checks. The metal-only nets still take two route
rounds, not the one of MR-1 (meco-4, meco-5). Digests of the build's databases, DEF,
netlists, SPEF, GDS and views: ``runs/release-6.md5``.
