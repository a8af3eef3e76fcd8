Run mend-1: three RTL defects of release 1.1 and their mend (commits 651b6ec and 26eeb8d)
==========================================================================================

Simulation of the released RTL (192f26c, with and without ``eco/retries_conflict_cycles.patch``)
at its ports showed three defects that all three configurations carry. Commit 651b6ec mends
the RTL, and commit 26eeb8d adds a test of each to the bench and the own check ``make
bench-lanes``, which runs the bench at six and seven lanes. This record gives the failures
before the mend, the checks after it and what was left unchecked.

Value port at a core reset
--------------------------

The output register of ``dgu_packer`` had no reset, and its clock gate opens on ``val_ready |
~val_valid``. With a beat stalled by ``val_ready`` low, the gate was shut in the cycle in which
the reset cleared ``val_valid``, so the beat's data stayed one more cycle. The reset now opens
the gate and selects zero. The bench checks the rule at every edge, through the reset too, and
``core_reset`` holds a full beat three cycles before ``rst_n`` falls. On the released RTL::

    ERROR cycle 7142: val_ outputs not zero while val_valid is low: count 8 last 0

Latency at six and seven lanes
------------------------------

The third beat of the bitmap queue was let in whenever the coming head would be used up by one
group. That bounds the survivors ahead of a dense beat for eight lanes, where the beat takes two
groups. At six and seven lanes it takes three, and a chunk boundary in the queue adds a partial
group. Below eight lanes the queue now also requires that the running chunk goes on past the
third beat and that the coming head and the beat behind it hold at most 6 x LANES - 16
survivors, a beat still at the pins counting as 16 (*Biak-DGU specification*, Pipeline and
latency). The eight-lane rule is unchanged: both new terms are constant there.

A scratch harness (not kept in the repository) drove ``dgu`` at 6, 7 and 8 lanes with chunks
started back to back, each START written as soon as PENDING read 0 and each chunk's bitmap
offered from its START's acknowledge, every survivor coded conflict-free, all words ahead and
``val_ready`` high. Its workloads: dense chunks of 640 to 960 rows whose last three beats were
swept over 1 to 16 survivors (3,072 runs a lane count); dense chunks of 256 to 384 rows and
random chunks of 1 to 400 rows with dense, random, sparse and tailed beats, with and without
random gaps between bitmap beats (about 1,100 runs a lane count); and long chunks of LANES to
16 survivors a beat for throughput. Worst latency in cycles:

================================================ ======= ======= =======
Queue rule                                       6 lanes 7 lanes 8 lanes
================================================ ======= ======= =======
released                                         14      14      12
survivor limit alone (first form, dropped)       14      14      12
survivor limit and chunk boundary (651b6ec)      13      13      12
================================================ ======= ======= =======

The first form failed at six lanes where a chunk ended inside the queue (a final beat of 15 or
16 survivors with the next chunk's beats behind it, and with gapped bitmaps), and at seven lanes
on dense chunks of 640 to 960 rows. A survivor limit of 16 or 18 instead of 20 at six lanes
passed latency but lowered throughput at 7 survivors a beat to 0.78 and 0.93 values per lane
per cycle. With the mend, throughput over 300 cycles stayed at 0.998 to 1.000 values per lane per
cycle at every beat population from LANES to 16 survivors, at all three lane counts, as with
the released rule.

The bench's ``latency`` run now adds twelve dense chunks of 256 to 384 rows, once with each
bitmap offered from its START's acknowledge and once with each chunk's last four beats held
until the next START is acknowledged, so that every START waits as the pending descriptor
(written as soon as PENDING reads 0, a START misses a running chunk of this size). On the
released RTL at six lanes::

    chunk 49 beat from bitmap beat 16: latency 14, limit 13
    chunk 56 beat from bitmap beat 0: latency 14, limit 13

At seven lanes the held form gave 14 as well. At eight lanes both forms give 12 on both RTLs.

WIDTH_ERROR at a pending take
-----------------------------

The core cleared the level when it took the next descriptor, which happens when the running
chunk's last group issues at CMP, and dropped errors of words whose chunk's successor was
already taken. The level then crossed to ``reg_clk`` with nothing to hold it. Now any width
error sets the bit, the core holds its level 32 ``clk`` cycles so that the synchronizer samples
it, STATUS keeps the bit until the host writes 1 to it, and a chunk's last group waits at EXT for
all of the chunk's words, so that every word is checked before the chunk's ``val_last`` beat
leaves (*Biak-DGU interface*, Chunks and STATUS). The ``widths`` runs add a bad last word that
arrives after the next descriptor is taken and a bad word 7, 8 or 9 just before the take,
with STATUS read without pause. On the released RTL::

    192-row chunk with a last word of width 3 after the next take: WIDTH_ERROR reads 0 after
    the chunks ended, and read 1 in 0 of 1 reads while they ran
    256-row chunk with word 9 of width 3 before the next take: ... read 1 in 0 of 4 reads

Checks after the mend
---------------------

- The bench's 11 runs pass at eight lanes, and ``make bench-lanes`` passes all 11 at six and
  seven lanes. On the released RTL ``make bench-lanes`` fails seven runs at six lanes and six at
  seven. A copy whose LANES line the edit does not match makes the target fail.
- ``signoff run signoff/dgu.toml --only lock,design,bench,mutants,coverage``: see below.
- The bench's model now forms each group from the head beat and the beat behind it. The old
  model took the next LANES survivors of the chunk, and the RETRIES check of short chunks sent
  ahead of their start failed on 7 of 8 further seeds at eight lanes with it.

Left unchecked
--------------

- The bound of four ``reg_clk`` cycles from a word's check to WIDTH_ERROR in STATUS is checked
  only loosely (within three reads after the chunks end), and a write of 1 meeting a new
  setting in the same cycle is not exercised.
- ``make bench-lanes`` compiles without optimization and with the project's models of the SRAM
  and clock gate, not sign-off's build of them.
- The latency rule is shown by simulation only, over the workloads above, not proved.
