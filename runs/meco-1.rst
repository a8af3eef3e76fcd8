Run meco-1: the metal-only change of RETRIES on the I/O ECO revision
====================================================================

``make meco`` on the final database of eco-7, with the patched synthesis of
``eco/retries_conflict_cycles.patch`` (47,598 cells) and 12 router threads.

Patch
-----

``flow/meco_patch.py`` compared the ECO revision's netlist with the patched synthesis on
4,096 random patterns: 7,819 compare points in both, 90 registers in the ECO revision only
(the 84 spare flops, ``ev_retries_reg[3:1]`` and ``u_counters.increment_reg[15:13]``, the
counter's copies of those bits). Three of the latter are read by compared logic, and 13
points differed before the cut: ``ev_retries_reg[0]`` and ``u_counters.count_low_reg[33]``
to ``[44]``, the low half of the RETRIES counter.

The cut is narrow in two places. The seven adder pins that read
``u_counters.increment_reg[15:13]`` (through QN, so tied high) go to the tie-high cell of
spare group 21, which leaves the adder in place. The new lowest increment is the OR of the
eight ``u_arbiter.retry_lanes`` bits, built from seven spare gates in groups 20, 21 and 27
beside the arbiter, into the AND3 in front of ``ev_retries_reg[0]``, whose reset input
stays as it is. The cut is at the AND3 and not at the flop's D pin, because every copy of
the reset net there has wiring on M6 or above, which the change may not touch. The script
then compared the patched netlist again and found no difference::

    cells added, moved, resized or removed: 0
    spare gates used: 7, nets to route: 25
    PASS: no difference

Spare cells used (``build/dgu-meco/reports/meco_connections.txt``):

=================== ===================== ==========================================
Cell                Master                Use
=================== ===================== ==========================================
``spare_21_or2``    OR2x2 (LVT)           two lane bits
``spare_20_or2``    OR2x2 (LVT)           two lane bits
``spare_21_nor2``   NOR2x1 (LVT)          NOR of the two OR2s
``spare_21_nand2``  NAND2x1 (LVT)         two lane bits          
``spare_21_nand2s`` NAND2x1 (SLVT)        two lane bits          
``spare_21_nor2s``  NOR2x1 (SLVT)         NOR of the two NAND2s
``spare_27_nand2``  NAND2x1 (LVT)         OR of all eight, to the AND3
``spare_21_tiehi``  TIEHIx1               the seven adder pins and the AND3's B pin
=================== ===================== ==========================================

Route
-----

One round routed the 25 changed nets on M2 to M5 with every other net held, and the
router's checker found no marker on them (123 markers in the checked area, none on a
changed net). Three nets that crossed a new pin were routed again whole, among them the
gated clock net ``clknet_4_4_0_u_arbiter.active_clock``; the arrival check below measures
what that did.

========== ======== ======== ================ ==============
Layer      Removed  Added    Wire removed µm  Wire added µm
========== ======== ======== ================ ==============
V1         59       65
M2         153      154      45.7             38.1
V2         135      159
M3         90       159      45.0             106.7
V3         0        91
M4         0        64                        103.1
V4         0        14
M5         0        7                         23.1
others     0        0        0                0
========== ======== ======== ================ ==============

The masks that changed are V1, M2, V2, M3, V3, M4, V4 and M5; M1, V0 and V5 to M9 are
unchanged, and no cell was added, removed, moved or resized (``flow/meco_layers.py``).

Timing of the changed nets, worst path through each, from ``meco_final.tcl``: setup at SS
+487.0 ps at worst (``_00315_``), hold at SS +38.6 ps and at FF +14.0 ps (``_00069_``),
setup at FF +705.0 ps. The whole design stays at the ECO revision's figures: setup +2.9 ps
and hold +14.1 ps at SS, hold +4.3 ps at FF.

Stage times: derive 34 s, patch 53 s, compare 31 s, route 260 s (5.9 GB), check 120 s,
final 185 s, GDS 24 s, so about 12 minutes in all.

Change count
------------

