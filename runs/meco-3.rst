Run meco-3: the metal-only revision of release 1.1 (release-4's build)
======================================================================

The metal-only revision ``dgu_meco`` as ``make -k -j3 signoff SIGNOFF_FLAGS=--release``
built it from a clean clone of 621c8ce (run release-4), on the I/O ECO revision's final
database of the same build. A development build of the same scripts on release-3's base
(the build whose figures ``runs/signoff.csv`` holds) gave the same spares, nets, wire and
slack. The figures below are from release-4's reports in ``build/dgu-meco/reports`` and its
log.

The change
----------

RETRIES adds 1 in each arbitration cycle in which at least one pending lane was not served,
in place of the number of lanes not served (``eco/retries_conflict_cycles.patch``, applied
by make to a copy of ``rtl/``, ``model/`` and ``tb/``). ``flow/meco_patch.py`` compares the
synthesis of the patched RTL with the I/O ECO revision's netlist, register by register
(7,819 compare points in both, 4,096 patterns), and cuts where they differ:

- 13 points differ before the cut: ``ev_retries_reg[0]`` and twelve bits of the counter
  block's ``count_low_reg`` (bits 33 to 44), which follow from it.
- Six registers that the new synthesis drops are held at 0: the data pins of
  ``ev_retries_reg[1]`` to ``[3]`` are tied to the tie-low net of spare group 21, and
  ``u_counters.increment_reg[13]`` to ``[15]`` then hold 0 from them (the cut at the
  registers of meco-2, [meco-2](meco-2.rst)).
- ``ev_retries_reg[0]``'s next state is cut at ``_83555_/A`` (an AND3 whose pin B is tied
  high by the spare tie-high cell of group 21, so that the reset term of the old cone
  stays out). The new function is the cone of the new synthesis, three gates over eight
  leaves (the ``retry_lanes`` registers of the eight lanes), built from seven spare gates.

After the cut, sign-off's ``equiv`` of ``dgu_meco`` against the patched synthesis and its
``rtl`` against the patched RTL pass (release-4).

Spares used and where
---------------------

Locations are the cells' lower-left corners in um; the register that the change feeds,
``ev_retries_reg[0]``, is at (72.8, 126.6), and its gate ``_83555_`` at (72.8, 126.4).

=================== ===================== =================
Spare cell          Cell                  Location
=================== ===================== =================
``spare_21_or2``    OR2x2_ASAP7_75t_L     (77.9, 121.5)
``spare_20_or2``    OR2x2_ASAP7_75t_L     (56.0, 121.5)
``spare_21_nor2``   NOR2x1_ASAP7_75t_L    (75.2, 121.8)
``spare_21_nand2``  NAND2x1_ASAP7_75t_L   (74.8, 121.8)
``spare_21_nand2s`` NAND2x1_ASAP7_75t_SL  (78.6, 121.8)
``spare_21_nor2s``  NOR2x1_ASAP7_75t_SL   (78.9, 121.8)
``spare_27_nand2``  NAND2x1_ASAP7_75t_L   (74.8, 144.2)
``spare_21_tiehi``  TIEHIx1_ASAP7_75t_L   (74.7, 121.5)
=================== ===================== =================

Seven spare gates and a tie-high cell of groups 20, 21 and 27, 86.1 um of distance from the
cut in all. No cell is added, removed, moved or resized (``flow/meco_layers.py``: 392,219
cells in the start, 0 added, 0 removed, 0 moved or resized).

Nets changed
------------

23 nets were routed (the new and reconnected nets, and four nets that a new pin crosses and
that are routed again: ``_00358_``, ``_41977_``, ``scan_spare_21_flop0`` and the clock net
``clknet_4_4_0_u_arbiter.active_clock``). The first route round left no router violation,
and the marker check found 5 corner-spacing markers on changed nets; the second round
routed those 5 nets again with 79 neighbours held as fixed wiring, and left 0. 28 nets have
changed wiring in the final DEF.

Masks changed and wire added
----------------------------

From ``flow/meco_layers.py`` (DEF of the I/O ECO revision against the final DEF):

===== ============= ============= =============== ===============
Layer Shapes added  removed       Wire added um   Wire removed um
===== ============= ============= =============== ===============
M1    0             0             0               0
V1    78            75
M2    162           154           30.5            36.8
V2    171           128
M3    166           81            82.3            41.5
V3    92            0
M4    65            0             104.7           0
V4    18            0
M5    9             0             48.9            0
V5-M9 0             0             0               0
===== ============= ============= =============== ===============

