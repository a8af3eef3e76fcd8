Run eco-5: widened trunks shift every arrival early
===================================================

The ECO of eco-4 with the clock trunk segments widened on M4 and above only (996 shapes),
from the same global route. The routing stage converged and took 48 minutes and 33 GB::

    clock nets held: 891, shapes: 50923, widened for spacing: 996
    [INFO DRT-0199]   Number of violations = 3737.
    [INFO DRT-0199]   Number of violations = 1947.
    [INFO DRT-0199]   Number of violations = 1897.
    [INFO DRT-0199]   Number of violations = 568.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The clean-up route (``flow/eco_clean.tcl``) stopped in its first pass with 427 markers::

    [ERROR DRT-1231] Pin u_return_xbar.slot_value_reg\[1118\]/SE does not have access point

so this run has no final database and no sign-off run. The routed database before the
clean-up was extracted and checked for clock arrival at SS::

    SS: largest change 11.11 ps at u_return_xbar.slot_value_reg[441]/CLK, limit 5.0 ps, 4608 pins over it or unmatched

Every one of the 6,451 clock pins arrived earlier than in the base, by 7.2 ps on average.
The widened trunks pushed aside base wires that had run beside them, so the clock nets lost
coupling capacitance. The ``clk`` port net went from 6.03 fF of coupling to 1.07 fF, and the
826 clock nets whose names begin with ``clk`` or ``clknet`` lost 47.5 fF in all. In eco-3, without widening, they gained 23.4 fF,
most of it on the root nets of the column skid, the column window and the unpack skid
(1.7 to 2.8 fF each), which the new dictionary wires pass in the west third.

================================== ============ ============ ============
Figure                             base         eco-3        eco-5 route
================================== ============ ============ ============
clock net capacitance change       0            +23.4 fF     -47.5 fF
mean clock arrival change, SS      0            +1.6 ps      -7.2 ps
largest clock arrival change, SS   0            8.35 ps      11.11 ps
pins over 5 ps                     0            630          4,608
================================== ============ ============ ============

Neither holding the trunks alone nor widening them keeps the clock nets' surroundings as
they were. What was not tried: keeping the new wires off the layers of the trunks (M4 and
M5) in the incremental global route, so that the router has fewer markers and rips up
fewer neighbours, and holding the signal wires beside each trunk as well. The DRT-1231
stop calls for the remedy that the tool notes give, removing the wiring of the named pin's
net and routing again, which was not tried either.
