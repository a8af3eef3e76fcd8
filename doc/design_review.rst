======================
Biak-DGU design review
======================

Before any design work the plan was read against the requirements, independently of its writing.
Concrete cases were worked through it by reading, without running a flow, and they showed the thirteen faults below.
The plan was changed for each of them, and *Biak-DGU specification* is the changed plan.
A second reading of the changed plan worked five more cases (SR-1 to SR-5), and the plan was changed again.
Each row names the testbench run or flow run that covers it.
The result column gives the figure of that run and the commit or run it comes from.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-01
     - With every bitmap beat 0x01FF (nine survivors in different banks), groups bound to one beat split 8 and 1, which gives 4.5 values a cycle or 0.56 per lane. At LANES = 6 or 7 even full beats give only 0.89 or 0.76 per lane.
     - high
     - A group takes the next LANES survivors across the current beat and the waiting next beat. The column window holds three words and the funnel has ten select levels.
     - bench run test=workload at 8, 9, 12 and 16 survivors a beat, and the throughput goal; bench run test=throughput with beats alternating between every pair of populations from LANES to 16
     - 1.000 values per lane per cycle at 9, 12 and 16 survivors a beat (bench at 0597e22); at least 1.000 on every alternating pair at 8 lanes, and at 6 and 7 lanes with one cycle a chunk allowed (bench at 6324de7)
   * - DR-02
     - A chunk whose first beat is 0x00FF and whose other 127 beats are empty had to put ``val_last`` on its only full beat, which could leave only after beat 127 was compacted, 129 cycles later.
     - high
     - A beat leaves as soon as it holds eight values, without ``val_last``. After the final bitmap beat one more beat carries ``val_last`` with the N mod 8 values still staged (0 to 7), and its latency counts from that bitmap beat (DR-04). Here the full beat leaves 9 cycles after beat 0 and an empty last beat follows beat 127.
     - bench run test=latency, with that chunk and its latency measured
     - passes, the last beat leaves 8 cycles after the final bitmap beat (bench at 0597e22)
   * - DR-03
     - With ``val_ready`` going 1, 0, 1, an output stage that stalls on a registered ``val_ready`` alone presents beat A twice or overwrites beat B before it is taken.
     - high
     - The output register loads when ``val_ready`` is high at the pin or ``val_valid`` is low, and the staging row stalls on a registered flag (changed again by SR-5).
     - bench run test=backpressure, with ``val_ready`` toggling every cycle and at random and each value counted once
     - passes (bench at 0597e22)
   * - DR-04
     - With every beat 0x0001, the value from beat 0 waited for seven more beats and left after 15 cycles, over the limit of 13.
     - medium
     - Latency is defined per output beat from the bitmap beat that supplies its last value, or from the final bitmap beat for the ``val_last`` beat, and *Biak-DGU interface* states it for the result writer.
     - bench run test=latency with 0x0001 and 0x0101 beats, measuring each beat, and the latency goal
     - worst 9 cycles for 0x0001 and 0x0101 beats, worst conflict-free latency 12 (bench at 0597e22)
   * - DR-05
     - A 32-row chunk at w = 11 followed by a chunk whose first group needs the next two words stalls for one cycle when the window takes one word a cycle.
     - low
     - The window loads as many words in a cycle as the skid holds.
     - bench run test=widths, back-to-back short chunks at w = 11 with no bubble
     - passes, a chunk start adds no cycle (bench at 0597e22)
   * - DR-06
     - ``rst_n`` falling just before an edge clears some flops of a dictionary write register and not others, so a bank is written at a wrong address, and ``sel_ready`` still accepts a beat while the input stage is being cleared.
     - high
     - Each reset synchronizer times both assertion and release to a clock edge, the clock runs for at least four cycles of reset, and transfers accepted before that edge are discarded.
     - bench run test=core_reset, with a load in flight and a dictionary check after it, and the crossings check of the sign-off run
     - bench passes at 0597e22; the crossings check has run only on a synthesized netlist
   * - DR-07
     - A load held on ``dict_valid`` through ``rst_n`` writes bank 3 only, because the core's map was reset, and a later re-send enables a mirror that missed the load. A reset pulse shorter than a ``reg_clk`` period could also go unseen.
     - high
     - After ``rst_n`` the core raises MAP_LOST, uses no mirror and holds ``dict_ready`` low until the register side has re-sent the map.
     - bench run test=core_reset with a hot bank, loads waiting and a short reset pulse
     - passes (bench at 0597e22); ``dict_ready`` is checked for five cycles after the reset
   * - DR-08
     - A lane marked for mirror 0 in REQ waits under east back-pressure while the host re-banks and reloads mirror 0, and is then served the other bank's value. A reset map deferred after ``reg_rst_n`` reorders updates as well.
     - high
     - Updates apply in arrival order and at once, registered mirror hits are cleared when an update applies, and a map write completes only once the core has applied it. Load targets follow the map (decoded at reservation since SR-1).
     - bench runs test=dictionary (map change during a chunk under a long east stall) and test=register_reset
     - passes (bench at 0597e22)
   * - DR-09
     - The core takes a start, then ``rst_n`` clears its acknowledge before the register side sees it, and the request still held starts the chunk again after the reset. A counter read in that window is torn.
     - high
     - After its own reset a receiver takes a request only once it has seen it low. The register side completes accesses in flight with CORE_RESET and drops the start, and ``rst_n`` does not clear the snapshot register.
     - bench run test=core_reset, with resets in each handshake phase and counter reads during a core reset
     - passes: starts 25 and 3 cycles before the reset are dropped with CORE_RESET, a start 2 cycles after runs (bench at 0597e22)
   * - DR-10
     - A START written while a chunk runs either truncates the running chunk and misaligns every later one, or holds the register port for as long as the east port stalls.
     - medium
     - A one-deep pending descriptor in the register domain takes the start, which completes at once. A start while one is pending is refused and flagged in START_REFUSED.
     - bench run test=registers, with a start during a stalled chunk and two starts in a row
     - passes (bench at 0597e22)
   * - DR-11
     - With the mirror winner chained on the bank winner, the arbiter loop was about 1,043 ps in LVT. The address pins of a north macro in R0 sit 95 to 145 µm from the centre, which left 25 ps on the grant-to-address path.
     - medium
     - Mirrors serve the highest pending lane in parallel with the bank's lowest, the matrices are registered in REQ, ARB may use SLVT, a MEM stage registers the SRAM inputs at the channel mouths, and the north row is placed MX and R180.
     - placed timing of these paths at SS in the first placement run, bench run test=conflicts, and the arbitration model (``make model``)
     - routed database of signoff-4, extracted, at SS: arbiter loop +273.3 ps, grant to SRAM inputs +135.4 ps, SRAM read +319.6 ps; models pass
   * - DR-12
     - A row of five macros needs 119.6 µm, so at 3:2 and 50% utilization the rows no longer fit below 3,706 µm² of cells.
     - medium
     - The channels narrow to no less than 8 µm when the outline is under 126 µm wide.
     - floorplan check at RTL freeze, with the outline computed from the measured cell area
     - run place-3 on the frozen RTL: core 131.00 µm wide from 5,782 µm² of cells, so the channels stay at 12 µm and the floorplan check passes
   * - DR-13
     - A write register beside the macro gives about 28 ps of hold at FF against 50 × 1.1 + 8 = 63 ps, 35 ps short on each of the 640 write data pins.
     - low
     - The hold budget is stated, hold buffers and repeaters are allowed in the channels, and 1,000 to 2,000 of them are in the size estimate.
     - FF hold of the SRAM inputs in the first routed run
     - routed database of signoff-4 at FF: every SRAM input pin met, the worst at +11.3 ps, after a 20 ps hold margin in the repair after global routing (signoff-1 had left the chip enable of mirror 1 at -3.9 ps)

