Run eco-3: routed from DEF with the clock nets held
===================================================

The ECO in two sessions: ``flow/eco.tcl`` (pins, buffers, incremental global route, 2
minutes) and ``flow/eco_route.tcl`` (the design read from DEF with the router's guides, the
891 clock nets held as special wiring, detailed route, clock routing put back, fill, 30
minutes and 23.8 GB). The router converged as in eco-2 and did not crash::

    clock nets held: 891, shapes: 50923
    [INFO DRT-0199]   Number of violations = 2209.
    [INFO DRT-0199]   Number of violations = 188.
    [INFO DRT-0199]   Number of violations = 140.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The clock routing came back unchanged (the root net of the unpack skid clock has the same
45 resistors and 2,043.9 ohm in both extractions), but the clock arrival check still failed,
by more at SS than in eco-1::

    SS: largest change 8.35 ps at u_unpack.skid_record_reg[61]/CLK, limit 5.0 ps, 630 pins over it or unmatched

The change is coupling. On that root net the coupling capacitance rose from 1.95 fF to
3.94 fF and the total from 8.36 fF to 9.79 fF. The root and trunk nets carry the tree's
double spacing rule (36 nm on M2 and M3, 48 on M4 and M5, 64 on M6 and M7), which the
router applies to regular nets only, so the new dictionary wires were routed at the minimum
spacing beside the held trunks.

The sign-off run on this database (signoff-eco-1) also failed the slew check at 18 pins.
The input buffer of ``dict_valid`` had followed its pin to the south edge while its 13 loads
stayed in the north of the west third, so a BUFx2 drove 180 µm::

    _82824_/C    0.320000    0.536627   -0.216627 (VIOLATED)

``signoff run signoff/dgu_eco.toml -j 8 --record`` on this database (signoff-eco-1, 35
minutes) ended::

    SIGNOFF FAIL dgu_eco (not signed off): 26 passed; failed: routing, drc, electrical; not applicable: antenna, rebuilt, levels, faults, record

Timing, frozen (ports, logic, clock tree, outline), equivalence, gate-level simulation, IR
drop, LVS and the ECO's goal passed. The routing check found 28 corner spacing errors on M3,
each between a new wire and a held clock wire, and the DRC deck 9 of the same kind in the
windows that it ran::

    fail rules/Corner_Spacing/M3: 28 ... _00049_ and clknet_leaf_18_clk_regs at 70.839 152.395 um
    fail rule/M3.S.6: 9 of 'Min. corner-to-corner spacing between two M3 : 20nm'

The router keeps its corner spacing rule to regular wiring only. The figures that this run
recorded in ``runs/signoff.csv`` were taken out again, since the database is not the final
one.

================================== ============ ============
Figure                             base         eco-3
================================== ============ ============
setup slack, SS (flow)             +10.1 ps     +4.8 ps
hold slack, FF (flow)              +8.4 ps      +8.0 ps
router markers                     0            0
largest clock arrival change, SS   0            8.35 ps
worst slew (sign-off)              under 320 ps 536.6 ps
================================== ============ ============

Fixes (eco-4 and eco-5): the segments of the clock nets with the double spacing rule are widened by the
extra spacing across their run, on M2 and above and wherever that touches no other clock
net, so that the router keeps the base's distance from them. After the buffers are moved,
``repair_design`` runs with every other net dont_touch, so that only the nets of the moved
cells are buffered or resized. A last detailed route with every net regular again
(``flow/eco_clean.tcl``) mends the corner spacing.
