Run drc-seeds: sign-off's DRC on further draws of windows
=========================================================

Sign-off's DRC of an ASAP7 block does not run the deck on the whole die. It cuts the die
into 14 by 20 squares of 9.512 by 9.990 µm, draws 56 of the 280 (a fifth), favouring the
squares that hold more signal wires, and runs the flow's KLayout deck on each drawn square
with every shape within 0.6 µm of it. ``--seed`` draws other squares. The release run
judged the default draw of each revision. This run judged further draws of the same
databases, so that more of the die has passed the deck, and looked for a draw that holds
the spot of the ECO's five one-net markers (``net9012``, a 75 nm M4 jog between its V3
and V4 cuts at about (52.59, 23.92) µm, `eco-6 <eco-6.rst>`_).

Inputs: the build of release-1 (commit 3abc4cb); ``make compare-builds
REFERENCE_DIGESTS=runs/release-1.md5`` gave 35 of 35 files equal before the runs. The
sign-off command was version 1.6d. Each judged run was::

    signoff run signoff/dgu.toml     --only drc --seed N -j 3 --out <folder>
    signoff run signoff/dgu_eco.toml --only drc --seed N -j 3 --out <folder>

These are ``--only`` runs, so each ends SIGNOFF PARTIAL: they add review draws to the
release's sign-off and are no sign-off of their own.

Choosing the seeds
------------------

``runs/drc_draw.sh CONFIG SEED OUT`` starts the same run and stops it as soon as the deck
starts, when every window file is cut (about four minutes, nothing judged).
``runs/drc_windows.py`` reads the window files back, finds each one's square from its vias
and prints the squares of each run, the union, the squares of a named spot and, with the
database's DEF and the SRAM LEF, how much of the squares left out lies under the SRAMs.
Draws of the ECO revision were cut for seeds 2 to 47 (38 to 47 after the judged runs). Seed 7 (and seed 16) draws the
square of the ``net9012`` spot, square (5, 2). The other seeds for full runs were taken in
the order of the new squares that each adds (30, 4, 20, 22 after 1, 2, 3, 7), and the
base ran the same seeds, which draw nearly the same squares there (55 of 56 for the
default seed). New squares per seed fall quickly: the draw weights by signal wires, so the
sparse squares come up rarely.

Judged runs
-----------

All runs passed the drc check: the GDS held to the database (no wire, via, pin or cell
missing or different), and no marker in a rule that the kit's stock blocks keep.

======== ====== ======== ======== ========= ============ ===== ======
Revision Seed   Deck (s) Wall     Peak mem. Stock marks. New   Union
======== ====== ======== ======== ========= ============ ===== ======
base     none   2,846    n/a      n/a       71,539       56    56
base     1      1,671    27.9 min 2.5 GB    75,218       35    91
base     2      1,416    23.7 min 2.5 GB    72,699       25    116
base     30     1,441    24.1 min 2.5 GB    72,570       17    133
base     4      1,778    29.7 min 2.5 GB    71,899       17    150
base     7      2,002    33.5 min 2.5 GB    69,356       13    163
base     20     2,025    33.8 min 2.5 GB    73,528       7     170
base     22     2,108    35.2 min 2.5 GB    72,678       5     175
ECO      none   2,653    n/a      n/a       72,001       56    56
ECO      1      1,914    32.0 min 2.5 GB    75,239       34    90
ECO      2      1,570    26.2 min 2.5 GB    73,093       24    114
ECO      3      1,434    24.0 min 2.5 GB    73,462       14    128
ECO      7      1,537    25.7 min 2.5 GB    69,446       12    140
ECO      30     1,298    21.7 min 2.5 GB    72,676       15    155
ECO      4      1,285    21.5 min 2.5 GB    71,955       14    169
ECO      20     1,766    29.5 min 2.5 GB    73,603       6     175
ECO      22     1,828    30.5 min 2.5 GB    73,060       5     180
======== ====== ======== ======== ========= ============ ===== ======

The rows without a seed are the release run's own drc checks (``--release``, inside the
whole sign-off run; their wall time and memory are those of the whole run in
`release-1 <release-1.rst>`_). The other runs ran three or four at a time beside the Murphi
runs of this session. "Stock marks." counts the markers in rules that the kit's own blocks
break too, which sign-off lists and does not judge.

Result (``runs/drc_windows.py`` on the folders above)::

    base: in a run whose drc passed: 175 of 280 squares (62.5%)
    not judged: 105 squares; 68 at least half under block macros (10 placed),
                8 others on the die's edge, 29 others inside
    ECO:  in a run whose drc passed: 180 of 280 squares (64.3%)
    not judged: 100 squares; 67 at least half under block macros (10 placed),
                9 others on the die's edge, 24 others inside
    spot net9012 at (52.593, 23.916) um: square (5, 2), in a run whose drc passed

With the draw-only cuts of seeds 5 to 47 the ECO's draws reach 218 squares in all, but
only the 180 above were judged; the seeds not run add at most four new squares each, so no
further run was judged. Most squares left out lie at least half under the SRAMs, which sign-off
takes as black boxes with their LEF pins; 24 (ECO) and 29 (base) squares in the logic are
still unjudged, mostly beside the SRAM edges and in the columns between them.

The ``net9012`` spot
--------------------

ECO seed 7 drew square (5, 2), and its drc passed. Its marker list
(``drc/violations.txt``, stock rules included) holds no marker on M4 near the jog: within
(52.3..52.9, 23.6..24.2) µm the only markers are eight of V7.M8.AUX.2 on the power via
array above it, a stock rule found over every power via array of the die. So the deck
finds nothing at the jog where the router's own checker (``drt::check_drc``) put its five
one-net markers.

Stock rules
-----------

The rules outside the judgement, over all runs above, with their marker counts:
V7.M8.AUX.2 872,637; V4.M5.AUX.2 128,012; V2.M3.AUX.2 59,709; M1.S.2 40,517;
V6.M7.AUX.2 37,012; LIG.S.4-5 36,845; V5.M6.AUX.2 26,770; M4.S.5 22,224; V1.S.4 7,291;
M1.S.6 1,375; M5.S.5 638; M4.S.3 307; V0.S.1 294; GATE.S.1 198; M4.S.4 157;
LIG.LISD.S.7 36. A run reports 14 to 16 of these 16 rules, depending on its squares.
They were counted, not read marker by marker.

The script on bad inputs
------------------------

``runs/drc_windows.py`` stops with exit status 1 on input that it cannot read, and was
seen to: a draw-only folder given as a judged run ("no report.json"), a folder without
window files ("no drc/window*.gds"), and a copy of the seed-1 folder whose window 3 had
2,000 extra V2 shapes at (100, 150) µm ("2000 of 22950 vias lie outside square (1,11)").
