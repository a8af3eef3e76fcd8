Run eco-6: every unchanged net held, clock neighbour tracks closed
==================================================================

The second approach to the clock arrival of the ECO. In eco-3 and eco-5 only the clock nets
were held, so the router was free to move every signal wire, and the surroundings of the
clock nets changed either way. Here ``flow/eco_route.tcl`` holds every net that the ECO did
not change as special wiring and routes only the 419 nets that ``flow/eco.tcl`` left
without wiring (the ``dict_`` port nets, the nets of the 327 mirrored port buffers and the 15
repair buffers). Before the route, the two tracks on either side of each clock segment on
M2 and above are obstructed on its own layer, except within 1 µm of a cell or pin of an ECO
net, so that new wires run three tracks from a clock wire or more. The global route of eco-4
was reused, since ``flow/eco.tcl`` and its inputs are unchanged (same digest).

The router sees no corner spacing against special wiring, so ``flow/eco_check.tcl`` runs
the router's own checker, with every net regular again, on 20 µm tiles over the new wiring.
An ECO net in a marker with another net is routed again in the next round, with the spots
marked against held nets obstructed. Markers on one net alone are listed and left, because
the checker gives hundreds of them on the base's own nets (end-of-line and jog spacing
between a net's own vias) where the router counts none and sign-off passes. The clean-up
route of the earlier runs, which released the clock nets again, is gone::

    round 1: 419 ECO nets to route
    nets held: 57926, shapes: 1128888
    clock neighbour obstructions: 20910, left out beside ECO pins: 727
    round 1: 509 markers in the checked area, 27 between an ECO net and another net, 5 on one ECO net alone
    round 2: 485 markers in the checked area, 3 between an ECO net and another net, 5 on one ECO net alone
    round 3: 482 markers in the checked area, 0 between an ECO net and another net, 5 on one ECO net alone

===== ============ ====================== ============== ===========================
Round ECO nets     router violations      route          markers, two nets / one net
===== ============ ====================== ============== ===========================
1     419          953, 12, 0             12.8 min 12 GB 27 / 5
2     14           237, 19, 1, 0          10.8 min 11 GB 3 / 5
3     3            49, 4, 0               4.5 min 8 GB   0 / 5
===== ============ ====================== ============== ===========================

Each check took about 6 minutes and 4.4 GB. The five one-net markers are a 75 nm M4 jog of
``net9012`` between its V3 and V4 cuts. The first attempt at the checker ran on the box of
all new wiring (66 by 195 µm) and was stopped at 33.8 GB, so it now runs on tiles. Two
rounds of an earlier version of the marker rule were stopped as well: closing a spot that
lay on a pin of a net being routed shorted that net to the obstruction, and it did not
converge in 60 iterations. Spots between two nets routed in the same round, and spots on
their pins, are now left to the router.

Round 1 ran from make. The later rounds ran by hand with the same commands as the rule of
``flow/eco.mk``, after the marker rule had been revised, and the third round's database was
given to make as ``5_eco_route.odb``, from which make ran the fill and final stages. The
round 1 path of the script did not change in the revision. Afterwards the committed rule ran
whole, from ``flow/eco.tcl`` on, in an empty ECO folder (``make ECO_DIR=build/dgu-eco-r``,
about 50 minutes beside other runs). It took three rounds with the same marker counts, and its
round, routed and final databases, DEF and netlist are equal to these (MD5), and its SPEF
but for the date. Only ``5_eco_grt.odb`` differs, while the DEF and guides that the route
reads from it are equal.

Results on the final database (fill, extraction, ``flow/eco_final.tcl``)::

    ECO final slow: setup wns 6.5 tns 0.0, hold wns 15.0 tns 0.0
    ECO final fast: setup wns 155.8 tns 0.0, hold wns 8.5 tns 0.0
    SS: largest change 1.21 ps at ram_write_data_reg[3]/CLK, limit 5.0 ps, 0 pins over it or unmatched
    FF: largest change 0.60 ps at ram_write_data_reg[3]/CLK, limit 5.0 ps, 0 pins over it or unmatched

``flow/clock_caps.py`` compares the 891 clock nets of the two extractions. The largest change
of one net is +0.505 fF (``clknet_1_0__leaf_clk``, +0.763 fF of coupling), and the clock
nets gain 5.27 fF in all, 1.59 fF of it coupling. What is left is mostly the new wires three
tracks away and crossings on the layers above and below, which the obstructions do not
cover. ``report_check_types`` finds no slew, capacitance or fanout violator, and
``check_antennas`` none.

================================== ============ ============ ============
Figure                             eco-3        eco-5 route  eco-6
================================== ============ ============ ============
clock net capacitance change       +23.4 fF     -47.5 fF     +5.27 fF
largest change on one clock net    +1.43 fF     n/a          +0.505 fF
largest clock arrival change, SS   8.35 ps      11.11 ps     1.21 ps
largest clock arrival change, FF   n/a          n/a          0.60 ps
pins over 5 ps                     630          4,608        0
setup WNS, SS, ECO budgets         +4.8 ps      n/a          +6.5 ps
hold WNS, FF                       +8.0 ps      n/a          +8.5 ps
================================== ============ ============ ============

The eco-3 figure for one net is the root of the unpack skid clock, the only net whose
change was written down then. The sign-off run on this database is signoff-eco-2.
