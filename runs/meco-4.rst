Run meco-4: the metal-only revision with every pin's V1 via kept (commit 7772de9)
==================================================================================

The metal-only revision ``dgu_meco`` of commit 7772de9, built by ``make meco`` in the
development build on the I/O ECO revision of release-3's base (the build of meco-3's
development run), and checked there with ``make -k -j2 signoff-meco checks-meco
SIGNOFF_FLAGS=--record``. The function, the cut and the spare gates are those of meco-3;
what changed is how the change reaches its pins. The figures below are from that build's
reports (``build/dgu-meco/reports``, ``build/checks/meco``) and logs.

Why
---

In meco-3 the patch took the wiring off every net that gained or lost a pin, and the router
reached each of their pins anew. It placed 78 V1 vias and removed 75, most of them on the
pins of the spare groups' tie nets. A VIA12 has an M1 enclosure of 18 by 22 nm, and an
ASAP7 pin is an 18 nm wide strip with short tabs, so wherever a via sits near a strip's
end or on a tab its enclosure reaches past the pin: the merged M1 mask changed by 52 small
areas (meco-2), and the change was not one of V1 to M5 alone, as the plan asks.

Landings
--------

``flow/meco_patch.tcl`` now gives every pin of a changed net a landing before the route:

- a pin that had a V1 via in the I/O ECO revision keeps that via, in its place, on
  whichever net the pin is on now (107 landings);
- a pin that had no net (the seven spare outputs and the tie-high cell of group 21) gets a
  V1 via on an M2 track whose M1 enclosure lies inside the pin's M1 strip, clear of the M2
  wiring and V1 cuts that stay (8 landings);
- a pin whose cell draws its own M2 shape and V1 via (13 scan inputs of ``SDFHx1``) is
  reached on that M2 shape, as in the start.

Each landing carries an M2 shape of the layer's minimum area (the via's enclosure and 10 nm
along its track, to the side that its M2 reached in the start where that side is clear of
other nets' shapes by the M2 end-to-end, spacing and corner rules, else to a clear side).
Two landings found no clear side (on ``spare_20_low``) and keep the start's side; six
landings of one net on one track share one M2 shape, as their vias shared a wire in the
start. Five nets are left with one pin (the outputs of ``_83550_``, ``_83552_``,
``_84477_``, ``_83553_`` and ``_83554_``, which nothing reads after the cut); each keeps
its pin's via with its M2 shape as a stub.

``flow/meco_route.tcl`` takes each landing pin off its net and stands it in for by a port
on the landing's M2 shape, with the via's cut as a V1 obstruction, so that the router
reaches the pin only there; after the route the pins are put back and the vias and M2
shapes are added to the nets' wiring.

Route
-----

19 nets were routed (meco-3: 23). Because every new via lies clear of the wiring that
stays, no other net is routed again: the clock net ``clknet_4_4_0_u_arbiter.active_clock``
and the nets ``_00358_``, ``_41977_`` and ``scan_spare_21_flop0``, which meco-3 routed again
because a new pin's via crossed them, keep their wiring.

- Round 1 (2.4 min): the router left no violation; the marker check found one marker on a
  changed net, an M3 corner-spacing marker between ``meco_net2`` and the held net
  ``_09354_`` at (68.958, 121.667). The router keeps no corner spacing to wiring that it
  holds as special, which is why a second round is needed at all.
- Round 2 (2.2 min): all 19 nets routed again from the patch with that place blocked on
  M3 (20 nm round the marker); the router left no violation and the check found no marker
  on a changed net.

The metal-only nets therefore still take two rounds, not the one of MR-1. Tried on the
way, and dropped: keeping the other nets of the changed cells as regular nets with FIXED
routing (the router neither checks against nor keeps such a net without a guide, and
routed ``_42962_`` across ``_42960_`` on M3), and routing only the marked net in the second
round against the first round's landings held as wiring (the router counted an end-of-line
keep-out between a held landing and a port that it can't mend, and its stubborn-tile
passes ran out of the machine's 47 GB).

Masks and wire
--------------

From ``flow/meco_layers.py`` (DEF of the I/O ECO revision against the final DEF):

===== ============ ========= =============== ===============
Layer Shapes added removed   Wire added um   Wire removed um
===== ============ ========= =============== ===============
M1    0            0         0               0
V1    8            0
M2    275          142       47.1            24.0
V2    146          87
M3    132          53        81.7            18.2
V3    74           0
M4    48           0         79.7            0
V4    10           0
M5    5            0         27.6            0
V5-M9 0            0         0               0
===== ============ ========= =============== ===============

