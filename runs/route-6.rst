Run route-6: denser power grid and a wider hold margin at global route
======================================================================

``make final NUM_THREADS=8`` (``ROUTE_THREADS=12``) rebuilt the block from synthesis on the
RTL of commit 192f26c with two flow changes, and the whole sign-off then ran on its final
database (run signoff-3). The repair stage after routing was then changed and run again on
the same routed database, for run signoff-4. Synthesis took 3 minutes, placement 12, the
clock tree 8, routing 170 (125 of them in detailed routing, 27 GB at the peak) and the
repair and final stages 4.

Power grid
----------

Run signoff-1 read 3.94% of drop on VDD and 2.68% on VSS, against 2%. The SRAMs draw 49 of
the 62 mW, in rows along the north and south edges, and the north row lies up to 35 µm from
the nearest VDD bump row. M6 and M7 carried under 4% of the signal tracks at global route,
so their strap pitch was halved from 10.8 to 5.4 µm, which also doubles the vias into the
M5 straps over each SRAM. M8 and M9 carry no signal and went from 1.6 µm straps at
10.8 µm to 1.8 µm straps at 6.0 µm, with at least the 1.0 µm spacing that wide metal needs
there. Each bump now lands on two or three straps of its rail instead of one or two.

Both grids were analysed with OpenROAD's ``analyze_power_grid`` on the placement of this
run, with the kit's sheet and via resistances, each SRAM at 4.88 mW, 13.3 mW of logic
spread by cell area and the feed points of each grid. The old grid read the same figures
as signoff-1, which made the estimate a fair guide for the new one:

============ ============ ============ ==================
Rail         old grid     new grid     signoff-3
============ ============ ============ ==================
VDD          3.94%        0.86%        1.11%
VSS          2.67%        1.00%        1.01%
============ ============ ============ ==================

Global routing kept no overflow. The grid takes 23% of the M6 and M7 tracks, against about
4% that the signals use::

    M6              491479         20325            4.14%             0 /  0 /  0
    M7              442209         16176            3.66%             0 /  0 /  0

Hold at the SRAM inputs
-----------------------

The tree is that of cts-5 (skew 76.5 ps at SS by ``flow/report_clock.tcl``), and its hold
repair at FF stopped after 376 buffers with the SRAM address pins of mirror 1 at -23.3 ps::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    cts after repair fast: setup wns 242.4 tns 0.0, hold wns -23.3 tns -381.3

The repair after global routing, now with a 20 ps margin in place of 10, since the routed
FF hold of route-5 came out 14 ps under its estimate, closed them with 159 buffers::

    global route after repair slow: setup wns 2.0 tns 0.0, hold wns 37.6 tns 0.0
    global route after repair fast: setup wns 233.8 tns 0.0, hold wns 18.2 tns 0.0

Taking each SRAM clock from the net of the nearest leaf that feeds clock gates was also
tried on this placement. It left no hold miss after the tree, but with 2,876 hold buffers,
and the SRAMs then arrived first, 102.7 ps ahead of the latest flop at SS, over the 80 ps
skew target. That change was dropped.

Detailed routing
----------------

============ ========== ========
Iteration    Markers    Minutes
============ ========== ========
0            22,795     30.5
1            5,202      42.3
2            4,178      28.2
3            176        19.9
4            5          4.3
5            0          0.1
============ ========== ========

460,169 µm of wire and 630,505 vias. Each iteration took longer than in route-5, which the
added supply vias on M5 to M7 may account for. That was not measured.

Routed timing
-------------

``flow/route_repair.tcl`` read the routed SPEF at both corners. No threshold swap was needed
for setup. The drivers of the two nets that signoff-3 found over the slew limit were then
swapped for SLVT, and so were the LVT cells on the ``sel_`` and ``val_`` port paths with less
than 145 ps (90 cells), to keep the 130 ps that the base holds for the ECO. Flops and clock
gates keep their threshold::

    routed slow: setup wns 10.1 tns 0.0, hold wns 15.1 tns 0.0
    routed fast: setup wns 241.4 tns 0.0, hold wns 8.4 tns 0.0
    drivers of pins over 300 ps swapped to SLVT: 2
    port path cells swapped to SLVT: 90
    after port path swaps fast: setup wns 255.9 tns 0.0, hold wns 8.4 tns 0.0

A first version of the stage swapped only the ``sel_`` input paths (77 cells). Its final
database is the one of signoff-3, and the ``val_ready`` paths kept 126.5 ps there.
