Run route-7: routing of the base with spare cells
=================================================

Routing, repair and the final stage of commit 508de09 and later on cts-7, with 12 router
threads. The router ended with no marker (22,948 after the first iteration, 22,795 in
release 1.0), in 143.5 minutes and 27.1 GB for the whole routing stage (166.5 minutes in
release 1.0, beside a CI run).

Setup after routing
-------------------

=========================== ============ ============
Setup WNS at SS (ps)        release 1.0  route-7
=========================== ============ ============
global route, repaired      +2.0         +2.4
routed, extracted           +10.1        -15.6
after the threshold swaps   +10.1        +5.2
=========================== ============ ============

Two endpoints missed after routing, ``val_data_reg[339]`` and ``[403]`` at -15.6 ps. Their
path starts at ``u_return_xbar.read_slot_reg[0]`` and passes five buffers before its first
gate (430 ps), among them the fanout buffer ``fanout7684`` (BUFx2, 40 loads, 190 ps of
slew) that the split at placement added (`place-4 <place-4.rst>`_), and it launches 43.5 ps
after it is captured. The repairer's own threshold swap then stopped the repair stage::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)
     6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

In release 1.0 that call found nothing to repair, so the crash had not been met. The stage
now makes the swaps itself with ``replace_cell``, every LVT cell but flops and clock gates
on the paths with less than 5 ps, a round at a time. One round swapped 27 cells and gave
+5.2 ps. Hold after routing is +4.5 ps at FF (+8.4 ps in release 1.0).

Slew
----

The 61-load buffer of release 1.0 is gone, but three fanout buffers of the split, each a
BUFx2 with 40 loads already swapped to SLVT, reach 320.9 to 324.8 ps at seven load pins,
over the library's 320 ps (sign-off's electrical check in the run below)::

    fail slew/func/SS: 7 pins over; worst _53288_/A 0.3248 ns (at most 0.32), _53286_/A2 0.3246 ns (at most 0.32)

A slew ECO stage on the routed database was tried: each buffer whose loads saw more than
300 ps was replaced by a BUFx4 of the same threshold (``fanout7570``, ``fanout7578``,
``fanout7644``), legalized with every other cell locked, and its six nets were routed with
every other net held by the I/O ECO's router and checker scripts. The nets cross the
crowded centre, and the checker left 492 markers between them and other nets after the
first round and 396 after the second, so the stage was stopped and taken out of the flow.
An in-session detailed route after the incremental global route was tried first and
rerouted the whole design (866,993 markers at 30% of its first iteration), so it was
stopped as well.

The slew miss stays open in ``signoff/pending`` with its figure. The cause is the split at
placement, whose buffers are sized for the estimates. The next attempt belongs in the
placement stage, where the fanout repair can be given stronger buffers or limited to nets
whose wire is long.

Supplies of the spare cells
---------------------------

Sign-off's grid check of the first sign-off run on this database found the spare gates'
supply pins on no net::

    fail pins: 1260 supply pins are on no net of their kind (global_connect ties cells that were added late)

``global_connect`` passes over dont_touch cells, and ``flow/spares.tcl`` had set the flag
before connecting. The script now connects first, and the final stage lifts the flag while
it connects, which mends this database. The databases of this session were built up to
``5_2_repair`` with the script before that change, so a clean build differs from them from
the spare stage on.
