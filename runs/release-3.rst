Run release-3: clean build of release 1.1 at 63128f3 (three configurations, two not signed off)
================================================================================================

Commit 63128f3 was cloned into an empty checkout beside the locked files, ``build/`` was
made a link to an empty folder, and one command rebuilt the three configurations, their
views, the own checks and the three sign-off runs with the release bars::

    make -k -j3 signoff SIGNOFF_FLAGS=--release

``-k`` lets make finish every target that does not depend on a failed one, so that a
failed sign-off of one configuration does not stop the others (in release-2 it did). It ran
from 18:09:42 to 20:39:27 UTC on 22 December 2026, **2 h 30 min** wall clock, on a machine
with 15 cores and 47 GB, and exited with status 2: the base ended SIGNOFF PASS, the ECO and
metal-only revisions SIGNOFF FAIL. Release 1.1 is therefore **not released** by this run.
The flow ran at its pinned thread counts (``NUM_THREADS`` 8, detailed routing and the ECO
and metal-only routes 12, sign-off ``-j 4``).

Stages
------

Wall time and peak memory from each stage's time file (``make stage-times``), and the time
from the start at which each final database was written:

=============================== ========== ======== =================================================
Stage                           Time       Memory   Result
=============================== ========== ======== =================================================
synthesis                       1.1 min    0.6 GB   47,626 cells
floorplan, macros, pins, PDN,   0.7 min    0.6 GB
scan replacement
global placement                3.3 min    1.4 GB
spare cells, scan stitching     0.3 min    0.6 GB
detailed placement              1.4 min    1.6 GB
clock tree                      2.8 min    1.5 GB
routing (global, repair,        56.1 min   27.2 GB
detailed)
routed repair                   1.1 min    1.9 GB
final, GDS                      1.7 min    2.5 GB   base final database at 1 h 08 min
base sign-off                   23.6 min   9.5 GB   SIGNOFF PASS
ECO placement (flow/eco.tcl)    1.4 min    2.4 GB   16 buffers added on 9 moved nets
ECO route, rounds 1 to 5        25.0 min   11.8 GB  markers between an ECO net and another net: 34, 12, 5, 1, 0
ECO fill, final, GDS                                ECO final database at 1 h 51 min
ECO sign-off                    21.9 min   9.9 GB   SIGNOFF FAIL (below)
synthesis of the patched RTL    1.2 min    0.6 GB   47,598 cells
metal-only derive and patch     0.7 min    1.0 GB   7 spare gates and a tie-high cell, 23 nets
metal-only route, 2 rounds      4.0 min    6.8 GB   round 1: 5 checker markers on changed nets; round 2: 0
metal-only checks, final, GDS   3.2 min    4.5 GB   metal-only final database at 2 h 02 min
metal-only sign-off             24.8 min   9.2 GB   SIGNOFF FAIL (below)
=============================== ========== ======== =================================================

Each ECO route round is followed by its marker check (about 2 to 4 minutes here). The same
stages took about twice as long on the machine of release-2 (base route 126 min there), with
the same results where both ran: the base's final setup (+26.4 ps) and the ECO's marker
counts per round are equal. At these stage times the whole build of the three
configurations ends well inside the five and a half hours of the plan (MR-1); the
metal-only nets took two route rounds, not one (the router reported no violation after the
first, and the marker check found five corner-spacing markers on changed nets).

Sign-off
--------

``signoff run signoff/NAME.toml -j 4 --release`` for each configuration:

- ``dgu``: **SIGNOFF PASS** (29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults). Record 18 of 18.
- ``dgu_eco``: **SIGNOFF FAIL** (28 passed; failed: electrical, record)::

      FAIL  electrical   11 of 13 items passed, 251 s
              fail slew/func/SS: 1 pins over; worst _84646_/B 0.3247 ns (at most 0.32)
              fail slew/shift/SS: 1 pins over; worst _84646_/B 0.3247 ns (at most 0.32)
      FAIL  record       18 of 19 items passed, 0 s
              fail eco_changed_pct: 0.55156, recorded as 0.53785 (within 0.0108)

- ``dgu_meco``: **SIGNOFF FAIL** (28 passed; failed: frozen, electrical). Record 19 of 19::

      FAIL  frozen       15 of 16 items passed, 168 s
              fail layer/M1: 27 changes: _00314_ (VIA12 new at 72.513 121.959), ... and 22 more
              [open: the row of signoff/pending]
      FAIL  electrical   11 of 13 items passed, 458 s
              fail slew/func/SS: 1 pins over; worst _84646_/B 0.3247 ns (at most 0.32)

Every other check of the two revisions passed, equiv, rtl, lvs, drc, gatesim, bench,
mutants, coverage, slack (36 items each), power, ir and routing among them.

Causes:

- The slew pin is the B input of an AND3 at (53.6, 151.5) um, driven by the input buffer
  ``input6788`` of a dictionary port that the ECO moved to the south edge, at (19.9, 3.2)
  um. The ECO's repair of the moved nets (``flow/eco.tcl``) buffered nine nets and left this
  one at or below 320 ps on placement parasitics, and it reached 324.7 ps once routed. The
  base's repairs at placement and global route work to 10% below the limit for the same
  reason; the ECO's repair ran without that margin. The metal-only revision leaves that net
  as the ECO revision has it, so it fails there too.
- ``eco_changed_pct`` in ``runs/signoff.csv`` came from eco-7, on an earlier base.
- The frozen M1 item is the listed limit conflict of ``signoff/pending``: with
  ``--release`` nothing may be open, so ``dgu_meco`` can't pass while that row stands.

The own checks, from the same command (make reported no other failed target):

- base: four-state check, floorplan check, 16 scan chains shifted for 486 cycles on the
  final netlist, SLVT 11,292 of 59,089 cells (19.1%), clock arrivals, views and their check
  (983 ports in functional mode, 984 in shift mode, within 3 ps at SS and FF);
- ECO: clock arrival of every flop and SRAM clock pin against the base, largest change
  1.22 ps at SS and 0.79 ps at FF (limit 5 ps, no pin over it or unmatched); clock net
  capacitance +6.1 fF summed over 914 nets; skew at SS 69.6 ps late and 63.8 ps early, at
  FF 49.7 and 44.1 ps; SLVT 19.1%; 16 chains shifted; views and their check pass;
- metal-only: 7 spare gates and a tie-high cell of groups 20, 21 and 27 connected, 23 nets
  routed, no cell added, removed, moved or resized; masks changed V1, M2, V2, M3, V3, M4,
  V4, M5; change count 336 + 8 = 344 cells, 0.58% of the placed cells against 4%; clock
  arrival against the base the same as the ECO's (1.22 ps SS, 0.79 ps FF); setup and hold
  of every changed net at SS and FF positive, the least 292.2 ps setup at SS and 24.2 ps
  hold at FF; views and their check pass.

What follows
------------

The ECO's repair of the moved nets now works to 10% below the slew and capacitance limits,
as the base's repairs do, and the ECO and metal-only figures are recorded from a build with
that change before the next clean release run.
