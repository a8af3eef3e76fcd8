======================
Biak-DGU specification
======================

Biak-DGU is the selection-compaction and dictionary-decode gather unit of one slice of the columnar analytics accelerator, which holds 16 such slices.
For each column chunk it takes a selection bitmap and a stream of bit-packed dictionary codes, keeps the rows that the bitmap selects, looks up each surviving code in an on-chip dictionary of 2,048 64-bit values and returns the values in row order, eight to a 512-bit beat.
The block is hardened flat in ASAP7 at 1.0 GHz as the single level ``dgu``.
It has about 50,000 standard cells and ten 256 × 64 SRAMs (``fakeram_256x64``).

The ports, the register map and the outcome wherever requests can meet are specified in *Biak-DGU interface*.
This document describes the design behind them.

Parameters
==========

``dgu`` has one parameter, LANES.
The other sizes are fixed and are listed here for reference.

============== ===== ==========================================
Name           Value Note
============== ===== ==========================================
LANES          8     6 to 8 allowed, chosen after the first synthesis
ROWS_PER_BEAT  16    bitmap rows in one beat
STREAM_BITS    256   column word
CODE_BITS      11    code widths 1 to 11
BANKS          8     bank = code[2:0], address = code[10:3]
MIRRORS        2     copies of the two banks named in the mirror map
VALUE_BITS     64    dictionary value
BEAT_VALUES    8     values in one 512-bit output beat
============== ===== ==========================================

The requirements accept 6 to 10 lanes, but 9 and 10 cannot keep one value per lane per cycle because the east port carries at most eight values a cycle.

Function
========

A chunk is started through the register port with its row count.
Its selection bitmap arrives in beats of 16 rows, and its codes arrive packed LSB first in 256-bit column words at a width of 1 to 11 bits that is set per chunk.
A code can cross from one column word into the next.
The rows that the bitmap selects (survivors) are decoded to the dictionary value of their code and leave in row order, eight to a beat.
The exact formats are given in *Biak-DGU interface*.

These decisions apply to each chunk:

* The chunk runs with the width of its first column word, with widths 0 and 12 to 15 taken as 11. Any other width seen in the chunk raises WIDTH_ERROR but changes nothing. The number of words that the chunk takes therefore stays fixed, and later chunks stay aligned.
* A chunk of zero rows takes no beat and no word. Like a chunk without survivors, it gives one beat with ``val_count`` 0 and ``val_last`` 1, which lets the result writer see each chunk close.
* A beat leaves as soon as it holds eight values, without ``val_last``. Once the chunk's final bitmap beat has been compacted, one more beat carries ``val_last`` and the N mod 8 values still staged (0 to 7, for N survivors). Its latency is counted from that bitmap beat (DR-02 and DR-04). The split depends only on N, never on how rows were grouped.
* Value slots at and above ``val_count``, and all of ``val_data``, ``val_count`` and ``val_last`` while ``val_valid`` is low, are zero.
* A chunk starts on a new bitmap beat, a new column word and a new row group.

The dictionary value of code c lives in bank c[2:0] at address c[10:3].
The mirror map has two entries, each an enable bit and a bank number, and a lookup can use a mirror only while its entry is enabled and names the lookup's bank.
A dictionary load writes its bank and every mirror whose entry names that bank, enabled or not. A mirror can therefore be filled before its entry is enabled.
The host loads a chunk's dictionary before it starts the chunk.

Pipeline and latency
====================

Each cycle the compactor issues one row group, which is the next LANES survivors in row order.
Lane i carries the group's i-th survivor in row order, lane 0 the earliest.
A group takes rows from the current bitmap beat and, when the next beat is already waiting in the skid, from that beat too, to avoid idle lanes at the end of a beat.
Ready signals cross at most one stage combinationally, and each stage boundary that can stall is a skid stage.

===== ================================ =======================================================
Stage Unit                             Work in the cycle
===== ================================ =======================================================
IN    ``dgu_sel_in``, ``dgu_col_in``   bitmap beat and column word captured at the pins
CMP   ``dgu_compact``                  rank the set bits of two beats, pick the next LANES survivors, mask rows past the chunk end
OFS   ``dgu_unpack``                   lane bit offset = group base offset + row distance × w
EXT   ``dgu_unpack``, ``dgu_funnel``   funnel shift of the 768-bit window to each lane's code, masked to w
REQ   ``dgu_arbiter``                  bank, mirror-hit, same-bank and same-address matrices of the group
ARB   ``dgu_arbiter``                  grants, pending-state update, address and enable select
MEM   ``dgu_arbiter``                  SRAM input registers at the channel mouths
RD    ``dgu_return_xbar``              SRAM read and 10-to-1 value select into each lane's value register
PK    ``dgu_packer``                   completed group appended to the staging row, beat formed
OUT   ``dgu_packer``                   output and skid registers drive the ``val_`` pins
===== ================================ =======================================================

