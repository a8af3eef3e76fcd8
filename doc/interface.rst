==================
Biak-DGU interface
==================

Biak-DGU takes a selection bitmap and a column stream of packed codes from the west, returns decoded 64-bit values to the east and has its dictionary loaded from the north.
These interfaces use valid/ready transfers on ``clk``.
The host starts chunks, sets the mirror map and reads status and counters through a four-phase register port on ``reg_clk``, which is asynchronous to ``clk``.
The design behind the ports is described in *Biak-DGU specification*.

Ports
=====

A budget is the external input or output delay at the SS corner, counted from the mean clock arrival at the block's registers.
The minimum external delay is 0.
Each input is driven by a ``BUFx4_ASAP7_75t_L`` and each output drives 5 fF.
The ready outputs, ``reg_ack``, ``reg_rdata`` and the ``val_`` outputs come straight from flops.

Bitmap, west edge:

============= ===== ===== ====== ==================================
Port          Dir   Width Clock  Budget
============= ===== ===== ====== ==================================
``sel_valid`` in    1     clk    550 ps, 650 ps after the ECO
``sel_bits``  in    16    clk    550 ps, 650 ps after the ECO
``sel_ready`` out   1     clk    550 ps, 650 ps after the ECO
============= ===== ===== ====== ==================================

Column stream, west edge:

============= ===== ===== ====== ======
Port          Dir   Width Clock  Budget
============= ===== ===== ====== ======
``col_valid`` in    1     clk    450 ps
``col_data``  in    256   clk    450 ps
``col_width`` in    4     clk    450 ps
``col_ready`` out   1     clk    450 ps
============= ===== ===== ====== ======

Values, east edge:

============= ===== ===== ====== ==================================
Port          Dir   Width Clock  Budget
============= ===== ===== ====== ==================================
``val_valid`` out   1     clk    400 ps, 500 ps after the ECO
``val_data``  out   512   clk    400 ps, 500 ps after the ECO
``val_count`` out   4     clk    400 ps, 500 ps after the ECO
``val_last``  out   1     clk    400 ps, 500 ps after the ECO
``val_ready`` in    1     clk    400 ps, 500 ps after the ECO
============= ===== ===== ====== ==================================

Dictionary load, west half of the north edge (west half of the south edge after the ECO, in the same bit order):

============== ===== ===== ====== ======
Port           Dir   Width Clock  Budget
============== ===== ===== ====== ======
``dict_valid`` in    1     clk    450 ps
``dict_code``  in    11    clk    450 ps
``dict_value`` in    64    clk    450 ps
``dict_ready`` out   1     clk    450 ps
============== ===== ===== ====== ======

Register port, east half of the north edge:

============= ===== ===== =========== ======
Port          Dir   Width Clock       Budget
============= ===== ===== =========== ======
``reg_req``   in    1     reg_clk     4 ns
``reg_write`` in    1     reg_clk     4 ns
``reg_addr``  in    6     reg_clk     4 ns
``reg_wdata`` in    32    reg_clk     4 ns
``reg_ack``   out   1     reg_clk     4 ns
``reg_rdata`` out   32    reg_clk     4 ns
============= ===== ===== =========== ======

Clocks and resets, east half of the south edge (``reg_clk`` and ``reg_rst_n`` on the north edge):

============= ===== ===== ============================================
Port          Dir   Width Note
============= ===== ===== ============================================
``clk``       in    1     core clock, 1.0 GHz
``rst_n``     in    1     core reset, active low, asynchronous
``reg_clk``   in    1     register clock, 100 MHz, asynchronous to ``clk``
``reg_rst_n`` in    1     register reset, active low, asynchronous
============= ===== ===== ============================================

Scan, east half of the south edge:

============= ===== ===== ===============================================
Port          Dir   Width Budget
============= ===== ===== ===============================================
``scan_en``   in    1     400 ps on ``clk`` in ``func``, 4 ns in ``shift``
``scan_mode`` in    1     400 ps on ``clk`` in ``func``, 4 ns in ``shift``
``scan_in``   in    16    400 ps on ``clk`` in ``func``, 4 ns in ``shift``
``scan_out``  out   16    400 ps on ``clk`` in ``func``, 4 ns in ``shift``
============= ===== ===== ===============================================

