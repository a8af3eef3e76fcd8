Run cts-7: clock tree of the base with spare cells
==================================================

The clock tree stage of commit 508de09 on place-4. Its hold repair is now called twice,
because in release 1.0 the first call stopped early (RSZ-0064) with mirror 1's address
pins 23.3 ps short (`cts-hold <cts-hold.rst>`_).

In this run the first call closed hold on its own and the second found nothing to do::

    [INFO RSZ-0046] Found 1987 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3421 hold buffers.
    [INFO RSZ-0033] No hold violations found.

No RSZ-0064 was reported. Why the early stop of release 1.0 did not recur was not traced.
The likely reason is that the input buffer of ``scan_en``, on which the undone buffers sat
in release 1.0, now drives fewer loads after the fanout split of place-4, but this was not
checked.

================================= ============ ============
After the hold repair             release 1.0  cts-7
================================= ============ ============
setup WNS, SS (ps)                +1.8         +0.6
hold WNS, FF (ps)                 -23.3        +14.6
hold WNS, FF, scan_en free (ps)   -23.3        +14.6
hold buffers (``hold*`` cells)    3,619        3,421
hold WNS at global route, FF (ps) -24.2        -4.3
================================= ============ ============

The 40 core spare groups' 80 flops hang on the ungated ``clk`` leaves and the register
groups' four on ``reg_clk``. The SRAM clock buffers and the scan reorder by clock leaf work
as in release 1.0 (5,060 shift paths between leaves before the reorder, 1,132 after).