The compactor ranks the set bits by a parallel prefix count.
This is the parallel form of the find-first-set-and-clear encoder described in *Microarchitecture of VLSI Computers*, chapter "Microarchitecture of the MC 68000 and Evaluation of a Self Checking Version", section 1-3 (Low Order Address Processing Sub-part), where the priority encoder finds the lowest set bit and clears it one bit at a time.
Each lane extracts its code with a funnel shifter, the double-word shifter of the same book (chapter "Micro/370", section 2.11, Shifter) widened to the three-word window.

A group spans at most 32 rows, so its codes cover at most 32 × 11 = 352 bits from a base offset below 256 and end before bit 608.
The column window therefore holds three words (768 bits), and each lane's funnel has ten select levels.
The window loads as many words in a cycle as the skid holds, and a chunk start costs no bubble.

Latency is counted for each output beat as defined in *Biak-DGU interface*.
A beat whose last group issues at once leaves 9 cycles after the edge that accepts its bitmap beat, one cycle for each stage after IN.
The worst conflict-free case is a dense beat (16 survivors) that reaches CMP with survivors of earlier beats still ahead of it.
With a survivors ahead, its last group issues ceil((a + 16) / LANES) − 1 cycles late.

The input queue bounds a.
It holds up to three beats and takes a third beat only when the coming head is used up by one group.
Below eight lanes it also takes a third beat only when the running chunk goes on past that beat and when the coming head and the beat behind it hold at most 6 × LANES − 16 survivors.
The beat behind is counted by its survivors, also while it is still at the pins.
A third beat taken under this limit has at most 5 × LANES − 16 survivors ahead of it, so its last group issues at most four cycles late.
A coming head that one group uses up holds at most LANES survivors, so at seven lanes the limit is never reached, and at six lanes a beat at the pins stops the third beat only when it holds 15 or 16 survivors.
Two flat detectors on ``sel_bits`` find those two counts, which keeps the path from ``sel_bits`` to the ``sel_ready`` register short.

===== ============================ ============== ========== =============== =======
LANES Groups for 16 survivors      Survivor limit Largest a  Last group late Latency
===== ============================ ============== ========== =============== =======
8     2                            not applied    16         3               12
7     3                            26             16         4               13
6     3                            20             14         4               13
===== ============================ ============== ========== =============== =======

At eight lanes a chunk boundary in the queue adds at most the cycle of the empty ``val_last`` beat that follows a chunk ending on a full beat.
Below eight lanes the boundary's partial group would add a group, so a third beat is not taken across it.
Against the limit of 13 cycles one cycle is spare at eight lanes, and the pipeline may gain at most one stage beyond the ten above.
That stage goes where placed timing shows a split is needed, and EXT and ARB are the likely places.
At six and seven lanes no cycle is spare.

Conflict-free, with survivors and column words waiting and ``val_ready`` high, one group passes ARB each cycle, which is one value per lane per cycle.
The survivor limit refuses a third beat only when the coming head and the beat behind it hold at least 6 × LANES − 15 survivors, which is more than the next two groups take, so a refusal never leaves a group short.
Below eight lanes the final beat of a chunk is not taken as a third beat, and the group ahead of it can then be short, which costs at most one cycle for each chunk.

Arbitration
===========

The resources are banks 0 to 7 and mirrors 0 and 1.
Each is a single-port SRAM that serves one address a cycle.

1. Each pending lane requests the bank of its code (code[2:0]). An enabled mirror of that bank can also serve it.
2. Each bank serves its lowest-numbered pending lane, together with the other pending lanes of that bank at the same address.
3. Each enabled mirror serves the highest-numbered pending lane of its bank, together with the lanes at the same address. Rules 2 and 3 run in parallel, and when both pick the same address the lanes are served once.
4. A dictionary load reserves its bank and the mirrors that copy that bank for its write cycle, and the arbiter grants nothing on those SRAMs in that cycle.
5. Served lanes clear their pending bits in the grant cycle, and the losers request again in the next cycle. The next group enters ARB in the cycle after the last pending lane of the current group is served.
6. When a mirror-map update applies, the registered mirror hits in REQ and ARB are cleared in the same cycle and those lanes fall back to their banks. Lookups already granted complete.

The loop from pending state through the grants back to pending state must close in one cycle.
The matrices are computed in REQ and registered. ARB then holds only the priority select and the pending update, and its cells may use SLVT.
The worst group, eight distinct addresses in one bank, takes eight cycles with no mirror and four with one.
Each group completes once loads on its banks pause.

