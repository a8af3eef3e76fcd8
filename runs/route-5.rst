Run route-5: routing of the cts-5 tree
======================================

``make build/dgu-c/5_route.odb NUM_THREADS=4 ROUTE_THREADS=12`` ran ``flow/route.tcl`` on
the clock tree of cts-5 (RTL of commit 192f26c) in 108 minutes, 96 of them in detailed
routing, with a peak of 24 GB. The build folder was then renamed to ``build/dgu``.

Global routing
--------------

====== ========= =========
Layer  Usage     Overflow
====== ========= =========
M2     37.0%     0
M3     50.5%     0
M4     21.1%     0
M5     29.0%     0
M6     3.9%      0
M7     3.1%      0
====== ========= =========

550,492 um of wire. Repair on global-route parasitics left one path at -21.0 ps at SS,
with hold at +10.1 ps at FF after 58 hold buffers.

Detailed routing
----------------

The router converged in six iterations to no violation::

    iteration    markers   minutes
    0            22,279    21.9
    1            5,036     30.5
    2            4,313     24.3
    3            205       15.9
    4            16        2.7
    5            0         0.1

M2 end-of-line keep-out markers were half of the first count, as in route-3. M6 and M7
still carry under 4% of their tracks, so moving long nets up is the next lever on routing
time, not on its result.

Repair on routed parasitics
---------------------------

``flow/extract.tcl`` writes the routed SPEF in a session of its own, and
``flow/route_repair.tcl`` reads it for both corners. Routed setup came out better than on
global-route parasitics, so no threshold swap was needed::

    routed slow: setup wns 12.4 tns 0.0, hold wns 10.0 tns 0.0
    routed fast: setup wns 254.7 tns 0.0, hold wns -3.9 tns -3.9

The one hold miss at FF is the chip enable of mirror 1, a flop and the ``scan_en`` gate
straight into the SRAM's 50 ps hold window. The final database (run signoff-1) keeps it.

Two repairs were tried on the routed database and neither is in the flow:

- A buffer before each endpoint under 5 ps of hold at FF, with the other cells locked,
  and an incremental route of the nets at those pins. It found six endpoints (the chip
  enable and three write data pins of mirror 1, bank 4 and bank 5, and one scan input),
  left 354 markers after two incremental iterations, and then stopped on pins that it had
  not touched::

      [ERROR DRT-1231] Pin u_packer.stage_data_reg\[249\]/SI does not have access point
      [ERROR DRT-1231] Pin u_packer.skid_data_reg\[155\]/SI does not have access point

- The SLVT twin of mirror 1's clock buffer, which needs no new wire, brings the SRAM
  clock 3.8 ps earlier and leaves -0.06 ps (an STA session on the signoff-1 database).

The next attempt tears up the wires of the nets that DRT-1231 names as well, or gives the
SRAM inputs a larger hold margin in the repair after global routing, where buffers cost no
incremental route.