``flow/meco_changes.py`` against the base: the I/O ECO added 16 cells and moved 309
(sign-off's frozen check of the I/O ECO counts 299 moved; the difference was not traced), and
the metal-only change rewired 16 cells, 8 of them spare cells put to use, for 333 cells or
0.57% of the 58,561 placed cells (goal 4%).

Own checks
----------

``make checks-meco`` (beside the sign-off run below):

- ``make check-meco``: every one of the 6,535 flop and SRAM clock pins within 2.24 ps of
  the base at SS and 1.09 ps at FF (limit 5 ps), against the base and not the I/O ECO
  revision; the I/O ECO revision alone gives the same figures to 0.01 ps, so the rerouted
  gated clock net moved no arrival by a measurable amount. Clock net capacitance against
  the base: +7.435 fF over 915 clock nets, the largest +1.240 fF on
  ``clknet_0_u_arbiter.gate_row[0].u_data_gate.gated_clk``; that of
  ``clknet_4_4_0_u_arbiter.active_clock`` fell by 0.289 fF. Skew at SS 63.1 ps, SLVT
  18.9%.
- The scan check did not run. Its sub-make, called without the ``-o`` options that kept
  this session's base databases, saw the changed ``flow/spares.tcl`` and began to rebuild
  the base from the spare stage (it rewrote ``3_1_spares`` to ``4_cts`` and the chain report
  in the build folder) and was stopped in the routing stage. The final databases of the
  base, the I/O ECO and this revision were not touched. The same holds for the I/O ECO's
  scan check. The views of this revision and their check were not run either.

Sign-off
--------

``signoff run signoff/dgu_meco.toml -j 7 --record``, from ``make -j3 signoff-meco
checks-meco``::

    SIGNOFF FAIL dgu_meco (not signed off): 26 passed; failed: rtl, frozen; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

Equivalence with the patched synthesis, gate simulation of the patched bench on the final
netlist (22 of 22), bench, mutants and coverage of the patched RTL, slack at the ECO budgets,
LVS, DRC, routing, grid, IR and the change goal pass. Two checks fail.

The rtl check matched few registers of the patched RTL with the netlist::

    fail registers: 777 of 2100 registers' next states differ from the RTL: u_compact.tail_rows, chunk_id, cmp_chunk_id, cmp_empty_chunk, cmp_first and 772 more
    note: 4529 registers of the RTL have no partner: u_counters.count_low[46], ...
    note: 4462 registers of the final netlist have no partner: beat_bits_reg[0], ...

The same netlist structure passes rtl against the frozen RTL in the base and I/O ECO runs,
and the differing registers lie far from the change (``chunk_id``, ``sel_ready``), so the
matching rather than the function looks wrong, but the cause was not found. The item
stands in ``signoff/pending``.

The frozen check fails on M1::

    fail layer/M1: 26 changes: _00069_ (VIA12 gone from 74.529 132.111), _00314_ (VIA12 new at 78.597 121.887), ...

Every V1 via that lands on or leaves a cell pin counts as an M1 change, because a VIA12
carries its M1 enclosure. A change on spare cells, whose pins are on M1, can't avoid new V1
vias, so the frozen table's M1 entry and the change's use of V1 meet here. Whether the new
enclosures lie inside the M1 pin shapes, so that the merged M1 shapes stay the same, was not
checked. The item stands in ``signoff/pending``.

The change is in the layout
---------------------------

The unchanged bench of ``tb/`` and ``model/`` was run once on this revision's final netlist,
by sign-off's gate simulation in a configuration that differs from ``signoff/dgu_eco.toml``
only in naming this revision's database (kept in the build folder, not committed)::

    signoff run build/scratch/dgu_meco_unpatched.toml --only gatesim -j 2

It passed on the synthesized netlist of the frozen RTL and failed on the final netlist, in
the two tests that check RETRIES exactly, from every start state, as it must::

    fail final/test=conflicts,seed=3: ... ERROR cycle 3738: mirror map 00: RETRIES expected 719, seen 208
    fail final/test=core_reset,seed=7: ... ERROR cycle 6426: after a short core reset: RETRIES expected 768, seen 192

The seen counts are those that the patched model gives for the same runs (208 and 192, by
the patched bench against the patched RTL in ``make meco-bench``).
