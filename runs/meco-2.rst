Run meco-2: the metal-only change cut at the registers
======================================================

The rtl failure of meco-1
-------------------------

In meco-1 sign-off's rtl check of ``dgu_meco`` failed: 777 of 2,100 registers reported as
differing, 4,529 registers of the patched RTL and 4,462 of the netlist without a partner,
while equivalence with the patched synthesis passed. Its list of unproved points
(``rtl/points.txt`` of that run) names, among the unmatched, ``ev_retries[0]`` and
``u_arbiter.retry_lanes`` of the RTL against ``ev_retries_reg[0]`` to ``[3]`` of the
netlist.

The patched RTL, as written, still declares ``ev_retries[3:1]`` and the counter block's
``retries_event[3:1]`` (the netlist's ``u_counters.increment_reg[15:13]``) as registers,
loaded with 0. Synthesis removes them, so the patch compare of meco-1 saw them as
registers only in the ECO revision and cut their readers: the seven adder pins were tied,
and the six registers stayed in the layout with their old inputs and no reader. Their next
states then differed from the RTL's, whose registers load 0.

Three netlist variants were judged by sign-off's rtl and equiv checks alone
(``signoff run ... --only rtl`` and ``--only equiv``, each with a configuration that differs
from ``signoff/dgu_meco.toml`` only in naming the variant's database; kept in the build
folder, not committed):

===== ================================================================== ====== ======
Name  Netlist                                                             rtl    equiv
===== ================================================================== ====== ======
A     meco-1 with the data pins of ``ev_retries_reg[3:1]`` tied to the     pass   pass
      tie-low net of spare group 21 and the seven adder pins put back on
      their registers (connections only, not routed)
B     meco-1 with the same three data pins tied, adder pins still tied    pass   pass
C     ``make meco`` with the derivation of commit a2ac59f (the structure   pass   pass
      of A), routed, on eco-7's database
===== ================================================================== ====== ======

In all three the rtl check proved 7 of 7 items, with one compare point
(``cmp_lane_reg[11]``) on random cycles as in the base. A needs three tied pins where
meco-1 tied seven, and leaves the adder's wiring as it was, so the derivation now cuts at
the registers (``flow/meco_patch.py``): every dropped register that compared logic reads,
and the dropped registers that those read in functional mode, are held at the constant
that makes the rest agree, and a held register whose next state does not already follow
from the others gets its data pin tied. Here that is the three ``ev_retries`` bits; the
counter's event bits follow one edge later. The patch compare simulates registers that are
only in the patched netlist at their constant once their next state is one, and it still
rejects the netlist with a spare gate replaced by its dual (``make check-meco-patch-bad``,
run on C's patch).

This departs from the plan's wording, which ties the upper increment bits at the adder and
keeps dropped registers only where nothing compared reads them: the registers are not
dropped by the RTL, only by synthesis, and the rtl check compares with the RTL.

The M1 question of meco-1
-------------------------

``flow/meco_masks.py`` (``make check-meco-masks``) compares the merged masks of the frozen
layers of two GDS files with KLayout. On meco-1 against eco-7: V0, V5, M6, V6, M7, V7, M8,
V8 and M9 unchanged; M1 25 areas added and 21 removed, 0.0080 µm² in all. On C: 28 added
and 24 removed, 0.0088 µm². On C each added area abuts M1 of the start and each removed
area abuts M1 that stays, 8 to 18 nm wide and 1 to 22 nm high: V1 via enclosures that
reach past the pin shapes that they land on. The M1 mask does change, so sign-off's frozen
check is right to count it. Its messages name each change by a net (a V1 via gone from the
old net of a pin, new on its new net). If it compares by net, a change that moves a cell
pin from one net to another counts on M1 wherever its via lies, and every input of a spare
gate moves so; that reading of the check was not tested. A route that keeps each new via's
enclosure inside its pin, which would leave the merged mask as it is, was not tried. The
item stays in ``signoff/pending``.
