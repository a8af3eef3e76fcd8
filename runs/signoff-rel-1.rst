Run signoff-rel-1: the release bars on the signed-off databases
===============================================================

``signoff run signoff/dgu.toml --release`` on the base database of signoff-4 and
``signoff run signoff/dgu_eco.toml --release`` on the ECO database of eco-6, each with
``-j 6`` and beside other runs, at commit a2e7ea3. Both ended in SIGNOFF PASS, and the record
check compared every main figure with ``runs/signoff.csv``::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dgu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dgu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

These runs judge the databases that were built and signed off in earlier sessions and this
one. They are not the release run, which rebuilds both revisions from a clean clone of the
release commit with ``make signoff`` and has not been made.
