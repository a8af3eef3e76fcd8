Run drc-seeds: sign-off's DRC on further draws of windows
=========================================================

Sign-off's DRC of an ASAP7 block runs the deck on a draw of windows of the die, and its note
in each run says how many (56 of 280), and ``--seed`` draws others. The release run judged
the default draw of each revision. This run judged further draws of the same databases.

Inputs: the build of release-1 (commit 3abc4cb); ``make compare-builds
REFERENCE_DIGESTS=runs/release-1.md5`` gave 35 of 35 files equal before the runs. The
sign-off command was version 1.6d. Each judged run was::

    signoff run signoff/dgu.toml     --only drc --seed N -j 3 --out <folder>
    signoff run signoff/dgu_eco.toml --only drc --seed N -j 3 --out <folder>

These are ``--only`` runs, so each ends SIGNOFF PARTIAL: they add review draws to the
release's sign-off and are no sign-off of their own.

Judged runs
-----------

All runs passed the drc check: the GDS held to the database (no wire, via, pin or cell
missing or different), and no marker in a rule that the kit's stock blocks keep.

======== ====== ======== ======== ========= ============
Revision Seed   Deck (s) Wall     Peak mem. Stock marks.
======== ====== ======== ======== ========= ============
base     none   2,846    n/a      n/a       71,539
base     1      1,671    27.9 min 2.5 GB    75,218
base     2      1,416    23.7 min 2.5 GB    72,699
base     30     1,441    24.1 min 2.5 GB    72,570
base     4      1,778    29.7 min 2.5 GB    71,899
base     7      2,002    33.5 min 2.5 GB    69,356
base     20     2,025    33.8 min 2.5 GB    73,528
base     22     2,108    35.2 min 2.5 GB    72,678
ECO      none   2,653    n/a      n/a       72,001
ECO      1      1,914    32.0 min 2.5 GB    75,239
ECO      2      1,570    26.2 min 2.5 GB    73,093
ECO      3      1,434    24.0 min 2.5 GB    73,462
ECO      7      1,537    25.7 min 2.5 GB    69,446
ECO      30     1,298    21.7 min 2.5 GB    72,676
ECO      4      1,285    21.5 min 2.5 GB    71,955
ECO      20     1,766    29.5 min 2.5 GB    73,603
ECO      22     1,828    30.5 min 2.5 GB    73,060
======== ====== ======== ======== ========= ============

Which windows a draw holds is not printed by sign-off, so the runs are not summed into a
share of the die. The rows without a seed are the release run's own drc checks (``--release``, inside the
whole sign-off run; their wall time and memory are those of the whole run in
`release-1 <release-1.rst>`_). The other runs ran three or four at a time beside the Murphi
runs of this session. "Stock marks." counts the markers in rules that the kit's own blocks
break too, which sign-off lists and does not judge.

Stock rules
-----------

The rules outside the judgement, over all runs above, with their marker counts:
V7.M8.AUX.2 872,637; V4.M5.AUX.2 128,012; V2.M3.AUX.2 59,709; M1.S.2 40,517;
V6.M7.AUX.2 37,012; LIG.S.4-5 36,845; V5.M6.AUX.2 26,770; M4.S.5 22,224; V1.S.4 7,291;
M1.S.6 1,375; M5.S.5 638; M4.S.3 307; V0.S.1 294; GATE.S.1 198; M4.S.4 157;
LIG.LISD.S.7 36. A run reports 14 to 16 of these 16 rules, depending on its draw.
They were counted, not read marker by marker.
