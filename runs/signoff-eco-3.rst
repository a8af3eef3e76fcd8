Run signoff-eco-3: the ECO revision signs off
=============================================

``signoff run signoff/dgu_eco.toml -j 8 --record`` on the final ECO database of eco-6, built
by the ECO scripts of commit c95fcaa on the signed-off base. The configuration includes the
ECO's own limits (``sel_`` 650 ps and ``val_`` 500 ps outside the block, changed cells at
most 4%) ahead of the locked limits, and freezes ports, logic, clock tree and outline
against the base database. It took 34 minutes and ended::

    PASS  frozen       4 of 4 items passed, 384 s
    PASS  routing      6 of 6 items passed, 1341 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS dgu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run before it on the same database, signoff-eco-2, passed every check as well but ended
in SIGNOFF FAIL, because the rows ``dgu_eco:routing``, ``dgu_eco:drc`` and
``dgu_eco:electrical`` of ``signoff/pending`` no longer had anything under them::

    fail pending/*: nothing fails under the pending row dgu_eco:routing: remove the row

The rows, and the project's own ``eco_clock_arrival``, were removed, so the pending list is
empty.

================================= ============ =============== ==========================
Figure                            signoff-5    signoff-eco-3   Limit or target
================================= ============ =============== ==========================
setup slack, SS, functional       +10.1 ps     +6.5 ps         >= 0
hold slack, FF; SS                +11.0; 19.3  +11.3; 18.3 ps  >= 0
slew, worst pin                   under 320    318.5 ps (FF)   320 ps (Liberty)
clock skew, port skew             55.5, 30.8   55.3, 30.5 ps   port skew 50 ps
IR drop VDD, VSS                  1.11%, 1.01% 1.12%, 1.01%    2%
power at TT                       62.3 mW      62.3 mW
routing rules, opens, shorts      0            0
frozen ports, logic, clock tree   n/a          0 changes
changed cells                     n/a          0.59%           <= 4%
cells placed (fill and taps out)  57,826       57,841
wire                              460,169 µm   468,739 µm
================================= ============ =============== ==========================

The changed cells are the 15 repair buffers and the 327 moved port buffers, of 57,841 placed
cells. The 419 nets that the ECO routed are those that ``flow/eco.tcl`` left without wiring.
The deck ran on 56 of the die's 280 windows, as in every sign-off run of this design.