Masks changed: V1, M2, V2, M3, V3, M4, V4, M5; 188.0 um of wire net added (266.3 added,
78.3 removed). The DEF holds no M1 wiring change, but each new V1 via carries an M1
enclosure, and sign-off's frozen check counts 27 such changes on 26 nets; the merged M1
mask changes by 52 small enclosure areas (meco-2). That is the one open item of
``dgu_meco``.

Slack of each changed net
-------------------------

Worst setup and hold slack of the paths through each changed net, from the final stage
(``meco_paths.txt``), in ps. Tie and clock nets have no data path.

======================================= =========== ========== =========== ==========
Net                                     SS setup    SS hold    FF setup    FF hold
======================================= =========== ========== =========== ==========
``_00314_``                             693.7       59.7       822.5       25.6
``_00315_``                             698.9       58.2       825.3       25.1
``_00316_``                             689.1       56.7       825.4       24.2
``_00317_``                             687.9       56.6       820.2       24.4
``_00358_``                             857.0       68.2       926.1       29.2
``_41977_``                             292.2       126.4      609.4       55.9
``_42961_``                             684.9       157.5      819.2       74.9
``_42962_``                             682.3       159.2      817.6       75.4
``_42967_``                             660.1       175.8      807.0       85.8
``_42968_``                             658.6       175.2      806.0       85.2
``meco_net1``                           682.3       157.5      817.6       74.9
``meco_net2``                           658.6       175.2      806.0       85.2
``meco_net3``                           658.6       157.5      806.0       74.9
``meco_net4``                           687.9       142.5      820.2       63.2
``meco_net5``                           693.7       133.5      822.5       62.7
``meco_net6``                           687.9       133.5      820.2       62.7
``meco_net7``                           658.6       133.5      806.0       62.7
``scan_spare_21_flop0``                 863.2       57.2       913.2       25.2
``clknet_4_4_0_u_arbiter.active_clock`` no path     no path    no path     no path
``spare_20_low``, ``spare_21_high``,    no path     no path    no path     no path
``spare_21_low``, ``spare_27_low``
======================================= =========== ========== =========== ==========

Against the base
----------------

``make check-meco`` in release-4: the clock arrival of every flop and SRAM clock pin of
``dgu_meco`` lies within 1.53 ps of the base at SS and 0.84 ps at FF (limit 5 ps; no pin
over it or unmatched), the same largest changes as the I/O ECO's; the clock nets' capacitance differs from the base by +6.0 fF summed
over 914 nets (coupling +2.2 fF), against +6.0 fF (coupling +2.1 fF) for the I/O ECO alone.
The change count against the base is 344 cells of the I/O ECO (24 added, 320 moved) and 8
spare cells put to use by this change, 352 cells or 0.60% of the placed cells, against the
4% of the plan; this is the project's own figure. Sign-off's own ``eco_changed_pct`` of
``dgu_meco`` is taken against its [frozen] start, the I/O ECO's database: 0.0017%.

The unpatched bench
-------------------

``make meco-unpatched`` (part of ``make signoff``) ran sign-off's gate simulation of
``tb/`` and ``model/`` as committed, without the patch, on ``dgu_meco``'s synthesized and
final netlists. 4 of 22 items failed, each on RETRIES: ``conflicts`` (seed 3) with
"RETRIES expected 719, seen 208" at cycle 3738 and ``core_reset`` (seed 7) with "RETRIES
expected 768, seen 192" at cycle 6426, on both netlists. The other 18 passed. The unpatched
bench counts lanes not served, the netlist counts cycles with a lane not served, so this is
the evidence that the change is in the layout. Run with the I/O ECO revision's databases in
place of the metal-only revision's (``MECO_UNPATCHED_CONFIG=signoff/dgu_eco.toml``, in the
development build), the same gate simulation passed 22 of 22 and the target failed.

Sign-off
--------

``signoff run signoff/dgu_meco.toml --release`` in release-4: SIGNOFF FAIL, 29 checks
passed, frozen failed on ``layer/M1`` alone (the row of ``signoff/pending``), record 19 of
19. Equiv against the patched synthesis, rtl against the patched RTL, bench, gate
simulation, coverage and mutants of the patched RTL, slack at the ECO budgets, DRC and LVS
pass.