Valid/ready transfers
=====================

A transfer takes place at a rising edge of ``clk`` at which valid and ready are both high.
The rules hold for the bitmap, column, dictionary and value interfaces alike:

* Once valid is high it stays high, with its data stable, until the transfer. Only a reset of the core can withdraw ``val_valid``.
* The block's ready outputs (``sel_ready``, ``col_ready``, ``dict_ready``) come from registers and do not wait for valid. A source may wait for ready before it raises valid.
* The block raises ``val_valid`` without waiting for ``val_ready``. The result writer may wait for ``val_valid`` before it raises ``val_ready``, and may change ``val_ready`` in any cycle.
* Ready outputs are low while the core is in reset, and ``dict_ready`` is also low while MAP_LOST is high.

``sel_ready`` and ``col_ready`` can be high while no chunk runs.
Bitmap beats and column words sent ahead of a start are held at the inputs and belong to the next chunk that starts. The inputs hold at least two bitmap beats and five column words (the three-word window and two skid entries).

Chunks
======

A chunk is started through the register port with its row count R (0 to 2\ :sup:`32` − 1).
Its bitmap and codes then arrive as follows:

* The chunk takes ceil(R/16) bitmap beats. Row r is bit r mod 16 of beat r div 16, and a set bit selects the row. Bits of the last beat for rows at or above R are ignored.
* The chunk takes ceil(R·w/256) column words, where w is the ``col_width`` of the chunk's first word after the clamp below. Bit 0 of ``col_data`` is the first bit of a word, and word k holds bits 256k to 256k + 255 of the chunk's stream.
* The code of row r is stream bits r·w to r·w + w − 1, with bit r·w as the code's least significant bit. Bits after the last code in the last word are discarded, and the next chunk starts on a new word.
* A chunk of zero rows takes no beat and no word.
* Beats and words beyond a chunk's count are the next chunk's.

The width is checked on each word of a chunk.
A first word whose width is 0 or 12 to 15 is taken as width 11.
A word whose width is outside 1 to 11, or differs from the first word's, sets WIDTH_ERROR, and the chunk still runs with the first word's width after that clamp.
WIDTH_ERROR is sticky and is cleared only by the host (STATUS below), so the next chunk never clears it.
The core checks every word of a chunk before it presents the chunk's ``val_last`` beat, and the bit reads 1 at most four ``reg_clk`` cycles after the check.
To learn which chunk a width error belongs to, the host clears WIDTH_ERROR while no chunk runs, starts the chunk alone, and reads STATUS after a read that has returned BUSY 0.

At w = 11 the code of row 23 crosses from word 0 into word 1:

===== =============== ==================== ====================
Row   Stream bits     Word 0 bits          Word 1 bits
===== =============== ==================== ====================
21    231 to 241      241:231
22    242 to 252      252:242
23    253 to 263      255:253 (code 2:0)   7:0 (code 10:3)
24    264 to 274                           18:8
===== =============== ==================== ====================

A chunk of R = 100 rows at w = 11 takes seven bitmap beats, and bits 4 to 15 of the seventh beat are ignored.
It takes ceil(1,100/256) = 5 column words, and bits 76 to 255 of the fifth word are discarded.

Values
======

Selected rows (survivors) leave in row order, each as the dictionary value of its code.

================================ ===========================================================
Field                            Content
================================ ===========================================================
``val_data[64*i+63:64*i]``       value slot i (0 to 7), slot 0 holding the earliest row
``val_count``                    number of values in the beat, 8, or 0 to 7 on the last beat, in slots 0 upward
``val_last``                     1 on the chunk's last beat
================================ ===========================================================

The beats of a chunk follow these rules:

