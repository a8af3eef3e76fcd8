Run signoff-3: whole sign-off of route-6
========================================

``signoff run signoff/dgu.toml -j 8 --record`` on the final database of route-6, whose
repair stage then swapped only the ``sel_`` input paths. It took 31 minutes. 26 checks
passed, and two failed.

============ ======== ==========================================================
Check        Result   Figures
============ ======== ==========================================================
ir           pass     VDD 1.11% (7.8 mV), VSS 1.01% (7.0 mV), from the 28 points of each rail
slack        pass     setup +10.1 ps SS, hold +11.0 ps FF and +19.3 ps SS, both modes
clocks       pass     skew 55.5 ps, port skew 30.8 ps, clock slew 35.3 ps
power        pass     62.3 mW at TT on the workload test, 48.8 mW of it in the SRAMs
routing      pass     no marker, 460,169 µm of wire, 630,505 vias
drc, lvs     pass     no marker beyond the stock classes (71,539 of those)
coverage     pass     99.9% of lines, 99.8% of branches
mutants      pass     29 of 30, 20 of 20 in control logic
electrical   fail     10 pins over the 320 ps slew limit at SS (327.7 ps at worst), 2 at FF (320.3 ps)
gatesim      fail     every test on the final netlist with the third random start state
============ ======== ==========================================================

Slew
----

Two routed nets were over the Liberty limit. The QN of ``u_unpack.ext_offset_reg[16]``
drives nine loads over a long wire, and the buffer ``place5453`` (BUFx10) drives 61. Both
had been repaired on global-route estimates. ``flow/route_repair.tcl`` now swaps the
driver of every pin over 300 ps for its SLVT twin, which needs no new wire. On this
database the swap brought the first net under 300 ps and the second to 318.3 ps, under the
limit but with little room. A larger buffer there needs a new placement and route.

Gate-level simulation
---------------------

With the third random start state, every test on the final netlist failed in the first
20 cycles::

    ERROR cycle 20: reg_ack raised without a request

The synthesized netlist passed with the same states. The register side is reset through a
two-flop synchronizer with no asynchronous clear, so its flops keep their start state for
two ``reg_clk`` edges after ``reg_rst_n`` falls. The bench held ``reg_rst_n`` low for only
12 core cycles at power-on, about one and a half ``reg_clk`` cycles, while the interface
requires at least four cycles of the domain's clock. A start state with ``map_wait`` or
``snapshot_wait`` set and its done input high raises ``reg_ack`` at the first edge, before
the reset reaches it. That path was found by reading the RTL, and the simulation was not
traced to confirm it. Nor was it examined why only the final netlist drew such a state.
The bench now holds ``reg_rst_n`` for five ``reg_clk`` cycles at power-on, as its mid-test
register resets already did.
