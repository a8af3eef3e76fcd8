Run release-1: release 1.0 rebuilt from a clean clone
=====================================================

Commit 3abc4cb was cloned into an empty checkout beside the locked files, ``build/`` was
made a new link to an empty folder, and one command rebuilt both revisions, their views,
the project's own checks and both sign-off runs with the release bars::

    /usr/bin/time -v make -j2 signoff SIGNOFF_FLAGS=--release

It ran from 05:55 to 11:17 UTC on 21 December 2026 (5 h 22 min wall clock) and exited with
status 0. Nothing was resumed from an earlier build: every stage ran in this command. The machine has 15 cores and 47 GB; the
flow ran at its pinned thread counts (``NUM_THREADS`` 8, detailed routing and the ECO routes
at 12, sign-off at ``-j 4``). During the first 22 minutes of the routing stage, CI ran on the
same commit in another clean clone (below), so the routing time is a little longer than it
would be alone.

Verdicts
--------

Both sign-off runs are on the databases that this command built::

    signoff run signoff/dgu.toml -j 4 --release
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dgu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/dgu_eco.toml -j 4 --release
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dgu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check of each run compares the main figures with ``runs/signoff.csv``, which
holds those of signoff-4 and signoff-eco-3, and passed on every item. The base run's
figures: setup slack +10.086 ps, hold slack +11.016 ps, 47,626 synthesized cells,
7,248.3 um2 of cell area, 4.6017e+05 um of wire, 62.271 mW, 34,944 timed endpoints. The
ECO run's: setup slack +6.52 ps, hold slack +11.261 ps, 7,250.5 um2, 4.6874e+05 um of wire,
62.33 mW. Sign-off's notes in these runs include: DRC on 56 of the die's 280 windows, with
71,539 (base) and 72,001 (ECO) markers in 14 rules that stock blocks break too left
unjudged; one of 20,852 equivalence compare points (``cmp_lane_reg[11]``) on 20,000 random
cycles rather than a proof, and equivalence with ``scan_en`` at 0 only; the SRAM's power
and IR drop from its Liberty view and the limits' figure; and, in the ECO run, 10 mutants
set aside by the mutation check's own rule (each changes only a RAM's idle pins, unused
reads, order of words or scan mode) and redrawn.

Stages
------

Times are wall clock from the stage's own time file (``build/dgu/logs``,
``build/dgu-eco/logs``) or, where a stage has none, from the dates of its result files;
memory is the stage's peak resident size.

================================== ================ ======= =============================================================
Stage                              Time             Memory  Result
================================== ================ ======= =============================================================
four-state check, scan cells       under 1 min              control outputs known for 601 cycles
synthesis                          2.5 min                  47,626 cells
floorplan, macros, pins, PDN       1.8 min          0.6 GB
global placement                   9.9 min          1.4 GB
scan stitching, detail placement   3.4 min          1.6 GB  floorplan check passed (53.0% after placement)
clock tree                         7.3 min          1.5 GB
routing (global, repair, detailed) 166.5 min        27.0 GB 22,795 markers after the first iteration, none after the last
repair, final, GDS                 about 8 min      2.3 GB
base checks and views              about 17 min             below
base sign-off                      48 min                   SIGNOFF PASS, beside the ECO stages
ECO placement (flow/eco.tcl)       3.1 min          2.4 GB
ECO route, round 1                 11.3 min         12.3 GB markers between two nets / on one net: 27 / 5
ECO route, round 2                 8.6 min          10.7 GB 3 / 5
ECO route, round 3                 3.8 min          7.4 GB  0 / 5
ECO marker checks (3)              about 6 min each
ECO fill, final, GDS               about 4 min
ECO checks and views               about 20 min             below
ECO sign-off                       about 46 min             SIGNOFF PASS
================================== ================ ======= =============================================================

The whole command's peak resident size was 27.0 GB (``/usr/bin/time``, the largest single
process); the machine's memory in use, sampled every 30 s with ``free``, peaked at
26.8 GB, during detailed routing.

The project's own checks
------------------------

All ran from ``make signoff`` on the rebuilt databases and passed:

- ``check-x``: control outputs known for 601 cycles in four-state simulation.
- ``check-floorplan``: ``3_place`` meets the floorplan and scan targets.
- ``check-clock`` (base): skew 68.5 ps at SS and 43.9 ps at FF over 6,255 flop and SRAM
  clock pins (late arrivals), ``reg_clk`` 4.6 ps and 3.9 ps.
- ``check-vt``: 10,709 of 57,826 cells SLVT (18.5%, limit 35%); the ECO revision 10,709 of
  57,841.
- ``check-scan``: 16 chains shifted for 481 cycles on the final netlist, on both revisions.
- ``check-views`` and ``check-eco-views``: each mode and corner within tolerance (983 ports
  in functional mode, 984 in shift mode), output hold on the model optimistic by up to
  19.87 ps at SS and 11.88 ps at FF on the base, 19.04 ps and 10.41 ps on the ECO revision,
  within the 22 ps and 14 ps margins of the integration notes.
- ``check-arrival``: largest clock arrival change of the ECO 1.21 ps at SS and 0.60 ps at FF
  (limit 5 ps), no pin over it or unmatched.
- clock net capacitance against the base: 891 clock nets, total change +5.268 fF, largest
  +0.505 fF on ``clknet_1_0__leaf_clk``.
- ``check-eco`` skew: 68.5 ps at SS and 44.3 ps at FF.
- ECO final timing (``flow/eco_final.tcl``): setup +6.5 ps and hold +15.0 ps slow, setup
  +155.8 ps and hold +8.5 ps fast.

Equality with the recorded runs
-------------------------------

The build folders of signoff-4 and eco-6 were not on this machine, so the rebuilt files could
not be compared with them byte for byte. What was compared:

- The sign-off record check of both runs: every main figure equal to ``runs/signoff.csv``.
- The router's marker counts equal those of route-6 (22,795 after the first iteration, none
  after the last), and the ECO rounds' marker counts equal those of eco-6 in every round.
- The figures of the own checks above equal those that the README, signoff-4, eco-6 and the
  integration notes give, to the digit given there.

The digests of the 35 files that ``tests/compare_builds.txt`` lists were written from this
build with ``make build-digests`` and are committed as ``runs/release-1.md5``, so that a later
rebuild is compared with this one file by file by
``make compare-builds REFERENCE_DIGESTS=runs/release-1.md5``.

CI on the release commit
------------------------

``.ci/run`` of commit 3abc4cb in another clean clone, with an empty ``HOME`` and only
``PATH`` in the environment (``env -i``), beside the routing stage above::

    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        15 of 15 items passed, 243 s
    PASS  coverage     3 of 3 items passed, 247 s
    PASS  mutants      2 of 2 items passed, 426 s
    bench: passed
    5 passed, 0 failed

It took 22 minutes and exited with status 0.