Second reading
==============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - SR-1
     - A load reserves bank 3 and mirror 0 for its write in the next cycle, and a map update in between re-banks mirror 1 to bank 3. Decoded with the new map at the write, the load also writes mirror 1, on which a lookup was granted for the same cycle.
     - high
     - The bank and mirror targets of a load are decoded once, in the reservation cycle, and travel with the write to the SRAMs.
     - bench run test=dictionary (map changes with loads and lookups of the re-banked bank), and the arbitration model
     - passes (bench at 0597e22); the models fail as expected when the targets are decoded at the SRAM
   * - SR-2
     - A dense beat that waits behind the two groups of the previous dense beat already takes 12 cycles, so the four spare cycles kept for split stages would take it to 16, over the limit of 13.
     - medium
     - The conflict-free latency budget is 12 cycles, and at most one stage may be added to the ten planned.
     - bench runs test=workload and test=latency with the latency goal, and placed timing in the first placement run for the stage split
     - worst 12 cycles in the workload, 11 for the 48-row chunk, no stage added (bench at 0597e22)
   * - SR-3
     - ``reg_rst_n`` falls while a descriptor request is high and clears the row count in the transfer register, so the core takes a chunk of 0 rows or a mix of old and new bits.
     - high
     - The descriptor and map transfer data registers are not reset and are loaded only when a new request is prepared, with request and acknowledge both low.
     - bench run test=register_reset, with the reset placed in each phase of a descriptor and a map transfer
     - passes, the pending 1,000-row start ran with 1,000 rows in both rounds (bench at 0597e22)
   * - SR-4
     - After a short core reset the register side raises a pending start's request before MAP_LOST has passed its synchronizer. The core takes the start, and the register side then sees MAP_LOST and reports the start dropped while the chunk runs.
     - high
     - The core takes no descriptor while MAP_LOST is high. The register side raises a descriptor request only while it sees MAP_LOST low, and withdraws it, dropping the start, if MAP_LOST rises before the acknowledge.
     - bench run test=core_reset, with a start pending across a short reset
     - passes (bench at 0597e22)
   * - SR-5
     - A result writer that raises ``val_ready`` only after it sees ``val_valid`` leaves the staging row stalled on the registered copy of ``val_ready``, so no beat reaches the output and the port hangs. Where a beat does reach it, the output register can take the staged beat while the stalled row keeps it, and the beat is sent twice.
     - high
     - The staging row moves a beat on whenever the skid register is empty, judged by a registered skid-occupied flag and not by ``val_ready``.
     - bench run test=backpressure, with a writer that waits for ``val_valid`` before raising ``val_ready``
     - passes (bench at 0597e22)

