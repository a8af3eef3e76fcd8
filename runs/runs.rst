Runs
====

Each row is one run of the flow on the RTL of the commit named. Setup figures are at SS in
the functional mode, hold figures at FF, in ps. Overflow is that of global routing (an
estimate at placement). Area is the standard-cell area that the stage reports.

============= ======== ========== ======== ======== ======== ======== ====== ========= ==============================
Run           Commit   Stage      WNS      TNS      Hold     Overflow DRC    Area um2  Record
============= ======== ========== ======== ======== ======== ======== ====== ========= ==============================
place-1       c9ed07f  placement  -98.9    -36,586  n/a      0        n/a    13,444    `place-1.rst <place-1.rst>`_
place-2       0597e22  placement  +22.9    0        n/a      0        n/a    13,553    `place-2.rst <place-2.rst>`_
route-1       c9ed07f  CTS        -41.5    -2,995   +14.6    n/a      n/a    n/a       `route-1.rst <route-1.rst>`_
route-1       c9ed07f  global     -47.3    -5,819   +9.2     0        n/a    n/a       `route-1.rst <route-1.rst>`_
place-3       192f26c  placement  +39.9    0        n/a      0        n/a    13,575    `place-3.rst <place-3.rst>`_
cts-3         192f26c  CTS        +1.7     0        +14.6    n/a      n/a    n/a       `cts-3.rst <cts-3.rst>`_
route-3       192f26c  global     -0.4     -0.4     +5.7     0        n/a    n/a       `route-3.rst <route-3.rst>`_
route-3       192f26c  detailed   open     open     open     0        22,556 n/a       `route-3.rst <route-3.rst>`_
cts-4         192f26c  CTS        +1.5     0        +14.0    n/a      n/a    14,079    `cts-4.rst <cts-4.rst>`_
route-4       192f26c  detailed   n/a      n/a      n/a      0        4,119  n/a       `cts-4.rst <cts-4.rst>`_
cts-5         192f26c  CTS        +1.5     0        +14.0    n/a      n/a    14,077    `cts-5.rst <cts-5.rst>`_
route-5       192f26c  global     -21.0    -21.3    +10.1    0        n/a    n/a       `route-5.rst <route-5.rst>`_
route-5       192f26c  detailed   +12.4    0        -3.9     0        0      n/a       `route-5.rst <route-5.rst>`_
signoff-1     192f26c  final      +12.4    0        -3.9     0        0      6,932     `signoff-1.rst <signoff-1.rst>`_
signoff-2     192f26c  final      +12.4    0        -3.9     0        0      6,932     `signoff-2.rst <signoff-2.rst>`_
cts-6         192f26c  CTS        +1.8     0        -23.3    n/a      n/a    n/a       `route-6.rst <route-6.rst>`_
cts-hold      192f26c  CTS        +1.8     0        +13.9    n/a      n/a    n/a       `cts-hold.rst <cts-hold.rst>`_
route-6       192f26c  global     +2.0     0        +18.2    0        n/a    n/a       `route-6.rst <route-6.rst>`_
route-6       192f26c  detailed   +10.1    0        +8.4     0        0      n/a       `route-6.rst <route-6.rst>`_
signoff-3     192f26c  final      +10.1    0        +11.0    0        0      7,248     `signoff-3.rst <signoff-3.rst>`_
signoff-4     192f26c  final      +10.1    0        +11.0    0        0      7,248     `signoff-4.rst <signoff-4.rst>`_
signoff-5     192f26c  final      +10.1    0        +11.0    0        0      7,248     `signoff-5.rst <signoff-5.rst>`_
eco-1         192f26c  ECO        +1.6     0        +7.4     0        0      n/a       `eco-1.rst <eco-1.rst>`_
eco-2         192f26c  ECO        crashed  n/a      n/a      0        0      n/a       `eco-2.rst <eco-2.rst>`_
eco-3         192f26c  ECO        +4.8     0        +8.0     0        0      n/a       `eco-3.rst <eco-3.rst>`_
signoff-eco-1 192f26c  final      +4.8     0        +11.8    0        28     7,248     `eco-3.rst <eco-3.rst>`_
eco-4         192f26c  ECO        stopped  n/a      n/a      0        92     n/a       `eco-4.rst <eco-4.rst>`_
eco-5         192f26c  ECO        stopped  n/a      n/a      0        427    n/a       `eco-5.rst <eco-5.rst>`_
eco-6         192f26c  ECO        +6.5     0        +8.5     0        0      n/a       `eco-6.rst <eco-6.rst>`_
signoff-eco-2 192f26c  final      +6.5     0        +11.3    0        0      7,250     `signoff-eco-3.rst <signoff-eco-3.rst>`_
signoff-eco-3 192f26c  final      +6.5     0        +11.3    0        0      7,250     `signoff-eco-3.rst <signoff-eco-3.rst>`_
rebuild-1     192f26c  final      +10.1    0        +11.0    0        0      n/a       `rebuild-1.rst <rebuild-1.rst>`_
signoff-rel-1 192f26c  final      +10.1    0        +11.0    0        0      7,248     `signoff-rel-1.rst <signoff-rel-1.rst>`_
signoff-rel-1 192f26c  final      +6.5     0        +11.3    0        0      7,250     `signoff-rel-1.rst <signoff-rel-1.rst>`_
release-1     3abc4cb  final      +10.1    0        +11.0    0        0      7,248     `release-1.rst <release-1.rst>`_
release-1     3abc4cb  final      +6.5     0        +11.3    0        0      7,250     `release-1.rst <release-1.rst>`_
drc-seeds     3abc4cb  DRC        n/a      n/a      n/a      n/a      0      n/a       `drc-seeds.rst <drc-seeds.rst>`_
drc-seeds     3abc4cb  ECO DRC    n/a      n/a      n/a      n/a      0      n/a       `drc-seeds.rst <drc-seeds.rst>`_
views-hold    3abc4cb  views      n/a      n/a      n/a      n/a      n/a    n/a       `views-hold.rst <views-hold.rst>`_
views-hold    3abc4cb  ECO views  n/a      n/a      n/a      n/a      n/a    n/a       `views-hold.rst <views-hold.rst>`_
place-4       508de09  placement  +20.0    0        n/a      0        n/a    13,625    `place-4.rst <place-4.rst>`_
cts-7         508de09  CTS        +0.6     0        +14.6    n/a      n/a    n/a       `cts-7.rst <cts-7.rst>`_
route-7       508de09  global     +2.4     0        +17.8    0        n/a    n/a       `route-7.rst <route-7.rst>`_
route-7       7d62414  detailed   +5.2     0        +4.5     0        0      n/a       `route-7.rst <route-7.rst>`_
signoff-6     7d62414  final      +5.2     0        +6.6     0        0      7,334     `signoff-6.rst <signoff-6.rst>`_
eco-7         7d62414  ECO        +2.9     0        +4.3     0        0      n/a       `eco-7.rst <eco-7.rst>`_
eco-7         ecebb4b  final      +2.9     0        +6.6     0        0      7,337     `eco-7.rst <eco-7.rst>`_
meco-1        ecebb4b  metal      +2.9     0        +4.3     0        0      n/a       `meco-1.rst <meco-1.rst>`_
meco-1        ecebb4b  final      +2.9     0        +6.6     0        0      7,337     `meco-1.rst <meco-1.rst>`_
place-5       639d292  placement  +20.0    0        n/a      0        n/a    13,703    `place-5.rst <place-5.rst>`_
place-5       639d292  CTS        +8.5     0        +14.7    n/a      n/a    14,229    `place-5.rst <place-5.rst>`_
place-5       639d292  global     +0.7     0        +19.4    0        n/a    14,541    `place-5.rst <place-5.rst>`_
release-2     18984b4  final      +26.4    0        +10.5    0        0      7,390     `release-2.rst <release-2.rst>`_
release-3     63128f3  final      +26.4    0        +10.5    0        0      7,390     `release-3.rst <release-3.rst>`_
release-3     63128f3  ECO final  +21.1    0        +10.5    0        0      7,392     `release-3.rst <release-3.rst>`_
release-3     63128f3  metal      +21.1    0        +10.6    0        0      7,392     `release-3.rst <release-3.rst>`_
release-4     621c8ce  final      +26.4    0        +10.5    0        0      7,390     `release-4.rst <release-4.rst>`_
release-4     621c8ce  ECO final  +20.4    0        +10.5    0        0      7,393     `release-4.rst <release-4.rst>`_
release-4     621c8ce  metal      +20.4    0        +10.6    0        0      7,393     `meco-3.rst <meco-3.rst>`_
meco-4        7772de9  metal      +20.4    0        +10.6    0        0      7,393     `meco-4.rst <meco-4.rst>`_
release-5     7772de9  final      +26.4    0        +10.5    0        0      7,390     `release-5.rst <release-5.rst>`_
release-5     7772de9  ECO final  +20.4    0        +10.5    0        0      7,393     `release-5.rst <release-5.rst>`_
release-5     7772de9  metal      +20.4    0        +10.6    0        0      7,393     `meco-4.rst <meco-4.rst>`_
meco-5        546dec0  metal      +20.4    0        +10.6    0        0      7,393     `meco-5.rst <meco-5.rst>`_
release-6     34bae49  final      +26.4    0        +10.5    0        0      7,390     `release-6.rst <release-6.rst>`_
release-6     34bae49  ECO final  +20.4    0        +10.5    0        0      7,393     `release-6.rst <release-6.rst>`_
release-6     34bae49  metal      +20.4    0        +10.6    0        0      7,393     `release-6.rst <release-6.rst>`_
release-7     21d98a9  CTS        -13.8    -23      +14.5    n/a      n/a    n/a       `release-7.rst <release-7.rst>`_
release-7     21d98a9  final      +19.7    0        +11.3    0        0      7,362     `release-7.rst <release-7.rst>`_
release-7     21d98a9  ECO route  n/a      n/a      n/a      n/a      2      n/a       `release-7.rst <release-7.rst>`_
dev-8         6324de7  ECO route  n/a      n/a      n/a      n/a      0      n/a       `dev-8.rst <dev-8.rst>`_
dev-8         6324de7  ECO final  +17.2    0        +11.5    0        0      7,366     `dev-8.rst <dev-8.rst>`_
dev-8         6324de7  metal      +17.2    0        +11.6    0        0      7,366     `dev-8.rst <dev-8.rst>`_
============= ======== ========== ======== ======== ======== ======== ====== ========= ==============================

