Run signoff-2: timing checks with the corrected shift constraints
=================================================================

``signoff run signoff/dgu.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 6``
on the final database of route-5, rebuilt by ``make`` at commit 0bffe4c byte for byte
equal to that of signoff-1, with the shift SDC that bounds the crossed ``scan_en`` pairs
(one shift period, ``-ignore_clock_latency``, no hold check). It took 18 minutes.

======================== ========== ==========
Check                    signoff-1  signoff-2
======================== ========== ==========
hold, shift, SS          -136.0 ps  met
hold, shift, TT          -104.2 ps  met
hold, shift, FF          -84.8 ps   -3.9 ps
hold, functional, FF     -3.9 ps    -3.9 ps
setup, SS                +12.4 ps   +12.4 ps
constrained              fail       pass
exceptions               fail       pass
clocks, sdc, electrical  pass       pass
======================== ========== ==========

The only miss left in timing is the chip enable of mirror 1, now seen in both modes::

    fail hold/func/FF: -0.003854 ns (at least 0), u_mirror1.chip_enable_reg/QN to u_mirror1.u_ram/ce_in; 1 of 13659 endpoints miss
    fail hold/shift/FF: -0.003854 ns (at least 0), u_mirror1.chip_enable_reg/QN to u_mirror1.u_ram/ce_in; 1 of 20141 endpoints miss

The constrained and exceptions checks failed in this run only on the pending rows that
signoff-1 had needed, which were then removed. The other checks were not run again, and
their figures stand from signoff-1 on the same database.
