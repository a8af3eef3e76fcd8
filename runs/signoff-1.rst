Run signoff-1: first whole sign-off of the routed base
======================================================

``signoff run`` with every check (``-j 8``) on the first final database of route-5, the
one written before the repair stage had its hold buffers. The configuration was
``signoff/dgu.toml`` with the database and GDS paths of that copy. It took 40 minutes.
The shift-mode SDC was edited while the run was going, so the exception and crossing
checks read a different file than the timing sessions had, and their failures below are
read against the file that the timing sessions used.

======================== ======= ===============================================================
Check                    Result  Figure or cause
======================== ======= ===============================================================
lock, design, size       pass    47,626 cells synthesized, 44,709 logic cells
bench, coverage          pass    lines 99.9%, branches 99.8%; throughput 1.0, latency 12
mutants                  pass    29 of 30 (96.7%), 20 of 20 in control logic
gatesim                  pass    22 of 22 runs on the synthesized and the final netlist
equiv, rtl               pass    20,852 compare points, one of them by 20,000 random cycles
structure, crossings     pass    182 crossings with their schemes
placement, macros, grid  pass    54,992 um2 core at 55.0%, 10 macros
routing                  pass    no marker, 454,491 um of wire, 606,953 vias
drc                      pass    no marker outside the stock rules (56 of 280 windows)
lvs                      pass    every pin on its net; SRAMs as black boxes
power                    pass    62.1 mW, of which 48.8 mW in the SRAMs
ir                       fail    VDD 3.94% (27.6 mV at bank 3), VSS 2.68% (18.8 mV at bank 4)
slack                    fail    setup +12.4 ps SS; hold -3.9 ps FF (mirror 1 chip enable);
                                 shift hold -136 ps SS from ``scan_en``
clocks                   pass    skew 49.5 ps, port registers within 26.5 ps of the mean
electrical, sdc          pass
constrained, exceptions  fail    see below
record                   error   no ``runs/signoff.csv`` yet
======================== ======= ===============================================================

Hold in shift mode
------------------

``scan_en`` carries two input delays in the shift SDC, one against each clock, because it
feeds the flops of both. The pairs that cross compare it with the other tree's latency,
and the reg_clk delay against the clk flops missed hold by up to 136 ps at SS (437
endpoints). Those crossed pairs now carry a bound of one shift period and no hold check.
An STA session on this database with the new file reads +9.95 ps of hold at SS and only
the mirror 1 chip enable below zero at FF. A first version that made the pairs false
paths removed their bound, which the crossing check rejects.

IR drop
-------

The whole grid sags, not only the SRAMs: the lowest standard cell stands at 678.0 mV
(3.1% down) near the north edge, 35 um from the nearest VDD bump row, and no node of the
net is above 695.5 mV. The M9 and M8 straps are 1.6 um wide at a 10.8 um pitch for each
rail, so the lateral path from a bump runs through thin top metal. The SRAMs draw
4.88 mW each in this run, because the limits add their 2 mW to what the SRAM's Liberty
already states (2.88 mW at this workload), against the 2 mW per SRAM of the target. Wider
M8 and M9 straps are the fix, and they need a new floorplan stage.
