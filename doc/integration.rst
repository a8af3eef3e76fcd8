=====================
Biak-DGU integration
=====================

Biak-DGU is delivered as one hardened block, ``dgu``, with ten ``fakeram_256x64`` SRAMs
inside it. The accelerator places 16 copies. This note covers what the chip level must
provide and what it receives. The ports, registers and outcomes are specified in
*Biak-DGU interface*, and the design behind them in *Biak-DGU specification*.

Views
=====

``make views`` builds the hand-off views of a revision from its routed database.

============== ==================================== ===========================================
View           File                                 Note
============== ==================================== ===========================================
layout         ``build/views/dgu.gds``              cells kept as instances, ASAP7 layer map
abstract       ``build/views/dgu.lef``              pins on M4 to M7, supply pins on M9
netlist        ``build/views/dgu.v``                after scan stitching and repair
timing         ``build/views/dgu_ss.lib``, ``_ff``  one OpenROAD session for each corner
parasitics     ``build/views/dgu.spef``             extracted from the final layout
constraints    ``build/views/dgu_func.sdc``,        functional and scan shift modes
               ``build/views/dgu_shift.sdc``
============== ==================================== ===========================================

``make eco-views`` writes the same set for the ECO revision in ``build/views-eco``, with the
ECO's functional SDC and the ECO scripts (``eco.tcl``, ``eco_route.tcl``, ``eco_clean.tcl``,
``eco_final.tcl``) beside them.

The timing views are written from an SDC without ``set_driving_cell``, because the block's
own driver would otherwise be counted into every arc. Each corner is written in a session
of its own, because a session with both corners loaded gives the fast view the slow
clock-to-output delays.

Clocks and resets
=================

``clk`` runs at 1.0 GHz and ``reg_clk`` at 100 MHz, and the two are asynchronous. Both
must run for at least four cycles of their own while their reset is asserted, because
each reset is taken through a two-flop synchronizer that times both its assertion and its
release. ``rst_n`` and ``reg_rst_n`` can be asserted and released at any time and
independently. The chip-level tree must deliver ``clk`` to the block's clock pin with the
insertion delay that the timing view states, since the port budgets count from the mean
clock arrival at the block's registers.

Port budgets
============

The block meets the budgets below with the external delay counted from its mean register
clock arrival. The ECO revision moves the dictionary pins and tightens two budgets.

=============== ================= ======== ============ ==================
Interface       Ports             Edge     Base budget  ECO budget
=============== ================= ======== ============ ==================
bitmap          ``sel_*``         west     550 ps       650 ps
column stream   ``col_*``         west     450 ps       450 ps
values          ``val_*``         east     400 ps       500 ps
dictionary load ``dict_*``        north    450 ps       450 ps (south)
register port   ``reg_*``         north    4 ns         4 ns
scan            ``scan_*``        south    400 ps       400 ps
=============== ================= ======== ============ ==================

Every input is registered at the block's edge and every output comes from a flop, so a
port path inside the block is one register and its wire.

Power
=====

The block's supply pins ``VDD`` and ``VSS`` are on M9 straps. Its static drop is judged
from bump sites on those straps, 16 µm bumps on a 50 µm grid for each rail, and is held
to 2% per rail from there. The drop above the bumps belongs to the package and the chip.
A chip whose bumps sit elsewhere over the block must feed each rail's straps at least as
densely. The sites and the figure are stated in *Biak-DGU specification*.

Scan
====

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are clocked by
``clk`` and chain 15 by ``reg_clk``. ASAP7 scan flops have an inverting output, so a chain
may invert the shifted data, and the chain lengths and inversions are listed in the
scan report of each build. SRAM enables are held off while ``scan_en`` is high.