The bank and mirror targets of a load are decoded once, in the cycle in which the arbiter reserves them, and travel with the write to the SRAMs one cycle later.
Decoding them again at the write would let a map update that applies in between add a mirror on which a lookup has just been granted (SR-1 in *Biak-DGU design review*).
A load reserved before an update therefore still writes the mirrors of the old map.
This does no harm because the host reloads a re-banked mirror only after its map write has been acknowledged, and the acknowledge follows the update.

Loads have priority over lookups on the SRAMs that they write.
A lookup granted before a load reads the old value and one granted after reads the new value.

Units
=====

Each module is in a file of the same name under ``rtl/``.
SRAMs, clock gates and synchronizers are used only through their wrappers.

======================================== ==========================================================
Module                                   Function
======================================== ==========================================================
``dgu``                                  top, instances and port wiring
``dgu_sel_in``                           bitmap skid with registered ``sel_ready``
``dgu_col_in``                           column skid, width capture and check, three-word window
``dgu_compact``                          survivor selection over two beats, chunk row count, descriptor take
``dgu_unpack``, ``dgu_funnel``           lane offsets, one funnel shifter per lane
``dgu_arbiter``                          request matrices, grants, combining, pending state, SRAM input registers
``dgu_dict_in``                          dictionary load skid and the write path to banks and mirrors
``dgu_sram``                             wrapper of one ``fakeram_256x64``, chip enable held off by ``scan_en``
``dgu_return_xbar``                      value select and lane value registers
``dgu_packer``                           beat packing, count and last, staging row, output and skid registers
``dgu_regs``                             register port, registers and pending descriptor (``reg_clk``)
``dgu_cdc``                              descriptor, mirror-map and counter handshakes between the domains
``dgu_counters``                         event counters (``clk``)
``dgu_sync``, ``dgu_reset_sync``         two-flop synchronizer and reset synchronizer
``dgu_clock_gate``                       wrapper of ``ICGx1_ASAP7_75t_L``
======================================== ==========================================================

Register groups of 32 bits or more that share a load enable are clocked through ``dgu_clock_gate``.
These are the column window words, the lane value registers, the SRAM input registers and the packer staging and output registers.

The east output stage is an output register and one skid register.
The output register loads whenever ``val_ready`` is high at the pin or ``val_valid`` is low.
The staging row moves a beat on whenever the skid register is empty, judged by a registered skid-occupied flag and not by ``val_ready``.
``val_ready`` therefore drives only the output register enables, and a result writer that waits for ``val_valid`` before raising ``val_ready`` still receives each beat once (DR-03 and SR-5).

Clocks, resets and modes
========================

=========== ================ ========= =========
Clock       Source           ``func``  ``shift``
=========== ================ ========= =========
``clk``     port ``clk``     1.000 ns  10 ns
``reg_clk`` port ``reg_clk`` 10 ns     10 ns
=========== ================ ========= =========

The two clocks are asynchronous in both modes.
Each crossing passes a synchronizer or is qualified by one, and is bounded with ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``.
The descriptor and the mirror map cross from ``reg_clk`` by four-phase level handshakes whose requests reset to zero.
Counters cross from ``clk`` as a snapshot taken on request, held in a register that ``rst_n`` does not clear.

Each reset port passes a synchronizer in its own domain, which times both assertion and release to a clock edge.
All flops have a synchronous active-high reset from that synchronizer (``reset`` for ``clk``, ``reg_reset`` for ``reg_clk``), because no ASAP7 scan flop has an asynchronous one.
The clock must run for at least four cycles of the domain's clock while its reset is asserted.
The SRAMs are not reset, and the dictionary survives either reset.

=============== ===================================================== ======================================================
Reset           Clears                                                After release
=============== ===================================================== ======================================================
``rst_n``       pipeline, groups, packer, counters, core copies of    The core raises MAP_LOST, uses no mirror, holds ``dict_ready`` low
                the descriptor and the mirror map                     and takes no descriptor until the register side has re-sent its map.
``reg_rst_n``   register port, registers, pending descriptor,         The core finishes its current chunk. The register side sends its reset
                handshake state                                       map (both entries disabled) at once as an ordinary update.
=============== ===================================================== ======================================================

The handshakes follow four rules so that a reset of either side can neither replay nor create a transfer:

