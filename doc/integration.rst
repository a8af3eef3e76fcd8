====================
Biak-DGU integration
====================

Biak-DGU is delivered as the hardened block ``dgu``, flat in ASAP7 with ten ``fakeram_256x64``
SRAMs inside it, and the accelerator places 16 copies. Release 1.2 comes in three revisions
with the same cells, clock tree, macro placement and outline. The base revision has the
dictionary load port on the north edge. The I/O ECO revision moves that port to the south edge
and tightens the bitmap and value budgets. It is built by scripts on the routed base and
signed off with its own configuration. The metal-only revision changes the RETRIES counter of
the I/O ECO revision in the wiring of V1 to M5 alone, and has the I/O ECO revision's pins and
budgets. In release 1.2 the I/O ECO and metal-only revisions are made on the new base in the
same way as in release 1.1.

Release 1.2 mends three RTL defects of release 1.1 (commit 34bae49). The floorplan is sized
from the cell area of each synthesis, so the outline of release 1.2 is 0.108 µm narrower than
that of release 1.1, and the pins of the east edge and most pins of the north and south edges
have moved (see Pin map). Release 1.0 (commit 3abc4cb) holds the first two revisions without
spare cells.

The ports, registers and outcomes are specified in *Biak-DGU interface*, and the design
behind them in *Biak-DGU specification*.

Views
=====

``make views`` writes the hand-off views of the base revision from its routed database to
``build/views``, and ``make eco-views`` writes those of the ECO revision to ``build/views-eco``.
The ECO folder also holds ``ECO_README.txt`` and the ECO scripts.

=========== ====================================================== =====================================================
View        File                                                   Note
=========== ====================================================== =====================================================
layout      ``dgu.gds``                                            streamed from the final DEF with the kit cell layouts
abstract    ``dgu.lef``                                            signal pins on M4 to M7, supply pins on M9
netlist     ``dgu.v``                                              after scan stitching and repair
parasitics  ``dgu.spef``                                           extracted from the final layout
timing      ``dgu_ss.lib``, ``dgu_ff.lib``                         functional mode, late model (setup)
timing      ``dgu_ss_early.lib``, ``dgu_ff_early.lib``             functional mode, early model (hold)
timing      ``dgu_shift_ss.lib``, ``dgu_shift_ff.lib``             scan shift mode, late model (setup)
timing      ``dgu_shift_ss_early.lib``, ``dgu_shift_ff_early.lib`` scan shift mode, early model (hold)
constraints ``dgu_func_ss.sdc``, ``dgu_func_ff.sdc``               functional mode
constraints ``dgu_shift_ss.sdc``, ``dgu_shift_ff.sdc``             scan shift mode
=========== ====================================================== =====================================================

The kit has no layout for ``fakeram_256x64``, so the GDS holds it as an empty cell. DRC and LVS
at chip level must either merge an SRAM layout or treat the cell as a black box.

Constraints
-----------

Each SDC is written by ``write_sdc`` for one mode and corner and can be read without the
sign-off command. It keeps the clocks, exceptions, drivers, loads and derates of the block's
constraints. Where those give a port delay against the clock pin of a register
(``at_mean_arrival``), the hand-off SDC holds a number instead: the budget plus the early or
late clock arrival at that pin for an input, and the budget minus it for an output. The
arrivals are taken at the corner of the file on the final clock tree of its revision, so the
budgets still count from the mean clock arrival at the registers, and each SDC applies only to
its own revision and corner.

Timing models
-------------

Each mode and corner has a late and an early model of the cell ``dgu``, with the same pins and
arcs. Setup is timed with the late model and hold with the early one, which are read as the
late and early library of one corner (``read_liberty -max`` and ``read_liberty -min`` in
OpenSTA). Timed in this way, the models agree with the netlist and its SPEF within 3 ps at every
port, and no hold margin is needed at the outputs.

