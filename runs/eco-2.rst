Run eco-2: clock nets held in the database session
==================================================

The ECO of eco-1 with every clock net held as a special net during detailed routing, in the
same OpenROAD session that had read the base database. Two attempts were made.

The first stopped as the router read its guides, since the guides that global routing had
left on the held nets no longer met any routable pin::

    [ERROR DRT-0218] Guide is not connected to design for net clknet_u_mirror1_u_ram

With the guides of the held nets cleared, the router ran and converged in five passes,
quicker than in eco-1 because the clock nets were out of its work::

    [INFO DRT-0199]   Number of violations = 2209.
    [INFO DRT-0199]   Number of violations = 195.
    [INFO DRT-0199]   Number of violations = 140.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

It then crashed while writing pin access back into the database, and the routing was lost::

    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

The base database carries the pin access of its own route, and the held nets' pins had none
from this one. Fix: the ECO is split. ``flow/eco.tcl`` moves the pins and buffers, runs the
incremental global route and writes the design as DEF with the router's guides, and
``flow/eco_route.tcl`` reads that DEF into a fresh session, holds the clock nets, routes,
puts the clock routing back and fills (eco-3).