* A receiver takes a request, after its own reset, only once it has seen the request low.
* A sender raises a request only while the acknowledge is low.
* The descriptor and map data registers of the crossings are not reset. They are loaded only when a new request is prepared, with request and acknowledge both low. The core then sees either the old complete data or nothing (SR-3).
* The core takes no descriptor while MAP_LOST is high. The register side raises a descriptor request only while it sees MAP_LOST low, and withdraws it, dropping the start, if MAP_LOST rises before the acknowledge (SR-4).

=========== ========================================== ==================================
Mode        Case analysis                              Purpose
=========== ========================================== ==================================
``func``    ``scan_en`` = 0, ``scan_mode`` = 0         operation at 1.0 GHz
``shift``   ``scan_mode`` = 1, ``scan_en`` left free   scan shift at 100 MHz on 16 chains
=========== ========================================== ==================================

Full scan covers all flops except the reset synchronizers.
No chain crosses between the clock domains, and no chain ends on the first stage of a synchronizer.
SRAM chip enables are gated off by ``scan_en`` in the RTL, and the clock gates take ``scan_en`` on their test enable.

Floorplan
=========

Outline
-------

The outline is a rectangle with height to width 3 to 2 and its long edges west and east.
Its core area A follows the convention of OpenROAD's ``initialize_floorplan -utilization``.

::

   A = (A_cells + A_macros) / 0.50
   W = sqrt(A / 1.5)
   H = 1.5 W

The ten SRAMs cover 10 × 16.72 µm × 42.00 µm = 7,022 µm².
With the planning estimate of 6,000 µm² of standard cells, A = 26,045 µm², which gives W = 131.8 µm and H = 197.7 µm.
The height is then set to a whole number of 0.270 µm rows and the width to a whole number of 0.054 µm sites, which gives 131.76 µm by 197.64 µm (732 rows).
The row count is kept at 4 modulo 8 so that the flipped macros flush with the north edge have their M4 pins on the track grid.

The RTL is frozen at commit 651b6ec, and later changes to it need a reason from a report, a review or a failing test.
The floorplan is sized from each synthesis of the frozen RTL.
The synthesis of commit 651b6ec gives 5,774 µm² of cells, so A = 25,593 µm², W = 130.62 µm and H = 195.93 µm.
With 724 rows and whole sites the core is 130.90 µm by 195.48 µm (25,588 µm²).
The die adds 1.08 µm at the west and east and 2.16 µm at the north and south for the rails, which makes it 133.06 µm by 199.80 µm (26,585 µm²).
This width is above 126 µm, so the channels stay at 12 µm.

Macro rows
----------

The SRAMs form a ring around the logic, five in a row flush with the north core edge and five flush with the south edge.
Each macro has all its pins on one 42 µm edge (west in R0), with the read data at one end and the address, write enable, chip enable and clock pins in the last 4 µm of the other end.
Neighbours are paired with their pin edges facing a shared channel, and the mirror in the middle of each row faces a channel of its own.

=========== ================================================================================
Row         Macros and orientations, west to east
=========== ================================================================================
north       bank 0 (R180), bank 1 (MX), mirror 0 (MX), bank 2 (R180), bank 3 (MX)
south       bank 4 (MY), bank 5 (R0), mirror 1 (R0), bank 6 (MY), bank 7 (R0)
=========== ================================================================================

These orientations turn the address and enable pins of all ten macros toward the middle band and put the read data pins at the far end of the channel.
Macros are not rotated.

Channels
--------

A channel is 12 µm wide.
A row of five macros with three channels needs 5 × 16.72 + 3 × 12 = 119.6 µm.
Whatever width is left over stays as one gap between the mirror and its east neighbour.
When the outline is under 126 µm wide, the gap holds at 6.4 µm and the three channels narrow together, to no less than 8 µm.
The narrowest outline is therefore 5 × 16.72 + 3 × 8 + 6.4 = 114.0 µm wide, which at 3:2 and 50% utilization is reached at about 2,725 µm² of cells.
The planned outline leaves 12 µm channels and a gap of 131.76 − 119.6 = 12.16 µm.

A channel carries the macro signals into the middle band.
It holds only the hold buffers and repeaters of the SRAM inputs, under a soft placement blockage.

Middle band
-----------

The band between the macro rows is H − 2 × 42.00 = 113.64 µm tall.
It holds the logic in data-flow order from west to east:

* West third: input skids, column window, compaction, unpack and the dictionary input registers.
* Centre: arbiter, request select, return crossbar and lane value registers.
* East third: packer, staging row and output registers.

The return crossbar brings 640 SRAM output wires from the six channel mouths into the centre. Routing demand peaks there, and the centre keeps a lower placement density than the rest of the band.
The dictionary input registers sit about equally far from the base ``dict_`` pins (north-west) and the ECO pins (south-west).
Each SRAM row has its own write and input registers at its channel mouths.

