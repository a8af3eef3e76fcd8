Run signoff-6: the base with spare cells
========================================

``signoff run signoff/dgu.toml -j 4 --record`` on the final database of route-7 (the
final stage of commit 7d62414, which connects the spare cells' supplies), started by
``make -j3 signoff-base checks-base signoff-eco checks-eco SIGNOFF_FLAGS=--record``::

    SIGNOFF OPEN dgu (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but electrical, whose seven slew pins stand in ``signoff/pending``
(`route-7 <route-7.rst>`_)::

    fail slew/func/SS: 7 pins over; worst _53288_/A 0.3248 ns (at most 0.32), _53286_/A2 0.3246 ns (at most 0.32)

A first run on the database before the final stage connected the spare supplies failed
grid (1,260 spare supply pins on no net) and ir (the spares' current could not be counted)
as well, and passed the rest.

=========================== ============= =============
Figure                      release 1.0   signoff-6
=========================== ============= =============
setup slack, SS             +10.1 ps      +5.2 ps
hold slack, FF              +11.0 ps      +6.6 ps
hold slack, SS              +19.3 ps      +16.1 ps
shift mode setup, SS        +416.6 ps     +417.0 ps
placed cells                57,826        58,551
cell area                   7,248 µm²     7,334 µm²
utilization                 56.2%         56.6%
wire                        460,169 µm    464,830 µm
clock skew (sign-off)       55.5 ps       57.1 ps
port registers from mean    30.8 ps       34.0 ps
static IR drop              1.11%         1.01%
power at the workload, TT   62.3 mW       62.7 mW
DRC stock markers (56 win.) 71,539        71,702
=========================== ============= =============

The synthesized netlist is that of release 1.0 (47,626 cells), and the 714 spare cells are
1.22% of the placed cells. Sign-off's notes are those of release 1.0: equivalence with
``scan_en`` at 0, one compare point of ``rtl`` (``cmp_lane_reg[11]``) on 20,000 random
cycles, DRC on 56 of 280 windows with 71,702 markers in 15 stock rules not judged, 10
mutants set aside by the mutation check's rule, power and IR drop on the SRAM's typical
view, which makes them estimates.

The project's own checks on the same database, from the same make command, all passed:
four-state reset (601 cycles), floorplan (50.0% at floorplan, 53.2% placed), scan (16
chains shifted for 486 cycles on the final netlist, the 84 spare flops included), SLVT
(11,067 of 58,551 cells, 18.9%), clock skew at SS (63.2 ps over 6,335 ``clk`` pins, late
arrivals; ``reg_clk`` 5.2 ps) and the view check of the late and early models (983 ports
in functional mode and 984 in shift mode within 3 ps, at SS and FF).