Both models of a mode and corner are written in an OpenROAD session of their own, because a
session with both corners loaded gives the fast model the slow clock-to-output delays. The late
model is the output of ``write_timing_model`` and is the same as in release 1.0. That command
takes every clock-to-output table from the late analysis, in which an output is reached by its
slowest path on the latest clock, so the late model alone is optimistic for hold at the outputs
and must not be used for hold. Offered as the early model to the view check on the base of
release-7, it gave up to 20.6 ps more hold slack than the netlist at SS and 10.3 ps more at FF.
The early model is a copy of the late one in which each clock-to-output table is moved by the
early minus the late arrival at its port, found in the same session. On the base of release-7
the largest move is at ``scan_out[1]``, by −21.3 ps at SS and −11.0 ps at FF in both modes. On
the ECO revision of release 1.0 it was at ``dict_ready``, by −19.8 ps and −11.5 ps (run
views-hold). The move is the same at every load of a table, so the load dependence of the early
tables is that of the late analysis. Every other arc is the same in both models, and the hold
and minimum clock-tree arcs already come from the early analysis.

The models carry no OCV, and the chip must apply its own derates to them. Drivers and loads are
left out while the models are written, because the tool would count them into their arcs. The
clock-tree, setup and hold arcs are scalars, so each input is characterized at the transition
that the SDC's ``BUFx4_ASAP7_75t_L`` driver produces at that port. The views of release-7
were characterized at these clock transitions:

=========== =================== ===================
Clock pin   SS, rise and fall   FF, rise and fall
=========== =================== ===================
``clk``     55.3 and 46.1 ps    26.8 and 24.4 ps
``reg_clk`` 25.9 and 23.8 ps    13.5 and 13.0 ps
=========== =================== ===================

A chip clock with another transition at these pins moves the clock-tree arcs. On the base of
release 1.0 they moved by 11 to 15 ps at SS between an ideal edge and the transitions of its
driver. A cell that drives a clock pin sees the port wire of the model as one lumped load
(14.6 fF at ``clk`` in the SS model of release-7), although the clock-tree arcs already contain
that wire. With the SDC's driver, the clock of the model therefore arrives later than on the
netlist with its SPEF. On the base of release 1.0 the difference was about 8 ps at SS and 6 ps
at FF at ``clk``, and about 3 ps and 2 ps at ``reg_clk``.

View check
----------

``make check-views`` and ``make check-eco-views`` time the models of each mode and corner as
the one instance of a top with the same ports, with the late model for setup and the early
model for hold, and the netlist with its SPEF, under the same hand-off SDC. Both sessions
remove the derates, and the data ports keep their drivers. The clock ports are timed without
their drivers, at the transitions of the table above (``set_input_transition``), to avoid the
lumped load described above. The driver lines are deleted from the copy of the SDC that both
sessions read, because in OpenSTA a driver takes precedence over an input transition. The
netlist session writes that copy and runs first.

The netlist slack minus the model slack is compared at every port for setup and hold, and it
must stay within 3 ps. The difference comes from the lumped port loads and the table
interpolation of the models, and at most 1.2 ps has been measured. Every port must have a setup
slack in both sessions and every output a hold slack, and a missing or unreadable figure fails
the check. An input can lack hold in both sessions where an exception removes it. The resets,
and ``scan_en`` in shift mode, are listed but not compared, because their ``set_max_delay
-ignore_clock_latency`` can't remove the clock latency that the model folds into its check
arcs. ``make check-views-bad`` deletes the input delay of ``sel_valid`` from
``dgu_func_ss.sdc`` and must see the check fail on that port. It then offers the late SS model
as the early one and must see the check fail on output hold, at ``dict_ready`` among other
outputs.

The last checks gave the following ranges of the difference in the functional mode, in ps, and
the shift mode gave the same ranges within 0.01 ps. The base was checked on the views of
release-7, and the ECO revision on those of dev-8.

