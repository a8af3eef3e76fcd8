Run signoff-5: the base against the outline goal
================================================

``signoff run signoff/dgu.toml -j 8 --record`` on the signed-off database of signoff-4
(route-6, flow of commit 4aaad20), after the limits gained the outline of RTL freeze as a
goal (``die_area_um2`` at most 26,607 µm²). It took 32 minutes and ended::

    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS dgu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goal reads ``26606 (at most 26607)``. The die is 133.164 by 199.800 µm. Every other
figure equals that of signoff-4, and ``runs/signoff.csv`` was written again with the same
16 values.