Pins
----

Pins are placed by script in bit order.
West and east pins lie within the middle band on M4 and M6, and north and south pins on M5 and M7.
Each group of pins is spread evenly over its span, 2 µm in from each end, alternating between the two layers, and each pin sits on a track of its own layer.
The pitch on one layer is therefore twice the step along the edge.

==================== ============================================= ===== ========= ======== ========= ==================
Edge                 Ports                                         Pins  Span      Layers   Step      Pitch on one layer
==================== ============================================= ===== ========= ======== ========= ==================
west, middle band    ``sel_`` (18), ``col_`` (262)                 280   109.64 µm M4, M6   0.392 µm  0.783 µm
east, middle band    ``val_``                                      519   109.64 µm M4, M6   0.211 µm  0.423 µm
north, west half     ``dict_``                                     77    61.88 µm  M5, M7   0.804 µm  1.607 µm
north, east half     ``reg_``, ``reg_clk``, ``reg_rst_n``          75    61.88 µm  M5, M7   0.825 µm  1.650 µm
south, east half     ``clk``, ``rst_n``, ``scan_``                 36    61.88 µm  M5, M7   1.719 µm  3.438 µm
south, west half     empty in the base, ``dict_`` after the ECO    77    61.88 µm  M5, M7   0.804 µm  1.607 µm
==================== ============================================= ===== ========= ======== ========= ==================

The east edge is the densest.
Its pins are 0.423 µm apart on each layer, which is about 8.8 tracks of M4 (0.048 µm) and 6.6 tracks of M6 (0.064 µm), so neighbours on one layer stay at least 6 tracks apart after snapping.
If the outline changes at RTL freeze, the spans follow the band height and half the width.

Power grid
----------

The grid uses M1 and M2 rails, M5 and M6 straps, M7 straps and a mesh on M8 and M9, which carries the block's supply pins.
Signals use M1 to M7 only.
Each SRAM's M4 supply pins are strapped by M5 over the macro.

Static IR drop must stay within 2% of the supply on each rail (14 mV at 0.70 V), at 2 mW for each SRAM and the logic power of the workload simulation.
The design is flat, and the whole 2% belongs to this level.
The block has no supply pads of its own, so the drop is judged from the chip's bumps down.
Each rail is taken to have 16 µm bumps on a square grid of 50 µm pitch, with the VSS grid offset by half a pitch in both directions and both grids centred on the die.
That gives each rail three columns and four rows of bumps over the block, and no bump of one rail closer than 35 µm to one of the other.
A bump lands on every M9 strap of its rail that runs under its pad, and each such landing is one feed point of the sign-off run, at the strap's centre line and the pad's centre.
The M9 straps are 6.0 µm apart for each rail, so every bump has two or three of them under it.
``flow/feed_points.tcl`` prints the points from the grid, and ``signoff/dgu.toml`` lists them under ``[power]``.
The drop from the bumps to the package is the chip's, and lies outside this figure.
The strap pitches are set by static IR analysis, and the drop figure is the one reported by the sign-off run.
The analysis charges each SRAM 4.88 mW, which is the 2.88 mW of its Liberty view at the workload plus the 2 mW that the limits add on top.
That figure bounds the 2 mW of the requirement from above, so a grid that meets 2% at it meets the requirement too.

=========== ============= ========== ==================================================
Layer       Width         Pitch      Role
=========== ============= ========== ==================================================
M1, M2      0.018 µm      rows       cell rails
M5          0.12 µm       5.4 µm     rails to M6; 2.16 µm over each SRAM
M6          0.288 µm      5.4 µm     horizontal, into each SRAM's M5 straps
M7          0.544 µm      5.4 µm     vertical
M8, M9      1.8 µm        6.0 µm     mesh under the bumps, 1.0 µm between straps
=========== ============= ========== ==================================================

The SRAMs set the grid.
They draw 49 mW of the 62 mW of the workload, in two rows along the north and south edges, and the north row lies up to 35 µm from the nearest VDD bump row.
With M6 and M7 at 10.8 µm and M8 and M9 straps of 1.6 µm the drop reached 3.9% on VDD at the north row.
M6 and M7 carry under 4% of the signal tracks, so their pitch is halved, and M8 and M9, which carry no signal, are filled to 1.8 µm straps.
Straps of 1.8 µm stay under the 1.805 µm width at which the LEF asks for two cuts, and keep the 1.0 µm spacing of wide metal on those layers.

Timing
======