================ ====== ============= ============== ============== ============
Revision         Corner Input setup   Input hold     Output setup   Output hold
================ ====== ============= ============== ============== ============
base, release-7  SS     0.01 to 0.52  −0.88 to −0.27 −1.02 to −0.17 0.16 to 1.00
base, release-7  FF     0.01 to 0.41  −0.64 to −0.10 −0.92 to −0.16 0.16 to 0.97
ECO, dev-8       SS     0.01 to 0.50  −0.83 to −0.27 −1.08 to −0.17 0.16 to 1.04
ECO, dev-8       FF     0.01 to 0.41  −0.53 to −0.11 −0.96 to −0.16 0.16 to 1.03
================ ====== ============= ============== ============== ============

Output hold is slightly pessimistic on the early model at every output. In release 1.0, with
the drivers kept on the clock ports, the base at SS gave differences of up to 8.6 ps for setup
and input hold, and down to −28.5 ps for output hold on the late model.

Outline and layers
==================

The die is 133.056 µm wide and 199.800 µm tall, and the core is inset by 1.08 µm at the west
and east edges and by 2.16 µm at the north and south edges, which leaves a core of
130.896 µm by 195.480 µm (release-7). The die of release 1.1 was 133.164 µm wide with the same
insets. Positions in this note are in µm from the lower-left corner of the die, as in the final
DEF.

===== ======================================= ===============================
Layer Use in the block                        Pins
===== ======================================= ===============================
M1    cell pins and rails                     none
M2    signal wires, cell rails                none
M3    signal wires                            none
M4    signal wires, SRAM supply pins          west and east signal pins
M5    signal wires, supply straps             north and south signal pins
M6    signal wires, supply straps             west and east signal pins
M7    signal wires, supply straps             north and south signal pins
M8    supply mesh                             none
M9    supply mesh                             ``VDD``, ``VSS``
===== ======================================= ===============================

Signal wires are routed on M2 to M7 only (release-7). The abstract covers each of M1 to M9
with one obstruction over the whole block (``write_abstract_lef -bloat_occupied_layers``), and
no layer is left for chip routing across the block. Signals reach the block at its edge pins,
and the supply reaches the M9 straps from above.

Pin map
=======

Pins are placed by ``flow/pins.tcl`` in bit order, bit 0 first. The positions below are read
from the final DEF of the base of release-7 (``build/dgu/6_final.def``). Each pin is a
rectangle 0.4 µm deep from the die edge and as wide as the default wire width of its layer
(0.024 µm on M4 and M5, 0.032 µm on M6 and M7). A position is that of the pin centre along
its edge.

The pins of one stretch are spread evenly over it, alternate between the two layers of the
edge, and are snapped to tracks of their layer. Neighbouring pins are one step apart and pins
on the same layer two steps apart. The snapping moves the step around its mean, as listed.
The north and south stretches are laid out from the core's width and midpoint, so they follow
the outline from one release to the next.

======================= ===== ======== ================= =========== =============== ===============
Stretch                 Pins  Layers   Span              Mean step   Step range      Closest, same
                                                                                     layer
======================= ===== ======== ================= =========== =============== ===============
west                    280   M4, M6   46.16 to 153.64   0.384       0.340 to 0.428  0.704
east                    519   M4, M6   46.16 to 153.64   0.207       0.156 to 0.260  0.384
north, west half (base) 77    M5, M7   3.08 to 64.53     0.798       0.748 to 0.852  1.536
north, east half        75    M5, M7   68.53 to 129.98   0.819       0.772 to 0.868  1.600
south, east half        36    M5, M7   68.53 to 129.98   1.707       1.660 to 1.748  3.392
south, west half (ECO)  77    M5, M7   3.08 to 64.53     0.798       0.748 to 0.852  1.536
======================= ===== ======== ================= =========== =============== ===============

West and east pins lie in the band between the two macro rows. The west half of the south edge
is kept free in the base and takes the ``dict_`` pins in the ECO revision.