* A beat without ``val_last`` has ``val_count`` 8 and leaves as soon as it holds eight values.
* Once the chunk's final bitmap beat has been compacted, one more beat leaves with ``val_last`` 1. It holds the values still staged, which for a chunk of N survivors is N mod 8 values (0 to 7).
* A chunk of zero rows or without survivors therefore gives a single beat with ``val_count`` 0 and ``val_last`` 1.
* Values of two chunks never share a beat.
* Slots at and above ``val_count`` are zero. While ``val_valid`` is low, ``val_data``, ``val_count`` and ``val_last`` are zero.

A chunk with 20 survivors, for example, gives beats with ``val_count`` 8, 8 and 4, and the third has ``val_last`` 1.
A chunk with 16 survivors gives two beats of 8 and then an empty beat with ``val_last`` 1. The split does not depend on how rows were grouped, and a full beat never waits for the end of the chunk.

Latency
-------

Latency is defined for each output beat.
It runs from the clock edge that accepts (``sel_valid`` and ``sel_ready`` high) the bitmap beat that supplies the beat's last value to the first clock edge after which ``val_valid`` presents the beat.
For the ``val_last`` beat the bitmap beat counted is the chunk's final bitmap beat.
It is measured with no bank conflict, with ``val_ready`` held high and with column words waiting, and it must not exceed 13 cycles.
The bound holds for bitmap beats accepted once the chunk's descriptor has reached the core, at the fourth ``clk`` edge after the ``reg_clk`` edge that follows the START's acknowledge, and a beat accepted earlier also waits for the descriptor.
The beat of a zero-row chunk has no bitmap beat to count from and no stated bound.

Throughput
----------

With no bank conflict, with at least LANES survivors available each cycle, with column words waiting and with ``val_ready`` high, the block delivers one value per lane per cycle.

Dictionary loads
================

A load (``dict_valid`` and ``dict_ready`` high) sets the dictionary value of code ``dict_code`` to ``dict_value``.
It writes bank ``dict_code[2:0]`` at address ``dict_code[10:3]`` and each mirror whose map entry names that bank, whether the entry is enabled or not.
``dict_ready`` is low while the core is in reset and while MAP_LOST is high.

The host loads a chunk's dictionary before it starts the chunk.
To use a mirror for a bank, the host writes the entry's bank number with the enable bit clear, loads the whole bank, and then sets the enable bit.
The block does not check this order, and a mirror enabled before it was loaded serves whatever it holds.

Register port
=============

Each access is a four-phase handshake on ``reg_clk``:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until it drops ``reg_req``.
2. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid and held while ``reg_ack`` is high.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. The host raises the next request only after it has seen ``reg_ack`` low.

``reg_addr`` is a word address.
A MIRROR_MAP write and a counter read wait for the core, as described below.
An access is taken at the first ``reg_clk`` edge at which ``reg_req`` is high.
The other accesses complete in the register domain alone and are acknowledged at that edge.
For every access, ``reg_ack`` falls at the first edge at which ``reg_req`` is low.
``reg_ack`` is low during ``reg_rst_n``, and after ``reg_rst_n`` the port takes a request only once it has seen ``reg_req`` low, during the reset or after it. A request held high through the whole reset is therefore ignored until the host drops it, and a request raised in the first cycle after the release is taken.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 16 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ROW_COUNT
     - read, write
     - 0 by ``reg_rst_n``
     - [31:0] row count of the next chunk
   * - 0x01
     - START
     - write, reads 0
     -
     - [0] writing 1 starts a chunk of ROW_COUNT rows, writing 0 does nothing
   * - 0x02
     - MIRROR_MAP
     - read, write
     - 0 by ``reg_rst_n``
     - [2:0] mirror 0 bank, [3] mirror 0 enable, [6:4] mirror 1 bank, [7] mirror 1 enable, [31:8] read 0
   * - 0x03
     - STATUS
     - read, write 1 to clear [3] and [10:8]
     - see below
     - status bits, below
   * - 0x08
     - ROWS
     - read
     - 0 by ``rst_n``
     - [31:0] bitmap rows consumed
   * - 0x09
     - VALUES
     - read
     - 0 by ``rst_n``
     - [31:0] values delivered at the east port
   * - 0x0A
     - RETRIES
     - read
     - 0 by ``rst_n``
     - [31:0] lane retries, or retry cycles in ``dgu_meco``
   * - 0x0B
     - STALLS
     - read
     - 0 by ``rst_n``
     - [31:0] output stall cycles
   * - 0x0C
     - CHUNKS
     - read
     - 0 by ``rst_n``
     - [31:0] chunks completed
   * - 0x0D
     - LOADS
     - read
     - 0 by ``rst_n``
     - [31:0] dictionary loads accepted