The slow corner is SS, 0.63 V, 100 °C, with 5% OCV derates on cells and nets and 10% on the SRAM, whose timing view is typical only.
Setup uncertainty is 30 ps, which leaves 970 ps of the cycle.
Hold is checked at SS and FF with 8 ps of uncertainty.
Clock skew must stay within 80 ps.
SLVT cells may make up at most 35% of the cells, and LVT cells are unrestricted.

Port budgets are external input and output delays at SS, counted from the mean clock arrival at the block's registers.
Each port of the bitmap, column, value and register interfaces has a register right at it.
The ``dict_`` registers sit in the west third of the band, about 100 µm from the pins in the base and in the ECO.
The base keeps at least 130 ps of setup slack on the ``sel_`` and ``val_`` paths and 150 ps on ``dict_`` paths, because the ECO adds 100 ps of external delay or a long route and may not move a flop's clock arrival by more than 5 ps.

.. list-table::
   :header-rows: 1
   :widths: 32 22 16 30

   * - Path
     - Base budget
     - ECO budget
     - Planned use
   * - ``sel_`` input to first register (550 ps outside, 650 ps after the ECO)
     - 1000 − 550 − 30 − setup ≈ 400 ps
     - ≈ 300 ps
     - register at the pin, about 60 ps
   * - register to ``sel_ready``
     - 1000 − 550 − 30 = 420 ps
     - 320 ps
     - register at the pin, about 120 ps
   * - ``col_`` input to first register (450 ps outside)
     - 1000 − 450 − 30 − setup ≈ 500 ps
     - unchanged
     - register at the pin
   * - register to ``col_ready``
     - 520 ps
     - unchanged
     - register at the pin
   * - ``dict_`` input to input register (450 ps outside)
     - ≈ 500 ps
     - ≈ 500 ps, from the south-west pins
     - about 100 µm of route, 150 ps kept
   * - register to ``dict_ready``
     - 520 ps
     - 520 ps
     - route of about 100 µm
   * - register to ``val_`` outputs (400 ps outside, 500 ps after the ECO)
     - 1000 − 400 − 30 = 570 ps
     - 470 ps
     - register at the pin, about 120 ps
   * - ``val_ready`` to output register load
     - 1000 − 400 − 30 − setup ≈ 545 ps
     - ≈ 445 ps
     - buffer tree to 520 loads, under 415 ps
   * - ``reg_`` ports (4 ns outside, ``reg_clk``)
     - 10 − 4 − 0.03 − setup ≈ 5.9 ns
     - unchanged
     - registers at the pins
   * - ``scan_`` ports in ``func`` (400 ps outside)
     - ≈ 550 ps
     - unchanged
     - held constant by case analysis in ``func``
   * - arbiter loop, pending to pending
     - 970 ps − setup
     -
     - priority select and pending update on registered matrices, SLVT allowed
   * - ARB to SRAM input register
     - 970 ps − setup
     -
     - address select and up to 110 µm
   * - SRAM read to lane value register
     - 970 − 240 = 730 ps
     -
     - up to 150 µm and a 10-to-1 select, about 500 ps
   * - funnel shift
     - 970 ps − setup
     -
     - ten select levels on a 768-bit window with fanout 8, about 700 ps

The SRAM clock-to-output time is 218 ps in its typical view, which becomes 240 ps with the 10% derate.
In shift mode each port has 4 ns of the 10 ns period outside the block.

SRAM input hold
---------------

The SRAM requires 50 ps of hold on its inputs (DR-13).
At FF with the 10% derate and 8 ps of uncertainty the inputs need 50 × 1.1 + 8 = 63 ps from clock to pin.
An input register beside the macro gives about 28 ps, which is 35 ps short on each of the 640 write data pins and on the address and enable pins.
The channels therefore hold the hold buffers and repeaters of these inputs, and the size estimate includes 1,000 to 2,000 of them.
The SRAM figures rest on the typical-only SRAM model and are estimates.

Size
====

About 5,200 flops are planned.

========================================================= =======
Register group                                            Flops
========================================================= =======
column skid and three-word window                         1,300
lane value registers (8 × 64)                             512
packer staging, skid and output registers                 2,000
dictionary write and SRAM input registers                 350
front pipeline, arbiter state, register block, counters   1,040
total                                                     5,200
========================================================= =======

The plan estimates about 46,000 cells at LANES = 8, and the 1,000 to 2,000 SRAM hold buffers come on top, for 47,000 to 48,000 cells and about 6,000 µm² of cell area.
The count of the first synthesis replaces these estimates.
LANES then stays at 8 unless a smaller value comes nearer 50,000 cells, and a count still far from 50,000 corrects the planned size, not the function.

