Run release-5: the release build of release 1.1 (commit 7772de9)
================================================================

Commit 7772de9 was cloned into an empty checkout beside the locked files, ``build/`` was
made a link to an empty folder, and one command rebuilt the three configurations, their
views, the own checks and the three sign-off runs with the release bars::

    /usr/bin/time -v make -k -j3 signoff SIGNOFF_FLAGS=--release

It ran from 03:36:53 to 06:25:16 on 23 December 2026 UTC, **2 h 48 min** wall clock, on
the machine of release-4 (15 cores, 47 GB), at the flow's pinned thread counts
(``NUM_THREADS`` 8, detailed routing and the ECO and metal-only routes 12, sign-off ``-j
4``), and exited with status 2 because ``dgu_meco``'s sign-off failed (below); no other
target failed. A development sign-off of the metal-only revision ran beside it for its
first 25 minutes (meco-4).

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
``dgu_meco`` **SIGNOFF FAIL**    29 passed, record included; failed: frozen; not
                                 applicable: antenna, rebuilt, levels, faults
============ =================== ==========================================================

``dgu_meco`` fails on one item alone::

    fail layer/M1: 8 changes: meco_net1 (VIA12 new at 78.165 121.617), meco_net2 (VIA12 new
    at 56.295 121.617), meco_net3 (VIA12 new at 75.465 121.887), meco_net4 (VIA12 new at
    75.141 121.887), meco_net5 (VIA12 new at 78.867 121.923) and 3 more

These are the new V1 vias on the spare outputs that the change uses (meco-4); release-4
had 27 changes on 26 nets here. The reason that the run printed for the open row is the
text of ``signoff/pending`` at 7772de9, which read the item as counting vias that change
net as well; the item lists only the new vias, and the row was corrected after the run.
With ``--release`` nothing may be open, so the revision is not signed off.

The base's and the I/O ECO's sign-off figures are those of release-4, figure for figure
(the scripts of both are unchanged since 621c8ce); only the simulators' run times differ.

Stages
------

Wall time and peak memory from each stage's time file (``make stage-times``):

=============================== ========== ======== =================================================
Stage                           Time       Memory   Result
=============================== ========== ======== =================================================
synthesis                       1.0 min    0.6 GB   47,626 cells
floorplan, macros, pins, PDN,   0.9 min    0.6 GB
scan replacement
global placement                3.5 min    1.4 GB
spare cells, scan stitching     0.4 min    0.6 GB
detailed placement              1.5 min    1.6 GB
clock tree                      3.4 min    1.5 GB
routing (global, repair,        63.0 min   26.7 GB
detailed)
routed repair                   1.1 min    1.9 GB
final, GDS                      1.6 min    2.5 GB
base sign-off                   23.4 min   9.5 GB   SIGNOFF PASS
ECO placement (flow/eco.tcl)    1.2 min    2.4 GB
ECO route, rounds 1 to 5        29.3 min   11.7 GB  markers between an ECO net and another net: 37, 14, 5, 1, 0
ECO sign-off                    24.6 min   9.3 GB   SIGNOFF PASS
synthesis of the patched RTL    1.0 min    0.6 GB   47,598 cells
metal-only derive and patch     1.2 min    1.0 GB   7 spare gates and a tie-high cell, 19 nets, 128 pin landings
metal-only route, 2 rounds      7.3 min    7.3 GB   round 1: 1 checker marker on a changed net; round 2: 0
metal-only final, GDS           1.7 min    2.4 GB
metal-only sign-off             24.2 min   9.2 GB   SIGNOFF FAIL (frozen M1)
=============================== ========== ======== =================================================

The metal-only route rounds include their marker checks. The stages overlapped as in release-4, so the
times are those of a loaded machine. The whole build is within the five and a half hours of
the plan (MR-1). The metal-only nets took two route rounds, not the one of the plan
(meco-4).

The project's own checks
------------------------

From the same command; make reported no failed target other than ``signoff-meco``.

- Base and I/O ECO: as in release-4 (four-state check, floorplan, SLVT, clock arrivals and
  skew, 16 chains shifted for 486 cycles, views written and checked in each mode and
  corner within tolerance; the ECO's clock arrival against the base within 1.53 ps at SS
  and 0.84 ps at FF, clock net capacitance +6.0 fF).
- Metal-only: no cell added, removed, moved or resized; masks changed V1, M2, V2, M3, V3,
  M4, V4, M5; ``make check-meco-masks``: V0, M1, V5, M6 to M9 unchanged as merged masks;
  clock arrival against the base within 1.53 ps at SS and 0.84 ps at FF; clock net
  capacitance against the base +6.35 fF; change count 344 + 8 = 352 cells, 0.60% of the
  placed cells against 4%; 16 chains shifted; views and their check pass (983 and 984
  ports). The landings, nets, wire and slack of the change are those of meco-4, whose
  landings file and layer report this build repeats line for line.
- ``make meco-unpatched``: the unpatched bench failed 4 of 22 gate-simulation items on the
  metal-only revision's netlists, all on RETRIES, so the target passed.

Sign-off's figures
------------------

========================================= ============ ============ ============
Figure                                    ``dgu``      ``dgu_eco``  ``dgu_meco``
========================================= ============ ============ ============
setup slack, SS, functional (ps)          +26.4        +20.4        +20.4
hold slack, FF (ps)                       +10.5        +10.5        +10.6
synthesized cells                         47,626       47,626       47,598
placed cells                              59,089       59,113       59,113
wire (um)                                 466,143      474,712      474,906
power at the workload, TT (mW)            62.7         62.8         62.8
changed cells against the start (%)                    0.565        0.0017
========================================= ============ ============ ============

The layout pictures ``runs/final.png`` and ``runs/final_eco.png`` are from release-4, whose
base and I/O ECO databases this build repeats.