Release 1.1
===========

The plan for spare cells and the metal-only change of RETRIES was read in the same way before its scripts were written, and showed five more faults.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - MR-1
     - Release 1.0 rebuilt two configurations in 322 minutes. The metal-only revision can start only from the I/O ECO's final database, at about 250 minutes, and its route round, marker check, fill, own checks and sign-off take it to 335 to 365 minutes, before the spare cells lengthen the base.
     - high
     - ``make -j3 signoff`` builds the three configurations, each sign-off starts as soon as its database and checks are done, the metal-only nets route in one round, and each stage records its time.
     - the release run's record of stage times
     - release-7 (clean clone of 21d98a9, release 1.2) ran each stage at two to two and a half times its release-6 time on this machine (detailed routing 120 min against 48) and stopped after 4 h 35 min when the I/O ECO's route left one marker after five rounds, so its whole time is not known. Before: release-6 (clean clone of 34bae49, ``make -k -j3 signoff SIGNOFF_FLAGS=--release``) built the three configurations with the base's via stubs, their views and checks and the three sign-off runs, all three SIGNOFF PASS, in 2 h 24 min on the 15-core machine, with each stage's time in its record; the metal-only nets still route in two rounds (meco-5; three ways to reach one, tried and dropped, are in the README). Before: release-5 (clean clone of 7772de9, ``make -k -j3 signoff SIGNOFF_FLAGS=--release``) built the three configurations, their views and checks and the three sign-off runs in 2 h 48 min on the 15-core machine, with each stage's time in its record; the metal-only nets still route in two rounds: the router keeps no corner spacing to held wiring, the first round's check finds one marker, and the second routes all changed nets again with that place blocked (meco-4). Before: release-4 (clean clone of 621c8ce) built the three configurations, their views and checks and the three sign-off runs in 2 h 53 min on the 15-core machine, with each stage's time in its record; release-3 took 2 h 30 min. The metal-only nets routed in two rounds, not one: the first left five corner-spacing markers that the router did not report. Release-2 ran on a machine where the same stages took about twice as long, and reached only the ECO's fifth route round in 4 h 19 min
   * - MR-2
     - A patch built from whole register cones asks for a new 32-bit incrementer of some 45 cells for the RETRIES counter, since gate names never match between the two netlists. The two to four spare groups near the counter can't supply it on M2 to M5.
     - high
     - The patch is cut at the counter's increment. The upper increment bits go to tie cells, and the lowest is the OR of the lanes not served with the reset term, about eight spare gates.
     - ``equiv`` of ``dgu_meco`` against the patched synthesis, and the record of spares used
     - ``equiv`` of ``dgu_meco`` against the patched synthesis passes in release-4, release-5 and release-6; seven spare gates and a tie-high cell of groups 20, 21 and 27 beside the arbiter, cut at the registers (meco-2, meco-3)
   * - MR-3
     - A flop moved 1.21 ps by the I/O ECO and 4.5 ps by the metal-only change passes a check against the I/O ECO, yet arrives 5.7 ps from the base, against which the chip closed its timing. The change count has the same gap.
     - high
     - The arrival check of ``dgu_meco`` compares with the base at SS and FF, and its change count adds the I/O ECO's changed cells to its own.
     - ``make check-meco`` (arrival against the base) and the change figure in the record
     - release-4: every clock pin of ``dgu_meco`` within 1.53 ps (SS) and 0.84 ps (FF) of the base; 352 cells, 0.60% of the placed cells, with the I/O ECO's (release-4, meco-3; the same in release-5, meco-4, and release-6, meco-5)
   * - MR-4
     - The requirements ask that every cell serve the function and that the I/O ECO change no RTL, and name neither spare cells nor the new RETRIES function.
     - medium
     - The synthesized count stays the design's size and the spares are counted apart as the block's provision for metal-only changes. The I/O ECO revision keeps the frozen RTL. The new function is a third revision whose RTL change is a patch in ``eco/``. The specification states both.
     - the specification's sections on spare cells and revisions, and ``equiv`` of ``dgu_eco`` with the frozen RTL
     - the specification has both sections; ``equiv`` of ``dgu_eco`` with the frozen synthesis passes in release-4's sign-off run
   * - MR-5
     - A sticky status bit of the register block would need a ``reg_clk`` flop, and a core-clock spare there is either an unsynchronized crossing or a change of the frozen clock tree and of a ``clk`` chain.
     - medium
     - Two spare groups beside the register block have their flops on ``reg_clk`` and on chain 15.
     - the scan check with the spare flops in their chains, and the spare map
     - chain 15 holds 198 flops, the four spare ``reg_clk`` flops among them, and ``make check-scan`` shifts all 16 chains on the final netlists of the three configurations in release-4