The synthesis of commit 192f26c gives 47,626 cells flat and 5,782 µm² of cell area (LEF outlines) at LANES = 8, with 6,434 scan flops and 44 clock gates.
LANES therefore stays at 8, which is the value nearest 50,000 cells.
The frozen RTL of commit 651b6ec gives 47,699 cells.
Before flattening, where logic shared across units is still counted in each, the units divide as follows.

========================= ======= ==========
Unit                      Cells   Area (µm²)
========================= ======= ==========
``dgu_packer``            13,281  1,498
``dgu_funnel`` (8)        12,752  1,395
``dgu_return_xbar``       6,648   1,144
``dgu_unpack``            4,648   550
``dgu_col_in``            4,622   678
``dgu_arbiter``           3,455   477
``dgu_compact``           2,477   295
``dgu_counters``          1,231   161
``dgu_cdc``, ``dgu_regs`` 1,265   166
other units               640     97
========================= ======= ==========

The return side holds three group slots (1,536 value flops against the 512 planned), because a group a cycle must keep flowing while two groups are in the SRAM and read stages and the packer may stall.
The outline is set from this synthesis (see Floorplan).

Spare cells
===========

The base carries spare cells so that a later change of function can be made in the metal layers alone.
They are the block's provision for such changes and serve no function until a change connects them.
The synthesized cell count stays the design's size, and the spares are counted apart from it.

A spare group holds 17 cells:

============================================= ====== =====================================
Cells                                         Count  Use
============================================= ====== =====================================
``NAND2x1``, ``NOR2x1``                       1 each logic
``INVx1``, ``INVx2``                          1 each logic, polarity
``AOI22x1``, ``OAI22x1``                      1 each two-level logic, muxes
``XOR2x2``, ``AND2x2``, ``OR2x2``             1 each logic
``BUFx4``                                     1      repeater
``NAND2x1``, ``NOR2x1``, ``INVx1`` in SLVT    1 each fast paths, since a metal change can't swap threshold
``SDFHx1``                                    2      state, on the group's clock and scan chain
``TIEHIx1``, ``TIELOx1``                      1 each constants for the group and for a change
============================================= ====== =====================================

All other cells are LVT.
Every gate input is tied to the group's tie-low cell, and no gate output drives a cell.
Gates and tie cells are dont_touch, so that no repair, resizing or removal takes them.

Every ASAP7 cell pin is on M1, and the V1 via that lands a wire on a pin draws an M1 enclosure of its own.
A change that connected a bare spare output would therefore add shapes to the M1 mask, which a metal-only change must leave as it is.
So after routing, ``flow/stubs.tcl`` gives each free spare output (the gates' and the tie-high cells') a V1 via whose M1 enclosure lies inside the pin, with an M2 shape of the layer's minimum area along its track.
The via and shape are the wiring of a net of their own, ``stub_<cell>_<pin>``, which no cell reads.
Each is placed clear of the wiring and of the cells' own M2 and V1 shapes, and the router's rule check then runs over every 20 µm tile that holds one; a stub in a marker is taken out again.
An output with no clear place stays open, and a change takes such a gate only where no gate with a stub is within reach.
``build/dgu/reports/stubs.txt`` lists each stub and each output left open.

There are 42 groups, 714 cells and 85.7 µm² of cell area, about 1.5% of the cells at placement and 1.2% of the final cells.
Thirty groups stand on a grid of six columns and five rows over the middle band (21.8 µm by 22.3 µm), so that every point of the band is within about 15 µm of a group.
Ten more stand at the channel mouths, one in front of the address pins of each SRAM, 2 µm into the band and 4 µm to the macro side of the pin edge.
The last two stand 3 µm north and south of the centre of the ``reg_clk`` flops, beside the register block.
``build/dgu/spares.txt`` lists the groups with their places.

Spares are created by ``flow/spares.tcl`` after global placement and before scan stitching, and the detailed placer legalizes them with the rest.
The flops of the 40 core groups are sinks of the ungated ``clk`` and those of the two register groups sinks of ``reg_clk``.
They are left free for the tree builder, which stops on a dont_touch sink.
Their data inputs are tied low, and they are stitched into the chains of their domain like any other flop, so that a flop used later stays scanned and the chains stay balanced.
Spare flops count in skew and in the clock arrival check.

A change uses the spares nearest to the logic that it changes.
It disconnects a gate's inputs from the tie net and connects them to the nets of the change, moves the gate's output from its stub net to the net of the change, and routes only the changed nets.
The stub's via stays where it is and becomes the output's landing, so the M1 mask does not change.
No cell is added, moved or resized, so the base layers stay as they are.
A spare flop is used by moving its data input off the tie net, and its clock and scan connections stay.

ECO revision
============

