Run meco-5: via stubs on the free spare outputs of the base (commit 546dec0)
===========================================================================

The development build of release-3's routed base, rebuilt from its routed-repair stage with
commit 546dec0: the new base stage ``5_3_stubs`` (``flow/stubs.tcl``), the final stage and
GDS, the I/O ECO (``make eco``) and the metal-only revision (``make meco``). The three
sign-offs ran in that build, ``dgu`` without ``--record``, ``dgu_eco`` and ``dgu_meco`` with
``--record``; the metal-only sign-off ran with ``signoff/pending`` emptied, as committed in
34bae49. The figures are from that build's reports and logs.

Why
---

In meco-4 and release-5 the metal-only revision failed sign-off on one item, ``frozen``
``layer/M1``: eight new V1 vias, one on each spare output that the change uses. Each ASAP7
pin is on M1, and a VIA12 draws an M1 enclosure, which sign-off counts as M1 wiring even
where it lies inside the pin. The pins that had a via in the I/O ECO revision keep it in
place (meco-4), and sign-off does not count a via that stays in place while its pin moves
to another net. The spare outputs had no net in the base, so no via to keep.

Stubs in the base
-----------------

``flow/stubs.tcl`` runs after the routed repair, before fill. Each spare output that drives
nothing (the gates' and the tie-high cells') gets a V1 via whose M1 enclosure lies inside
the pin, on an M2 track, with an M2 shape of the layer's minimum area (the via's 28 nm
enclosure and 10 nm along the track), as the regular wiring of a net of its own,
``stub_<cell>_<pin>``, which no cell reads. The place is chosen by the rules of a new pin's
landing in the metal-only patch (``choose_landing`` in ``flow/meco_common.tcl``): clear of
the other M2 shapes by the end-to-end (31 nm), side (18 nm) and corner (20 nm) rules and of
the V1 cuts by 18 nm. The shapes that it keeps clear of now include the cells' own M2 and
V1 pin shapes and obstructions (in the scratch trial before this commit, 32 of its 53
markers were against the ``SDFHx1`` pins' M2), for the metal-only patch too.

From ``build/dgu/reports/stubs.txt``:

- 588 free spare outputs (546 gates and 42 tie-high cells); 558 found a clear place, 30
  (among them the tie-high cells of groups 06 and 36) found none and were left open.
- The router's rule check over the 40 tiles of 20 um that hold stubs found 659 markers, 6
  of them naming a stub (three end-of-line keep-out, three corner spacing, each against a
  neighbouring net's V1 via). The stage took those 6 stubs out again. The marked gaps end
  about 9 nm short of the neighbour's via enclosure, about where the router's minimum-area
  extension of that via's M2 would reach; the stage reads wiring by path and does not see
  such extensions. That is a reading of the geometry, not a test.
- 552 stubs stand, 36 outputs are open. The stage took 6.1 min and 5.3 GB.

The base's development sign-off ended **SIGNOFF PASS** (29 checks, as in release-5): DRC,
LVS and routing pass with the stubs, and the record items hold against
``runs/signoff.csv`` unchanged.

The check that a stub in a marker is removed did act in this run (6 stubs). Its new error
for a report with a marker that it did not parse (34bae49) has not been seen to fail.

The I/O ECO on the new base
---------------------------

``make eco`` with the stubs held like every other net: five route rounds with 35, 14, 5, 1
and 0 markers between an ECO net and another net (release-5: 37, 14, 5, 1, 0), 43 min on a
machine that ran the base's sign-off beside it. ``dgu_eco`` sign-off: **SIGNOFF PASS** (29
checks and the record written: power 62.7966 mW, setup 20.447 ps, wire 474,723 um, against
62.7962, 20.448 and 474,712 in release-5).

The metal-only revision
-----------------------

The patch counts a spare gate as free when its output drives nothing or only its stub, and
takes a gate with an open output only where no gate with a stub is within reach (a 100 um
penalty on its distance). 512 of the 546 free gates have a stub. The change took the seven
gates and the tie-high cell of meco-4 (``spare_21_or2``, ``spare_20_or2``,
``spare_21_nor2``, ``spare_21_nand2``, ``spare_21_nand2s``, ``spare_21_nor2s``,
``spare_27_nand2``, ``spare_21_tiehi``), all with stubs. Each output moves from its stub net
to the net of the change, the stub's via becomes that pin's landing, and the emptied stub
net is removed.

- Landings: 128, of them 0 new (meco-4: 8), 13 on pins with their own M2; two start vias
  on ``spare_20_low`` found no clear side for their M2 and keep the start's side.
- Route: 19 nets, two rounds (2.0 and 2.1 min). Round 1 left the one M3 corner-spacing
  marker of meco-4 between ``meco_net2`` and the held net ``_09354_`` at (68.958,
  121.667), and a second between ``_42959_`` and ``_42962_``; round 2, with both places
  blocked, left none.
- ``flow/meco_layers.py``: masks changed M2, V2, M3, V3, M4, V4, M5; V1 0 added, 0
  removed (meco-4: 8 added); M2 267 shapes added and 141 removed, wire 234.6 um added and
  42.2 um removed; 32 nets with changed wiring (the 24 of meco-4 and the 8 stub nets
  removed). No cell added, removed, moved or resized.
- ``make check-meco-masks``: V0, M1, V5, M6, V6, M7, V7, M8, V8, M9 unchanged.
- ``make check-meco``: clock arrival within 1.53 ps of the base at SS and 0.84 ps at FF
  (limit 5 ps); clock nets' capacitance +6.359 fF against the base (coupling +2.649 fF);
  change count 344 + 8 = 352 cells, 0.60% against 4%; scan flush of 16 chains for 486
  cycles passed.
- Final stage: setup +20.4 ps and hold +17.0 ps at SS, setup +150.1 ps and hold +10.6 ps
  at FF. Worst slack of the paths through each changed net, in ps:

================ =========== ========== =========== ==========
Net              SS setup    SS hold    FF setup    FF hold
================ =========== ========== =========== ==========
``_00314_``      697.6       59.1       824.5       25.3
``_00315_``      702.5       57.7       827.1       24.8
``_00316_``      691.2       57.5       826.5       24.6
``_00317_``      689.8       57.5       821.1       24.9
``_42961_``      692.0       151.3      822.9       72.3
``_42962_``      688.5       153.7      821.0       73.1
``_42967_``      669.4       168.1      811.8       82.3
``_42968_``      662.3       171.2      808.1       83.9
``meco_net1``    688.5       151.3      821.0       72.3
``meco_net2``    662.3       168.1      808.1       82.3
``meco_net3``    662.3       151.3      808.1       72.3
``meco_net4``    689.8       140.0      821.1       62.4
``meco_net5``    697.6       129.7      824.5       61.4
``meco_net6``    689.8       129.7      821.1       61.4
``meco_net7``    662.3       129.7      808.1       61.4
================ =========== ========== =========== ==========

The tie nets ``spare_20_low``, ``spare_21_high``, ``spare_21_low`` and ``spare_27_low``
have no data path.

Sign-off
--------

``signoff run signoff/dgu_meco.toml -j 4 --only frozen`` first failed on one item alone:
the pending row ``dgu_meco:frozen:layer/M1`` had nothing under it, and sign-off asked for
it to be removed. With the row removed, ``signoff run signoff/dgu_meco.toml -j 4
--record``: **SIGNOFF PASS**, 29 checks passed (frozen among them), record written (hold
10.581 ps, power 62.7969 mW, wire 474,916 um, changed share 0, against 10.588 ps,
62.7965 mW, 474,906 um and 0.0017 in meco-4); not applicable: antenna, rebuilt, levels,
faults, record. 19 min.

Still open: the metal-only nets take two route rounds, not the one of MR-1 (meco-4 gives
the cause and what was tried).
