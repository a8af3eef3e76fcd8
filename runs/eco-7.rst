Run eco-7: the I/O ECO on the base with spare cells
===================================================

The committed ECO scripts on the final database of route-7 (signoff-6), by ``make eco``
inside ``make -j3 signoff-eco checks-eco``, with 12 router threads.

``flow/eco.tcl`` moved the 77 ``dict_`` pins and 299 port cells (327 in release 1.0, whose
base had other repair buffers on these nets) and added 16 buffers on the lengthened nets
(15 in release 1.0). Legalization moved cells by 1.1 µm at most, as in release 1.0, so the
spare groups at the south channel mouths did not push the mirrored buffers away.

Rounds of the held-net route and its check
------------------------------------------

======= ========== ========= ===============================================
Round   Route      Memory    Markers: ECO net and another / ECO net alone
======= ========== ========= ===============================================
1       13.2 min   12.0 GB   31 / 5
2       8.2 min    11.2 GB   11 / 5
3       5.8 min    10.1 GB   1 / 5
4       2.5 min    6.2 GB    1 / 5
5       2.9 min    6.4 GB    0 / 5
======= ========== ========= ===============================================

Release 1.0 needed three rounds. Here one corner-spacing marker on M3 at a pin of
``net9509`` against the held ``ram_write_data[149]`` stayed through rounds 3 and 4, since
routing the ECO net again found the same pin access. ``flow/eco_route.tcl`` now routes the
other net of such a repeated marker again as well, unless it is a clock net, and round 5
left no marker between two nets::

    round 5: ram_write_data\[149\] routed again beside a repeated marker
    round 5: 440 markers in the checked area, 0 between an ECO net and another net, 5 on one ECO net alone

The first version of that change looked the net up by the checker's unescaped name and
found nothing, so round 4 routed ``net9509`` alone again. It was corrected while round 4
ran, and round 5 ran with the corrected script. In a clean build the repeated marker is
first seen in round 4, which then routes both nets, so a clean build may end a round
earlier than this one. A first run of this ECO, on the base before its final stage was
rebuilt, reached the same marker in rounds 3 and 4 and was stopped.

The ECO's final report gives setup +2.9 ps and hold +14.1 ps at SS, setup +151.4 ps and
hold +4.3 ps at FF, on the ECO budgets. The base kept these reserves on the port paths at
its own budgets (``flow/report_paths.tcl`` on signoff-6's database): ``sel_`` inputs
+123.8 ps, ``val_ready`` to outputs +156.0 ps, ``dict_`` inputs +196.0 ps (release 1.0:
+140.2, +158.5, +192.9).

Sign-off
--------

``signoff run signoff/dgu_eco.toml -j 4 --record``::

    SIGNOFF OPEN dgu_eco (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

Every check passed but electrical, whose seven slew pins are the base's and stand in
``signoff/pending``. Frozen (ports, logic, clock tree, outline against the base) passed,
and the change goal reads 0.54% (16 cells added, 299 moved, 0 resized). Setup +2.9 ps at SS,
hold +6.6 ps at FF and +16.6 ps at SS, on the ECO budgets; 58,567 placed cells, 473,374 µm
of wire, IR drop 1.01%, 62.8 mW. ``make check-eco``: arrival within 2.24 ps (SS) and
1.09 ps (FF) of the base, clock skew 63.1 ps at SS and 36.4 ps at FF, SLVT 18.9%. The scan
check of ``make check-eco`` did not finish: its sub-make began to rebuild the base from the
changed spare stage and was stopped (`meco-1 <meco-1.rst>`_). The ECO's views were written,
and ``make check-eco-views`` was not reached, since ``checks-eco`` stopped with that
sub-make.