Other addresses read 0.
Writes to other addresses and to read-only registers are ignored and acknowledged.

STATUS
------

========= ============== ======================================================== ============================================================
Bit       Name           Set                                                      Cleared
========= ============== ======================================================== ============================================================
0         BUSY           PENDING is set, or the core holds a chunk whose          neither holds (live)
                         ``val_last`` beat has not been accepted (live)
1         PENDING        a START write is accepted                                the core takes the descriptor, the start is dropped, ``reg_rst_n``
2         MAP_LOST       ``rst_n`` (live level from the core)                     the core has applied the map re-sent after its reset
3         WIDTH_ERROR    a width error in a column word                           writing 1, ``reg_rst_n``
8         START_REFUSED  a START write while PENDING is set                       writing 1, ``reg_rst_n``
9         CORE_RESET     a start dropped, or a MIRROR_MAP write or counter read   writing 1, ``reg_rst_n``
                         answered because the core is in reset
10        reserved       never                                                    reads 0
========= ============== ======================================================== ============================================================

The other bits read 0.
BUSY and MAP_LOST pass a synchronizer into the register domain and follow the core at most three ``reg_clk`` cycles late.
BUSY also stays set until the handshake that carried a descriptor to the core has closed.
After a START taken by an idle core, a read at or before the sixth ``reg_clk`` edge after the START's acknowledge therefore returns BUSY 1, even for a chunk that has already ended.

Starts
------

A START write copies ROW_COUNT into a one-deep pending descriptor, sets PENDING and is acknowledged at once.
The core takes the pending descriptor at its next chunk boundary, once the running chunk's final bitmap beat has been compacted.
An idle core takes it at the fourth ``clk`` edge after the ``reg_clk`` edge that follows the acknowledge.
PENDING then clears.
A START write while PENDING is set is refused. It is acknowledged, sets START_REFUSED and leaves the pending descriptor as it was.
A ROW_COUNT write changes only the next START, not a pending descriptor.

Mirror map
----------

A MIRROR_MAP write updates the register-side map and sends it to the core.
It is acknowledged once the core has applied it, at the sixth ``reg_clk`` edge after the edge that takes the request, at any phase of ``clk``.
After a reset of either domain, an update that the block sends by itself can still be on its way to the core, and a write that meets it waits for it, up to the eleventh edge.
From the cycle in which the core applies the update, lookups not yet granted use the new map, and lookups already granted complete with the old one.
Updates apply in the order written, and a read returns the register-side map.
If the core is in reset, the write is acknowledged with CORE_RESET set, from the third edge on, and the core receives the value with the map re-sent after its reset.
A write taken one or two ``reg_clk`` edges after ``rst_n`` rises is an exception: the core can clear MAP_LOST with the map re-sent before the write and apply the written value about 33 ``clk`` cycles later, and a load accepted in between writes the mirrors of the earlier map.

Counters
--------

================================ ==========================================================================================
Counter                          Increment
================================ ==========================================================================================
ROWS                             rows of each bitmap beat consumed, counting only rows below R, so a chunk adds R
VALUES                           ``val_count`` of each accepted beat
RETRIES in ``dgu``, ``dgu_eco``  pending lanes not served, summed over the arbitration cycles
RETRIES in ``dgu_meco``          1 for each arbitration cycle in which at least one pending lane is not served
STALLS                           1 for each cycle with ``val_valid`` high and ``val_ready`` low
CHUNKS                           1 for each accepted beat with ``val_last`` 1
LOADS                            1 for each accepted dictionary load
================================ ==========================================================================================

