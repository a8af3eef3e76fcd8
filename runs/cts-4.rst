Run cts-4: clock tree with scan reordering and SRAM clock buffers at the pins
============================================================================

``make route NUM_THREADS=12 ROUTE_THREADS=12`` ran ``flow/cts.tcl`` on the placement of
place-3 (RTL of commit 192f26c) in 10.4 minutes. Three changes followed from cts-3.

Hold buffers
------------

cts-3 inserted 7,813 hold buffers. Tracing each buffer chain to its load showed where
they went:

================== ========= =========
Load               cts-3     cts-4
================== ========= =========
scan input (SI)    5,595     1,135
other logic        1,609     1,752
flop data (D)      313       318
SRAM inputs        294       358
scan enable (SE)   2         3
total              7,813     3,566
================== ========= =========

The chains had been stitched by location before the tree existed, and 5,040 of the 6,434
shift paths ran between flops on different clock leaves. At FF a shift path from QN to SI
holds about 20 ps with the 8 ps uncertainty, so any skew between neighbours and the 15 ps
repair margin gave nearly every one a buffer. The tree step now reorders each chain so
that the flops of one leaf net follow each other, with the first and last flops kept in
place, which left 1,097 paths between leaves::

    scan shift paths between clock leaves: 5040 before reordering, 1097 after

Chain lengths and ports are unchanged. The order after the tree is written to
``4_cts_scan_chains.txt``, which the scan shift check reads.

SRAM clock
----------

In cts-3 each SRAM's clock buffer stood beside the nearest leaf buffer, 6 to 47 µm from
the SRAM, and the long wire made the SRAMs the last pins of the tree. The buffer is now
placed 4 µm outside the macro edge at the clock pin, driven from the same net as before.

The bitmap inputs
-----------------

Ten registers that capture ``sel_`` inputs with less than 140 ps of slack, and that keep at
least 50 ps on the paths that they launch, got a BUFx4 on their clock pin, one buffer for
each leaf net. Two were left alone, since their own paths hold under 50 ps::

    beat_bits_reg\[6\] keeps its clock: 113.9 ps in, 49.9 ps out
    u_sel_in.count_reg\[1\] keeps its clock: 125.9 ps in, 46.1 ps out

Results
-------

Figures in ps, placement estimates of every wire:

============================ =========== ===========
Point                        cts-3       cts-4
============================ =========== ===========
WNS SS after repair          +1.7        +1.5
hold SS after repair         +26.6       +27.5
hold FF after repair         +14.6       +14.0
clock skew SS (flops, SRAMs) 82.1        77.6
clock skew FF                60.3        47.5
``sel_`` inputs              +110.6      +118.9
``col_`` inputs              +127.2      +127.2
``dict_`` inputs             +199.9      +199.9
``val_ready`` to outputs     +153.8      +153.8
``val_`` outputs             +308.6      +307.2
arbiter loop                 +268.4      +266.3
grant to SRAM inputs         +153.4      +148.8
SRAM read                    +303.3      +308.6
funnel                       +95.2       +95.2
SRAM input hold FF           +15.2       +14.0
cells                        57,714      53,475
SLVT share                   18.4%       19.5%
============================ =========== ===========

::

    SS clk max: 6255 pins, arrival 298.3 to 375.9 ps, skew 77.6 ps (ram_address_reg[75]/CLK to beat_bits_reg[18]/CLK)
    FF clk max: 6255 pins, arrival 174.7 to 222.2 ps, skew 47.5 ps (ram_address_reg[75]/CLK to beat_bits_reg[19]/CLK)

The latest pin at both corners is now one of the delayed bitmap registers, so the useful
skew is bounded by the 80 ps target and has 2.4 ps left at SS. The ``sel_`` inputs keep
118.9 ps, still short of the 130 ps reserve, set by ``beat_bits_reg[6]``, whose own path
to the compaction stage has no time to give.

The port registers break the sign-off window
--------------------------------------------

Sign-off holds every register on a port path to the mean clock arrival within 5% of the
period (50 ps at 1.0 GHz), at every corner. The mean that ``at_mean_arrival`` uses is
303.9 ps at SS, midway between early and late arrivals. The delayed bitmap registers reach
376 ps late, about 358 ps midway, so they stand about 54 ps after the mean and would fail
that check. The buffers on their clock pins are therefore taken out again in cts-5, and the
``sel_`` reserve is left to the ECO's own repair.

The routing run on this tree (route-4) was stopped in its fourth detailed-routing
iteration to free the machine for cts-5. Its counts were 22,456 markers after iteration 0,
5,107 after iteration 1 and 4,119 after iteration 2.

Not checked: skew, hold and budgets on routed parasitics.
