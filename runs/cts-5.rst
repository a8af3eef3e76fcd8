Run cts-5: clock tree without skew at the port registers
========================================================

``make build/dgu-c/4_cts.odb NUM_THREADS=3`` ran ``flow/cts.tcl`` on a placement rebuilt
from the committed scripts. The rebuilt ``2_scan.odb``, ``3_1_global.odb`` and
``3_place.odb`` are byte for byte those of place-3 (same MD5), so placement repeats
exactly. The tree is that of cts-4 without the clock buffers of the bitmap registers,
which put them about 54 ps after the mean arrival (see cts-4).

Figures in ps, placement estimates of every wire:

============================ =========== ===========
Point                        cts-4       cts-5
============================ =========== ===========
WNS SS after repair          +1.5        +1.5
hold FF after repair         +14.0       +14.0
clock skew SS                77.6        76.9
``sel_`` inputs              +118.9      +96.3
``sel_ready``                +174.0      +204.8
other budget paths           same        same
============================ =========== ===========

::

    SS clk max: 6255 pins, arrival 298.3 to 375.2 ps, skew 76.9 ps (ram_address_reg[75]/CLK to u_bank0.u_ram/clk)

The latest port register now arrives at about 361 ps late (``load_code_reg[5]``), about
40 ps after the mean midway, inside the 50 ps window. The latest pin of the tree is
again the clock pin of bank 0, whose buffer at the pin is fed over a long wire of its
leaf's input net.

The ``sel_`` inputs keep 96.3 ps, short of the 130 ps reserve by 33.7 ps. The ECO will
need to win that back on the input side, by sizing and buffering.
