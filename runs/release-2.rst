Run release-2: first clean build of release 1.1 (stopped at the base's sign-off)
================================================================================

Commit 18984b4 was cloned into an empty checkout beside the locked files, ``build/`` was
made a link to an empty folder, and one command was started to rebuild the three
configurations, their views, the own checks and the three sign-off runs with the release
bars::

    /usr/bin/time -v make -j3 signoff SIGNOFF_FLAGS=--release

It ran from 11:26:12 to 15:45:15 UTC on 22 December 2026 (4 h 19 min wall clock) and
exited with status 2: the base's sign-off ended SIGNOFF FAIL, and make stopped once the
jobs that were running had ended. The ECO revision's five route rounds ended; its fill,
final stage, checks and sign-off, and the whole metal-only revision (only the synthesis of
the patched RTL ran), were not built by this command. Release 1.1 is therefore **not
released** by this run. The machine has 15 cores and 47 GB; the flow ran at its pinned
thread counts (``NUM_THREADS`` 8, detailed routing and the ECO routes at 12, sign-off at
``-j 4``). Peak resident size of one process: 27.1 GB, in detailed routing.

Stages
------

Wall time and peak memory from each stage's time file (``make stage-times``):

=============================== ========== ======== =================================================
Stage                           Time       Memory   Result
=============================== ========== ======== =================================================
synthesis                       2.0 min    0.5 GB   47,626 cells
floorplan, macros, pins, PDN,   1.4 min    0.6 GB
scan replacement
global placement                7.0 min    1.4 GB
spare cells                     0.4 min    0.6 GB
scan stitching                  0.3 min    0.6 GB
detailed placement              2.6 min    1.6 GB
clock tree                      6.5 min    1.5 GB
routing (global, repair,        126.1 min  27.1 GB
detailed)
routed repair                   2.2 min    1.9 GB   134 threshold swaps for setup, 5 slew drivers, 155 port path cells
final, GDS                      3.3 min    2.4 GB   setup +26.4 ps SS, hold +10.5 ps
base sign-off                   52.2 min   9.0 GB   SIGNOFF FAIL (below), beside the ECO stages
ECO placement (flow/eco.tcl)    3.8 min    2.3 GB
ECO route, round 1              23.5 min   11.1 GB  markers between an ECO net and another net: 34
ECO route, round 2              16.7 min   10.6 GB  12
ECO route, round 3              12.0 min   7.7 GB   5
ECO route, round 4              12.6 min   8.1 GB   1
ECO route, round 5              2.9 min    5.9 GB   0
synthesis of the patched RTL    2.5 min    0.5 GB
=============================== ========== ======== =================================================

Each ECO round is followed by a marker check of some 4 to 6 minutes. From the start, the
base's final database was written after 2 h 30 min and the ECO's route after 4 h 19 min.
With release 1.0's ECO tail (fill, final, views and a sign-off of about 50 minutes) and the
metal-only revision's stages and sign-off after it, the whole build would not end within the
five and a half hours of the plan: the base's detailed route (126 min) and the ECO's five
route rounds (68 min with their checks, against 24 min in release 1.0) are the long poles.

The base's own checks in this run passed: four-state check (control outputs known for 601
cycles), floorplan check, 16 scan chains shifted for 486 cycles on the final netlist, clock
arrivals (SS: 6,335 ``clk`` pins, skew 70.7 ps late and 64.4 ps early; FF: 50.2 and 44.5
ps; ``reg_clk`` 4.9 and 3.8 ps), and the view check in each mode and corner (983 ports in
functional mode, 984 in shift mode, within tolerance).

The base's sign-off
-------------------

``signoff run signoff/dgu.toml -j 4 --release`` on the database of this build::

    FAIL  electrical   13 of 14 items passed, 941 s
            fail pending/slew/*: nothing fails under the pending row dgu:electrical:slew/*: remove the row
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.026403, recorded as 0.005163 (within 0.02)
    SIGNOFF FAIL dgu (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, among them equiv, rtl, lvs, drc, gatesim, bench, coverage,
mutants, slack (36 items), power, ir, routing and crossings. Both failures are in the
project's records, not in the layout:

- The slew miss of the earlier base is gone: sign-off's worst max-slew pin at SS in
  functional mode is ``place5362/A`` at 299.6 ps against 320 ps (the slew margin of
  placement and global-route repair, commit 639d292, and the routed repair's driver swaps).
  The pending rows for slew of the three configurations were removed (dc6f793).
- The setup slack moved from the recorded +5.2 ps (signoff-6, an earlier base) to +26.4 ps.
  ``signoff run signoff/dgu.toml --only slack --record`` on this database renewed the three
  figures of that check in ``runs/signoff.csv`` (setup +26.4 ps, hold +10.5 ps, period
  1 ns; e594387).

The base's main figures in this run: 59,089 placed cells (7,389.7 um2, 56.8% of the core),
47,626 synthesized, wire 466,143 um, power 62.7 mW, IR drop 1.01%, clock skew 65.7 ps.

After the command
-----------------

In the same checkout, moved to e594387 (which differs from 18984b4 in ``signoff/pending``,
``runs/signoff.csv``, and a new make target outside the sign-off chain, so no stage's
input changed and no stage ran again):

- ``signoff run signoff/dgu.toml -j 4 --release --out build/signoff-dgu-release`` on the
  same base database was started at 16:38 UTC;
- ``make -j3 signoff-eco checks-eco SIGNOFF_FLAGS=--record`` continued the ECO revision
  from its fill stage.

The base's ``--release`` sign-off at e594387 ended (2733.16 s 9461288 kB)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dgu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

so the base of release 1.1, as built by release-2's clean command, is signed off at
e594387. The ECO tail had not ended when this record was written, and its results are not
in it; the ECO and metal-only revisions are not signed off.