Against release 1.1, the west pins are where they were. Every east pin has moved 0.108 µm west
with the die edge and keeps its y position. On the north and south edges, 146 of the 188 pins
have moved west along the edge by 0.048 µm to 0.144 µm, without a change of layer or order.
Of the 42 that kept their place, 40 are ``dict_`` pins and the others are ``rst_n`` and
``reg_addr[3]``. A chip floorplan made for release 1.1 must take the pin positions again from
the abstract or the DEF.

Base revision
-------------

West edge, pin centres at x = 0.2, from south to north:

============================== ===== ========================= ===================
Ports                          Pins  Layer                     y
============================== ===== ========================= ===================
``sel_valid``                  1     M4                        46.332
``sel_bits[0]`` to ``[15]``    16    M6 even bits, M4 odd      46.736 to 52.476
``sel_ready``                  1     M6                        52.880
``col_valid``                  1     M4                        53.244
``col_width[0]`` to ``[3]``    4     M6 even bits, M4 odd      53.648 to 54.780
``col_data[0]`` to ``[255]``   256   M6 even bits, M4 odd      55.184 to 153.084
``col_ready``                  1     M6                        153.424
============================== ===== ========================= ===================

East edge, pin centres at x = 132.856, from south to north:

============================== ===== ========================= ===================
Ports                          Pins  Layer                     y
============================== ===== ========================= ===================
``val_valid``                  1     M4                        46.284
``val_count[0]`` to ``[3]``    4     M6 even bits, M4 odd      46.480 to 47.100
``val_last``                   1     M6                        47.312
``val_data[0]`` to ``[511]``   512   M4 even bits, M6 odd      47.484 to 153.360
``val_ready``                  1     M4                        153.516
============================== ===== ========================= ===================

North edge, pin centres at y = 199.6, from west to east:

============================== ===== ========================= ===================
Ports                          Pins  Layer                     x
============================== ===== ========================= ===================
``dict_valid``                 1     M5                        3.468
``dict_code[0]`` to ``[10]``   11    M7 even bits, M5 odd      4.304 to 12.240
``dict_value[0]`` to ``[63]``  64    M5 even bits, M7 odd      13.068 to 63.312
``dict_ready``                 1     M5                        64.140
``reg_clk``                    1     M5                        68.940
``reg_rst_n``                  1     M7                        69.776
``reg_req``                    1     M5                        70.572
``reg_write``                  1     M7                        71.376
``reg_addr[0]`` to ``[5]``     6     M5 even bits, M7 odd      72.204 to 76.304
``reg_wdata[0]`` to ``[31]``   32    M5 even bits, M7 odd      77.148 to 102.544
``reg_ack``                    1     M5                        103.356
``reg_rdata[0]`` to ``[31]``   32    M7 even bits, M5 odd      104.144 to 129.564
============================== ===== ========================= ===================

South edge, pin centres at y = 0.2, from west to east:

============================== ===== ========================= ===================
Ports                          Pins  Layer                     x
============================== ===== ========================= ===================
``clk``                        1     M5                        69.372
``rst_n``                      1     M7                        71.120
``scan_en``                    1     M5                        72.780
``scan_mode``                  1     M7                        74.512
``scan_in[0]`` to ``[15]``     16    M5 even bits, M7 odd      76.188 to 101.840
``scan_out[0]`` to ``[15]``    16    M5 even bits, M7 odd      103.500 to 129.104
============================== ===== ========================= ===================

ECO revision
------------

``flow/eco.tcl`` moves each ``dict_`` pin to the south edge with the x position, layer and size
that it had on the north edge. The bit order, layers and step are therefore those of the base,
and only the pin centre moves from y = 199.6 to y = 0.2. No other pin moves, which the ECO's
sign-off configuration checks against the base (the frozen ports). In release 1.2 the final
DEF of the ECO revision (dev-8) differs from that of the base only in the 77 ``dict_`` pins, and
its supply pins are those of the base.