An arbitration cycle is a cycle in which the group under arbitration may request.
A cycle in which a load holds one of the group's banks counts as one.
A cycle in which a new group waits for a free group slot on the return side, before it first requests, does not.
A group whose eight lanes read eight addresses of one bank with no mirror, for example, is served in eight cycles and adds 28 to RETRIES in ``dgu`` and 7 in ``dgu_meco``.
The revisions differ only in RETRIES, and they are listed under Revisions in *Biak-DGU specification*.

Counters are 32 bits wide, wrap, and are cleared by ``rst_n`` only.
A counter read asks the core for a snapshot of that counter, and the core copies it into a snapshot register that ``rst_n`` does not clear.
The read returns the counter's value in one cycle between the request and the acknowledge, which comes at the sixth ``reg_clk`` edge after the edge that takes the request, at any phase of ``clk``.
If the core is in reset, or enters reset before it answers, the read is acknowledged with 0 and CORE_RESET set, from the third edge to the sixth.

Requests that meet
==================

The order of grants inside the block changes only the cycles taken and RETRIES.
Every lane receives the value of its own code, and values leave in row order.
The grant rules are listed under Arbitration in *Biak-DGU specification*.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Lanes of one group on one bank at different addresses
     - The bank serves its lowest-numbered pending lane and each enabled mirror of that bank its highest-numbered one in the same cycle. The other lanes retry in the next cycle and count in RETRIES.
   * - Lanes of one group at the same bank address (equal codes)
     - One read serves all of them, and none of them retries.
   * - Bank and mirror pick the same address
     - The lanes are served once, and the mirror read is redundant.
   * - Lanes of two groups
     - They never meet. A group enters arbitration only after all lanes of the group before it have been served.
   * - Load and lookup on one SRAM
     - They are never granted in one cycle, because the load has priority. A lookup granted before the load reads the old value, one granted after reads the new value. Loads on a bank in every cycle hold its lookups until they pause.
   * - Load and a lookup of the running chunk on the same code
     - The order is free, and the lookup returns the old or the new value.
   * - Two loads of one code
     - They are written in the order accepted, and the later value stays.
   * - Loads and bitmap beats
     - The ports do not order them. A load accepted before the host raises ``reg_req`` for a START write is written before the first lookup of the chunk that the START begins.
   * - Mirror-map update and lookups
     - Lookups not granted when the update applies lose their mirror hit and fall back to their banks. Lookups already granted complete.
   * - Mirror-map update and loads
     - A load accepted before the host raises ``reg_req`` for the MIRROR_MAP write writes the mirrors of the old map, and for one accepted between that and the acknowledge the map used is free. A load accepted after the acknowledge writes the mirrors of the new map, and a re-banked mirror must be reloaded after the acknowledge.
   * - Two MIRROR_MAP writes
     - They apply in the order written, each acknowledged after it applies.
   * - START while a chunk runs
     - The start waits in the pending descriptor and the core takes it at the chunk boundary. The running chunk is not affected.
   * - START while a start is pending
     - The second start is refused and START_REFUSED is set. The pending start is kept.
   * - Counter read and a counted event in the same cycle
     - The order is free. The value returned includes the event or not.
   * - STATUS write of 1 and a new setting of the same sticky bit in one cycle
     - The order is free. The host reads STATUS again to see whether the bit is set.

Clocks and resets
=================

``clk`` runs at 1.0 GHz and ``reg_clk`` at 100 MHz, asynchronous to each other.
``rst_n`` and ``reg_rst_n`` are asynchronous active-low inputs, and each is synchronized in its own domain, which times both assertion and release to an edge of that domain's clock.
A reset must last at least four cycles of its domain's clock, and the clock must run during that time.
A domain enters reset by the fourth edge of its clock after its reset input falls, and leaves it by the fourth edge after the input rises.
Cycle counts given for paths between the domains assume that each synchronizer passes a change at the second edge of its clock, as it does in RTL simulation.
A first flop that goes metastable can add one edge for each synchronizer on the path.
Transfers accepted after the reset input falls can be discarded with the rest of the domain's state.
The dictionary SRAMs are never reset.

