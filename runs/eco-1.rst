Run eco-1: the first ECO route moves clock arrivals
===================================================

``make eco`` on the route-6 database, with the ``flow/eco.tcl`` of this run: the 77
``dict_`` pins placed on the west half of the south edge at their north x positions, the
327 port buffers behind them mirrored about the middle of the core, every other cell
locked, and an incremental global and detailed route on 12 threads. It took 86 minutes and
26.8 GB, 77 of them in detailed routing::

    dictionary ports moved: 77, port cells moved: 327
    [INFO DRT-0199]   Number of violations = 2543.
    [INFO DRT-0199]   Number of violations = 418.
    [INFO DRT-0199]   Number of violations = 368.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The router kept the base routing through its first three passes, in which only the changed
nets were routed, and from the fourth pass on it ripped up routed nets around the remaining
markers. Clock nets were among them. The clock arrival check then failed at SS::

    SS: largest change 6.78 ps at u_unpack.skid_record_reg[3]/CLK, limit 5.0 ps, 465 pins over it or unmatched

The check had first been run on the base against a copy of its own arrivals in which one
flop arrives 6 ps later (``make check-arrival-bad``), and rejected it as it must::

    SS: largest change 6.00 ps at beat_bits_reg[0]/CLK, limit 5.0 ps, 1 pins over it or unmatched

Of the 6,451 flop and SRAM clock pins, 1,892 moved by more than 2 ps and 465 by more than
5 ps, most of them in the unpack skid, the lane compare and the SRAM address registers.
Timing itself stayed positive.

================================== ============ ============
Figure (flow's own report)         base         eco-1
================================== ============ ============
setup slack, SS                    +10.1 ps     +1.6 ps
hold slack, FF                     +8.4 ps      +7.4 ps
router markers                     0            0
antenna violations                 0            0
clock pins moved by more than 5 ps 0            465
================================== ============ ============

Fix: before detailed routing, each of the 891 clock nets is turned into a special net whose
shapes are those of its routing, so that the router keeps it as it is, and its routing is
detached and attached again after the route (`eco-2 <eco-2.rst>`_). The FF corner of the
arrival check and the sign-off run were not run on eco-1.