Hold at placement is not listed, since no hold repair runs before the clock tree. The DRC
figures of route-3 and route-4 are the router's counts after an early iteration of runs
that were stopped, not final counts. From route-5 on, timing is on routed parasitics, and
the signoff rows give the sign-off command's own figures, with the standard-cell area
that it measures (fill and taps excluded). The ECO rows are on the ECO's own budgets, and
the DRC figure of signoff-eco-1 is the routing check's count of corner spacing errors. The
DRC figures of eco-4 and eco-5 are the router's markers when it stopped, and that of eco-6
counts the checker's markers between an ECO net and another net after the last round. The
cts-hold row is a probe outside the build, with a second hold repair call on a copy of the
clock tree stage, and its hold figure is after detailed placement. The drc-seeds rows are
sign-off's drc check alone on the release-1 databases, with seven further draws of windows
for each revision. The views-hold rows write and check the hand-off views of the release-1
databases, with an early timing model for hold.

From place-4 on, the runs build release 1.1's base with spare cells. The commit of place-4,
cts-7 and the global route of route-7 is that of their scripts; the repaired and final
stages ran with the scripts of 7d62414, on the repaired route built before the spare
supply fix (`route-7 <route-7.rst>`_). The hold figure of the route-7 detailed row is the
flow's FF figure after the threshold swaps, and that of eco-7 the ECO's final report at FF.
The final rows of eco-7 and meco-1 are their sign-off runs (SIGNOFF OPEN and SIGNOFF FAIL),
and the meco-1 row above them its own final report.

The place-5 rows are a scratch run of placement, the clock tree and global routing with the
slew margin, from the scan-stitched database of the spare stage; their area is the design
area that the stages report, SRAMs included.

The release rows are sign-off's own figures in the clean builds of release 1.1 (release-2
built the base only). Their ECO and metal-only rows are the I/O ECO and metal-only
revisions' sign-off runs, on their own budgets; in release-3 both failed on one slew pin
of the ECO, and in release-4 the ECO passed and the metal-only revision failed on its
frozen M1 item alone. In release-6 all three passed with the release bars.
Release-7 builds release 1.2 on the RTL of 651b6ec; its CTS row is the flow's own report, and
its final row the base's sign-off (SIGNOFF FAIL on ``record`` alone, and SIGNOFF PASS when run
again after ``--record`` renewed the exceptions figures), and its ECO route row
the markers between an ECO net and another net after the fifth and last round.
Dev-8 builds the I/O ECO and metal-only revisions of release 1.2 on release-7's base, whose
synthesis the RTL of 6324de7 gives byte-identical; its rows are the ECO route's markers between
an ECO net and another net after the last of three rounds and the sign-off runs of the two
revisions.
