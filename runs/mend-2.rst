Run mend-2: the third-beat rule at six lanes (commits a0bab3b, 6450d39 and 6324de7)
===================================================================================

The survivor limit that mend-1 added to the bitmap queue below eight lanes counted a beat still
at the pins as 16 survivors. At six lanes the limit is 20, so with five or more survivors in the
coming head the third beat was refused whenever the beat behind it had not yet entered, whatever
that beat held. On a stream of beats with 6 and 11 survivors in turn, ``sel_ready`` fell in
every third cycle and the queue ran short of six survivors.

The limit is exact for the beat that it admits: a third beat taken one cycle after the rule is
evaluated has H + B − LANES survivors ahead of it (H in the light coming head, B in the beat
behind), so its last group is at most four cycles late when H + B ≤ 6 × LANES − 16. Nothing
in that needs B taken as 16. The beat behind is now counted by its survivors also at the pins.
A light head holds at most LANES survivors, so at six lanes only a beat of 15 or 16 survivors
at the pins can break the limit, and two flat detectors on ``sel_bits`` find those in place of a
16-input count (*Biak-DGU specification*, Pipeline and latency). A refusal then needs at least
6 × LANES − 15 survivors in the two beats, more than the next two groups take. The term is
constant at seven and eight lanes, and ``flow/synth.tcl`` at eight lanes gives a netlist
byte-identical to that of release-7 (``cmp`` on ``1_synth.v``), so the layout of the base
stands.

Tests
-----

The bench's ``throughput`` run (commit 6324de7) sends a 9,600-row chunk of 6 and 11 survivors
a beat in turn and one 4,096-row chunk for every pair of populations from LANES to 16, equal
pairs included (66 chunks at six lanes, 55 at seven, 45 at eight), each at w = 4 with survivor
j coded in bank j mod 8. Values are counted between each chunk's first and last full beat.
Below eight lanes one cycle a chunk is allowed for the short group that the chunk-boundary rule
can leave ahead of its final beat, and a chunk with beats below LANES survivors is printed and
not judged. On the RTL of 5bd7cc8 at six lanes (``make bench-lanes-6``)::

    lanes 6, test=throughput,seed=12: FAILED, ERROR cycle 3349: survivors a beat 6 and 11: 5088 values in 898 cycles, 1 allowed, 0.9454 values per lane and cycle

=============================================== ============ ============
Six lanes                                       5bd7cc8      6324de7
=============================================== ============ ============
6 and 11 survivors a beat, values/lane/cycle    0.945        1.000
6 and 7 survivors a beat                        0.986        1.000
worst pair from 6 to 16                         0.945        1.000
latency, 12 dense chunks back to back, cycles   13           13
latency, worst over the latency run             13           13
=============================================== ============ ============

After the mend ``make bench-lanes`` passed every run at six and seven lanes, and sign-off's bench
at eight lanes passed 16 of 16 items. With the chunks in the workload run (commit 91e506c),
sign-off's bench, coverage (99.89% of lines, 99.53% of branches) and mutants (30 of 30, 20 of
20) passed at eight lanes. The sign-off runs of `dev-8 <dev-8.rst>`_ repeat those checks on the
final commit.

Not checked
-----------

At eight lanes the 6 and 11 chunk gives 0.992 values per lane per cycle. Its 6-survivor beats
are below LANES and outside the throughput rule, so it is printed and not judged there, and it
was not traced. The one-cycle allowance below eight lanes hides a loss of less than one cycle
a chunk, and on 128-beat chunks of random populations the unmended RTL also passed, so the run
does not catch the small random-population loss of the old rule (two to three cycles in 2,700).
The six-lane timing of the detectors rests on an unplaced trial synthesis at six lanes (178.9 ps
of slack from ``sel_bits`` to the ``sel_ready`` register, ideal clocks, no wires), and no
layout was run at six or seven lanes. The latency bound is derived and simulated, not proved.