The ECO revision moves the ``dict_`` pins to the west half of the south edge in the same bit order, and tightens the ``sel_`` budget to 650 ps and the ``val_`` budget to 500 ps.
After the ECO the bitmap interface leaves 35% of the period for its first and last stages.
The ECO changes no RTL, no clock buffer, no macro and no other pin, and stays equivalent to the frozen design.

It is a script on the routed base database.
The script adds, resizes or moves data-path cells, at most 4% of the instances, and then routes incrementally.
``flow/eco.tcl`` places each ``dict_`` pin on the south edge with the x position, layer and size that it had on the north edge, so the bit order and pitch are those of the base.
The port buffers between each pin and its register are moved to the mirror image of their base positions about the middle of the core, which puts them in the south channel under the new pin.
Every other cell stays locked while the moved cells are legalized.
The wires of the changed nets are removed, and global routing then runs incrementally on the base routing.
The detailed route runs in ``flow/eco_route.tcl``, in a session that reads the globally routed ECO as DEF, because the router crashed on the base database with held nets (run eco-2).
Every net that the ECO did not change is held there as a special net with the shapes of its routing, because the router otherwise rips up and reroutes nets near its markers, clock nets among them, and moves the arrivals at their flops (run eco-1).
The two tracks on either side of each clock segment are obstructed on its layer, so that no new wire adds coupling to a clock net.
``flow/eco_check.tcl`` then runs the router's checker over the new wiring with every net regular, and the ECO nets in a marker with another net are routed again in the next round, around the marked spots.
A marker that two rounds leave in the same place also routes the other net in it again, unless that is a clock net.
``make eco`` builds the revision in ``build/dgu-eco``, and ``make eco-views`` writes its hand-off views.
The clock arrival of each flop must stay within 5 ps of the base at each corner, and a script of the project checks it.
The ECO has its own configuration ``signoff/dgu_eco.toml``.
It includes the ECO targets in ``signoff/dgu_eco.limits.toml`` ahead of the locked ``signoff/dgu.limits.toml``, so that the tighter port entries bind first, and it has a ``[frozen]`` table.

The margins kept in the base cover the ECO.
The ``sel_`` and ``val_`` paths lose 100 ps and keep at least 30 ps, and the ``dict_`` paths keep their 150 ps for the longer route from the south-west.

Revisions
=========

Three configurations are built from one checkout, and each has its own sign-off configuration in ``signoff/``.

============= ============================================== ============================================================ ====================================
Configuration Database                                       RETRIES                                                      ``sel_``, ``dict_``, ``val_`` budgets
============= ============================================== ============================================================ ====================================
``dgu``       base, ``build/dgu``                            pending lanes not served, summed over arbitration cycles     550, 450, 400 ps
``dgu_eco``   I/O ECO on the base, ``build/dgu-eco``         pending lanes not served, summed over arbitration cycles     650, 450, 500 ps
``dgu_meco``  metal-only change on the final database of     arbitration cycles with at least one pending lane not served 650, 450, 500 ps
              ``dgu_eco``, ``build/dgu-meco``
============= ============================================== ============================================================ ====================================

The I/O ECO revision keeps the frozen RTL and is equivalent to it.
The new RETRIES function is a third revision, and ``rtl/``, ``model/`` and ``tb/`` stay the sources that the base and the I/O ECO are built and checked from.
The change to the RTL and the reference model is the patch ``eco/retries_conflict_cycles.patch``, which make applies to a copy of the three folders in ``build/dgu-meco/src`` (``make meco-src``).
A patch that no longer applies stops the build.
The testbench is copied unchanged, because its conflicts and core reset tests already compare RETRIES exactly with the model.
``eco/dgu_meco.json`` names the patched copy, and the synthesis of the patched RTL (``make meco-synth``) is the netlist that ``signoff/dgu_meco.toml`` compares the revision with.
In that synthesis the upper three bits of ``ev_retries`` and of the counter block's RETRIES event register are constant 0 and are removed, and every other register is kept.

The metal-only change is cut at those six registers and at the lowest bit of ``ev_retries``.
The patched RTL, as written, keeps the six as registers loaded with 0, and the layout keeps their cells, since no cell may be removed.
Each of the three ``ev_retries`` bits has its data input tied low on the nearest spare tie-low cell, so that it holds 0 from the first clock edge on, and the counter's three event bits then hold 0 one edge later; the counter's adder reads them as before and stays as it is.
The lowest bit of ``ev_retries`` takes the OR of the eight lanes not served, built from spare gates beside the arbiter, at the AND gate in front of it that also takes the synchronous reset.
Gates whose loads the change takes away stay in place.