Core reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - Ports
     - During ``rst_n``
     - After ``rst_n``
   * - ``sel_``, ``col_``
     - ``sel_ready`` and ``col_ready`` low. Beats and words accepted before the reset are discarded.
     - The ready outputs rise again and beats and words are taken ahead of the next start. The sources restart on a chunk boundary.
   * - ``val_``
     - ``val_valid`` low. A beat that was presented but not taken is lost.
     - No beat until a new chunk runs.
   * - ``dict_``
     - ``dict_ready`` low. A load accepted after ``rst_n`` fell is written whole or not at all.
     - ``dict_ready`` stays low until MAP_LOST falls. With the register side out of reset when ``rst_n`` rises, MAP_LOST falls 28 to 37 ``clk`` cycles after the rise, and ``dict_ready`` rises one cycle later. A mirror-map update on its way to the core when ``rst_n`` falls can move the fall to between 6 and 61 cycles after the rise.
   * - ``reg_``
     - Accesses continue. A MIRROR_MAP write or counter read is acknowledged with CORE_RESET set, and a counter read returns 0. A start pending when the core enters reset is dropped (PENDING cleared, CORE_RESET set). A START accepted up to the edge at which the register side sees MAP_LOST rise, the second or third ``reg_clk`` edge after ``rst_n`` falls, is dropped in the same way, also when the reset has already ended. A START accepted after that stays pending.
     - The register side re-sends its map at once, and MAP_LOST falls when the core has applied it. Until then the core takes no descriptor. Without another update on its way, STATUS shows MAP_LOST low from the sixth or seventh ``reg_clk`` edge after ``rst_n`` rises. Counters restart from 0.

A chunk that the core had taken is lost in the reset.
BUSY then falls without a ``val_last`` beat, and the host restarts the chunk.

Register reset alone
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - Ports
     - During ``reg_rst_n``
     - After ``reg_rst_n``
   * - ``reg_``
     - ``reg_ack`` low, no request taken. An access in progress is abandoned.
     - Registers hold their reset values. A request still high at release is ignored until ``reg_req`` has been low.
   * - ``sel_``, ``col_``, ``val_``
     - The core finishes its current chunk. A pending start whose request the core had not yet seen is lost. One whose request it had seen may still run.
     - Beats and words sent for a lost start stay in the skids and belong to the next chunk that starts.
   * - ``dict_``
     - Loads continue with the core's map.
     - The register side sends its reset map (both entries disabled) as an ordinary update at once, and the core stops using the mirrors when it applies it.

The core copies of the descriptor and the map are taken from transfer registers that ``reg_rst_n`` does not clear and that change only between handshakes. The core therefore receives either the complete old values or the complete new ones.

First access after a reset
--------------------------

* A beat, word or load presented in the first cycle after ``rst_n`` is released waits for its ready output and is then taken normally. Loads wait until MAP_LOST has fallen.
* A register access in the first ``reg_clk`` cycle after ``rst_n`` is released completes normally. A counter read returns the count since the reset, or 0 with CORE_RESET set while the register side still sees the core in reset. A MIRROR_MAP write is applied after the re-sent map, so its value is the one in force.
* A request raised in the first ``reg_clk`` cycle after ``reg_rst_n`` is released, having been low before, is served normally. A MIRROR_MAP write there is applied after the reset map.

Scan and modes
==============

=========== ========================================== ===========================================
Mode        Port settings                              Use
=========== ========================================== ===========================================
``func``    ``scan_en`` = 0, ``scan_mode`` = 0         operation, ``clk`` at 1.0 GHz
``shift``   ``scan_mode`` = 1, ``scan_en`` free        scan shift, both clocks at 100 MHz
=========== ========================================== ===========================================

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, which shift while ``scan_en`` is high.
All flops except those of the reset synchronizers are on a chain, and no chain crosses between the clock domains.
``scan_out`` is tied to 0 in the RTL and is driven once the chains are stitched.
The SRAM chip enables are held off while ``scan_en`` is high, and shifting leaves the dictionary unchanged.