South edge of the ECO revision, pin centres at y = 0.2, from west to east:

============================== ===== ========================= ===================
Ports                          Pins  Layer                     x
============================== ===== ========================= ===================
``dict_valid``                 1     M5                        3.468
``dict_code[0]`` to ``[10]``   11    M7 even bits, M5 odd      4.304 to 12.240
``dict_value[0]`` to ``[63]``  64    M5 even bits, M7 odd      13.068 to 63.312
``dict_ready``                 1     M5                        64.140
``clk`` to ``scan_out[15]``    36    as in the base            69.372 to 129.104
============================== ===== ========================= ===================

The west half of the north edge is empty in the ECO revision, and the register port keeps its
place in the east half.

Metal-only revision
-------------------

The metal-only revision has the pins, budgets, SDC and views of the I/O ECO revision. Its cells
and their places are those of the I/O ECO revision, and its masks differ from them on M2 to M5
alone: every pin of the change keeps its V1 via in place, a spare output that the change uses
takes over the via of its stub, and the masks of V0, M1, V1 and M6 to M9 are unchanged
(``make check-meco-masks``, and sign-off's frozen layers), so it can be taken in place of the
I/O ECO revision without a change of base layers.
``make meco-views`` writes its views to ``build/views-meco``, with the patch of RTL, model and
testbench and the scripts that make it. The RETRIES counter of each revision is given in
*Biak-DGU interface*.

Spare cells
-----------

The base carries 42 groups of spare cells for later changes in metal (*Biak-DGU
specification*, Spare cells). They stand in the netlists as instances named ``spare_NN_*``,
with their inputs tied low. A free gate or tie-high output drives a net of its own named
``stub_<cell>_<pin>``, which carries only a V1 via and a short M2 shape for a later change in
metal and which nothing reads; a few outputs with no room for such a stub are open. Their flops are on the scan chains and
clocks of their domain, so the chain lengths in the netlist include them. A chip-level netlist
check should treat them as unconnected logic.

Port budgets
============

A budget is the external input or output delay of a port at the SS corner, in ps. Hold is
checked with an external delay of 0 on each port. Inputs are timed as driven by a
``BUFx4_ASAP7_75t_L`` and outputs as loading 5 fF. The budgets are set in
``constraints/dgu_func.sdc``, ``constraints/dgu_eco_func.sdc`` and ``constraints/dgu_shift.sdc``,
and held by ``signoff/dgu.limits.toml`` and, for the ECO, ``signoff/dgu_eco.limits.toml``.

================ ========================================================= =========== ====== ====== =====
Interface        Ports                                                     Clock       Base   ECO    Shift
================ ========================================================= =========== ====== ====== =====
bitmap           ``sel_valid``, ``sel_bits``, ``sel_ready``                ``clk``     550    650    4000
column stream    ``col_valid``, ``col_data``, ``col_width``, ``col_ready`` ``clk``     450    450    4000
values           ``val_valid``, ``val_data``, ``val_count``, ``val_last``, ``clk``     400    500    4000
                 ``val_ready``
dictionary load  ``dict_valid``, ``dict_code``, ``dict_value``,            ``clk``     450    450    4000
                 ``dict_ready``
register port    ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,  ``reg_clk`` 4000   4000   4000
                 ``reg_ack``, ``reg_rdata``
scan             ``scan_en``, ``scan_mode``, ``scan_in[14:0]``,            ``clk``     400    400    4000
                 ``scan_out[14:0]``
scan chain 15    ``scan_in[15]``, ``scan_out[15]``                         ``reg_clk`` 400    400    4000
================ ========================================================= =========== ====== ====== =====

The base and ECO columns apply in the functional mode. In shift mode ``scan_en`` is timed
against both clocks, because it reaches the flops of both domains. ``rst_n`` and ``reg_rst_n``
are asynchronous. The path from each reset pin to its synchronizer is bounded at 1 ns inside
the block and has no hold check.

Budgets count from the mean clock arrival at the block's registers, not from the clock pin.
The SDC gives each port delay against the clock pin of the register whose arrival is nearest
that mean at every corner (``at_mean_arrival``, from ``/opt/signoff/sdc.tcl`` of the sign-off
command). The registers on port paths arrive within 30.2 ps of the mean in the functional mode
in release-7, against a limit of 50 ps. The hand-off SDCs hold this reference as numbers, as
described under Views.

Each input of the bitmap, column, value and register ports has a register next to its pin,
and each output comes from a flop. The ``dict_`` registers sit in the west half of the core at
y = 147 to 155 (release-7), 45 to 53 µm below the pins of the base and about 150 µm above those
of the ECO revision. ``val_ready`` drives the load enables of the output registers through a
buffer tree.

The base keeps setup reserve on the ports whose budgets the ECO tightens by 100 ps. On the
final database of release-7 the script ``flow/report_paths.tcl`` reports +131.6 ps on the
``sel_`` inputs, +243.5 ps on ``sel_ready``, +162.4 ps on ``val_ready`` and +303.7 ps on the
``val_`` outputs.

Clocks and resets
=================

=========== ======================== ========== ==========
Clock       Pin                      ``func``   ``shift``
=========== ======================== ========== ==========
``clk``     south, M5, x = 69.372    1.000 ns   10 ns
``reg_clk`` north, M5, x = 68.940    10 ns      10 ns
=========== ======================== ========== ==========

The two clocks are asynchronous in both modes, and the chip need not relate their phases. Each
crossing inside the block passes a synchronizer or is qualified by one. Both clocks are timed
with 30 ps of setup and 8 ps of hold uncertainty, and with the same BUFx4 driver as the other
inputs.

Each reset is active low and passes a two-flop synchronizer on its own clock. The synchronizer
has no asynchronous clear, so assertion and release both take effect at clock edges. A reset
must stay asserted for at least four cycles of its domain's clock, with that clock running.
Until the reset has reached them, the flops of a domain keep whatever state they had. At
power-on the chip must therefore assert both resets with both clocks running, and take no
transfer from the block before the resets have taken effect. In run signoff-3 the gate-level
bench saw ``reg_ack`` raised without a request from a random start state while it held
``reg_rst_n`` for only about one and a half ``reg_clk`` cycles.

Either reset can be asserted and released at any time, alone or together with the other. The
SRAMs are not reset, so the dictionary survives both resets and holds no defined content after
power-on until the host loads it. The table gives what the chip sees when one domain is reset
alone. The complete rules, and the first access after each reset, are in *Biak-DGU interface*,
section Clocks and resets.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset alone
     - During the reset
     - After release
   * - ``rst_n``
     - ``sel_ready``, ``col_ready``, ``dict_ready`` and ``val_valid`` are low. Beats and words
       already taken, a beat not yet taken at the east port and the running chunk are lost. The
       register port keeps working and answers accesses that need the core with CORE_RESET.
     - The core takes no descriptor and holds ``dict_ready`` low until the register side has
       re-sent its mirror map and MAP_LOST has fallen. The counters restart from 0. The host
       restarts the lost chunk, and the sources restart on a chunk boundary.
   * - ``reg_rst_n``
     - ``reg_ack`` is low and no request is taken. The core finishes its current chunk and
       dictionary loads continue. A pending start that the core has not yet seen is lost.
     - The registers hold their reset values, and a request still high from before the reset is
       ignored until ``reg_req`` has been low. The mirror map returns to both entries disabled.

Scan
====

The block has full scan on 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, which shift while
``scan_en`` is high. Each flop except the four of the reset synchronizers is on a chain, and no
chain crosses between the clock domains. The lengths are those of the chain report
(``build/dgu/4_cts_scan_chains.txt``), with the 84 spare flops counted. ``make check-scan``
shifted all 16 chains through the netlist of release-7's base and found the inversions listed.
Each flop inverts, so a chain of odd length inverts.

============ =========== ============================================ ====================
Chains       Clock       Flops                                        Inverting
============ =========== ============================================ ====================
0 to 14      ``clk``     422 on even chains, 421 on odd chains        odd chains
15           ``reg_clk`` 199                                          yes
============ =========== ============================================ ====================

Shift uses the ``shift`` mode, with ``scan_mode`` at 1 and both clocks at 100 MHz. Capture is
timed only at that period, because ``shift`` leaves ``scan_en`` free and ``func`` holds it at
0, and no at-speed capture mode is constrained. The crossings between the domains keep their
asynchronous bound in ``shift`` as well, so a pattern must not depend on a capture that is
launched in one domain and taken in the other.

In operation the chip holds ``scan_en`` and ``scan_mode`` at 0, as the functional constraints
assume. No logic in the block reads ``scan_mode``, which only selects the timing mode at chip
level. The SRAM chip enables are held off while ``scan_en`` is high, and shifting leaves the
dictionary unchanged. The ECO revision changes no flop and no chain.

Power
=====

The block has one supply domain, ``VDD`` and ``VSS``, at 0.70 V nominal. Its supply pins are the
M9 straps of the mesh, 1.8 µm wide, which run the height of the core from y = 2.151 to
y = 197.649 (``build/dgu/6_final.def``).

======= ====== ===================================
Net     Straps x of strap centres
======= ====== ===================================
``VDD`` 22     5.88 to 131.88, 6.0 µm pitch
``VSS`` 22     3.08 to 129.08, 6.0 µm pitch
======= ====== ===================================

The static drop is judged from assumed bump sites, which stand for the chip-level connection.
Each rail has 16 µm bumps on a square grid of 50 µm pitch. The VSS grid is offset by half a
pitch in both directions, and ``flow/feed_points.tcl`` centres the two grids together on the
die. A bump feeds each strap of its rail that runs under its pad, which gives 28 feed points
for each rail, listed under ``[power]`` in ``signoff/dgu.toml``. Those feed points, and the
sites in the table, were found on the die of release 1.1.

======= ============================= ==============================
Net     Bump centres, x               Bump centres, y
======= ============================= ==============================
``VDD`` 4.082, 54.082, 104.082        12.4, 62.4, 112.4, 162.4
``VSS`` 29.082, 79.082, 129.082       37.4, 87.4, 137.4, 187.4
======= ============================= ==============================

On the die of release 1.2 the script places every bump 0.054 µm further west, and the VSS
bumps then feed the strap at x = 21.08 in place of the one at x = 87.08, still 28 points for
each rail. The figures below rest on the sites in the table.

From these sites the static drop in release-7 is 0.86% on VDD (6.0 mV) and 1.01% on VSS
(7.1 mV), against a limit of 2% per rail. The analysis gives each SRAM 4.88 mW, because the
locked limits add 2 mW to the 2.88 mW that its Liberty view states. The result therefore bounds the
requirement of 2 mW for each SRAM from above. The drop from the chip supply down to the bump
sites adds to these figures, as does any chip grid between a bump and the block's straps. A
chip whose bumps sit elsewhere over the block must feed the straps of each rail at least as
densely.

The power on the bench workload (7,276 cycles at 1.0 GHz) is 62.8 mW at the typical corner in
release-7. The ten SRAMs account for 48.8 mW of it at 4.88 mW each (sign-off report of
release-7).

Figures on the typical SRAM view
================================

``fakeram_256x64`` has only a typical Liberty view. The constraints use it at the SS and FF
corners with a derate of 10% early and late, twice that of the cells. The following figures
rest on that view and are estimates:

* setup and hold slack of paths that start or end at an SRAM, in release-7 and in the timing
  models of either revision
* the SRAM power, and with it the power of the block and the IR drop figures above

No port path passes through an SRAM, so the port timing of the models does not rest on that
view.