No V1 via is removed; the eight new ones are the landings of the new pins. 236.0 um of wire
added and 42.2 um removed (meco-3: 266.3 and 78.3). 24 nets have changed wiring: the 19
routed nets and the five nets left with one pin. No cell is added, removed, moved or
resized.

``make check-meco-masks`` (the merged masks of the frozen layers of the two GDS files,
KLayout): V0, M1, V5, M6, V6, M7, V7, M8, V8 and M9 unchanged, 0 areas added or removed on
each. The same check failed on meco-1 to meco-3 (M1, 46 to 52 areas). It now runs in
``make signoff`` with the metal-only revision's other checks.

Sign-off's ``frozen`` item ``layer/M1`` still fails, on eight changes: the new V1 vias on
the seven spare outputs and the tie-high output (``meco_net1`` to ``meco_net7`` and
``spare_21_high``, "VIA12 new at ..."). It counts a new VIA12 as M1 wiring although each
enclosure lies inside its pin's M1 strip and the merged M1 mask is unchanged. The 107
vias that stay in place while their pins move to another net are not counted (meco-3: 27
changes on 26 nets). Those eight outputs had no net in the base, so no via to keep; a
base that already carries a V1 via and a minimum M2 stub on every spare output (placed
after routing with the landing rules above, on a net of its own) would leave the change
nothing new on M1. That needs the base rebuilt, and was not done here. The row in
``signoff/pending`` says so.

Slack of each changed net
-------------------------

Worst setup and hold slack of the paths through each changed net, from the final stage
(``meco_paths.txt``), in ps. Tie nets have no data path.

================ =========== ========== =========== ==========
Net              SS setup    SS hold    FF setup    FF hold
================ =========== ========== =========== ==========
``_00314_``      699.3       57.9       825.3       24.7
``_00315_``      702.4       57.7       827.0       24.8
``_00316_``      691.8       57.5       826.6       24.6
``_00317_``      691.4       56.9       821.8       24.6
``_42961_``      692.8       150.6      823.3       71.9
``_42962_``      687.5       154.4      820.3       73.7
``_42967_``      670.2       167.5      812.1       82.0
``_42968_``      663.1       170.6      808.4       83.6
``meco_net1``    687.5       150.6      820.3       71.9
``meco_net2``    663.1       167.5      808.4       82.0
``meco_net3``    663.1       150.6      808.4       71.9
``meco_net4``    691.4       139.0      821.8       62.3
``meco_net5``    699.3       129.6      825.3       60.9
``meco_net6``    691.4       129.6      821.8       60.9
``meco_net7``    663.1       129.6      808.4       60.9
================ =========== ========== =========== ==========

The final stage's worst slack of the whole block: setup +20.4 ps and hold +17.0 ps at SS,
setup +150.1 ps and hold +10.6 ps at FF, as in meco-3.

Against the base
----------------

``make check-meco``: the clock arrival of every flop and SRAM clock pin lies within 1.53 ps
of the base at SS and 0.84 ps at FF (limit 5 ps; no pin over it or unmatched); the clock
nets' capacitance differs from the base by +6.35 fF summed over 914 nets (coupling
+2.62 fF), against +6.0 fF (coupling +2.1 fF) for the I/O ECO alone in release-4; no clock
net is routed by the change. The change count is 344 + 8 = 352 cells, 0.60% of the placed
cells, against the 4% of the plan (the project's own figure).

Sign-off
--------

``signoff run signoff/dgu_meco.toml -j 4 --record`` in the development build: **SIGNOFF
OPEN**, 28 checks passed, ``frozen`` open on ``layer/M1`` alone (the eight new vias
above, the row of ``signoff/pending``); not applicable: antenna, rebuilt, levels, faults,
and record (written by this run: hold slack 10.588 ps, power 62.7965 mW and wire
474,906 um replace 10.56 ps, 62.7963 mW and 474,900 um in ``runs/signoff.csv``). Equiv
against the patched synthesis, rtl against the patched RTL, bench, gate simulation,
coverage and mutants of the patched RTL, slack at the ECO budgets, routing, DRC and LVS
pass; DRC and routing find nothing at the landings' M2 shapes or the stubs.

In the same make run: ``check-meco`` (above), ``check-meco-masks`` (above),
``meco-views`` and ``check-meco-views`` (983 ports in functional mode and 984 in shift
mode within tolerance at SS and FF), the scan flush of 16 chains for 486 cycles, and
``meco-unpatched``: the unpatched bench failed 4 of 22 gate-simulation items, each on
RETRIES (``conflicts`` seed 3, "RETRIES expected 719, seen 208" at cycle 3738, and
``core_reset`` seed 7, "RETRIES expected 768, seen 192" at cycle 6426, on the synthesized
and the final netlist), as in meco-3, so the target passed. make exited 0.
