Run signoff-4: the base signs off
=================================

``signoff run signoff/dgu.toml -j 8 --record`` on the final database of route-6 after the
repair stage of this commit (slew and port path swaps), with the bench's power-on reset held
for five ``reg_clk`` cycles. It took 32 minutes and ended::

    SIGNOFF PASS dgu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote ``runs/signoff.csv`` and compared nothing in this run. The pending
list is empty.

================================= ============ ============ ==========================
Figure                            signoff-3    signoff-4    Limit or target
================================= ============ ============ ==========================
setup slack, SS                   +10.1 ps     +10.1 ps     >= 0
hold slack, FF                    +11.0 ps     +11.0 ps     >= 0
slew, worst pin                   327.7 ps     under 320    320 ps (Liberty)
IR drop VDD, VSS                  1.11%, 1.01% 1.11%, 1.01% 2%
clock skew, port skew             55.5, 30.8   55.5, 30.8   port skew 50 ps
power at TT                       62.3 mW      62.3 mW
gate-level simulation             11 of 22     22 of 22
cells placed (fill and taps out)  57,826       57,826
cell area                         7,248 µm²    7,248 µm²
wire                              460,169 µm   460,169 µm
bench cycles                      7,246        7,276
================================= ============ ============ ==========================

The bench runs 30 cycles longer because of the longer power-on reset. The surviving mutant
of ``dgu_sel_in`` is among the 30, and the run proves it equivalent.

The project's own checks on the same database:

=================================== ======================================================
Check                               Result
=================================== ======================================================
``make check-clock``                skew 68.5 ps SS, 43.9 ps FF (late arrivals), limit 80
``make check-vt``                   10,709 of 57,826 cells SLVT, 18.5%, limit 35%
``make check-scan``                 16 chains shifted for 481 cycles
``make check-x``                    control outputs known for 601 cycles (route-6, signoff-3 database)
``make check-floorplan``            50.0% at the start, 53.0% after placement
``flow/report_paths.tcl``           ``sel_`` inputs +140.2 ps, ``val_ready`` +158.5 ps, ``dict_`` inputs +192.9 ps
=================================== ======================================================

``make check-x`` and ``make check-floorplan`` were run on the signoff-3 database only. The
first is an RTL simulation and the second reads the placement, neither of which the repair
stage changes.
