Mutant survivors
================

The RTL mends of commit 21ec80e changed the sign-off's mutant draws at both
levels. We ran ``signoff run signoff/kahayan_rbf.toml --only mutants -j 4``
and ``signoff run signoff/rbf_part.toml --only mutants -j 4``, each into its
own folder, on commit 21ec80e and then as the run of commit 21ec80e plus the
tests of this record. The RTL is the same in both, and so are the drawn
mutants. Both draws passed their bars each time.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 848 s
   survivor 5 (all): rtl/rbf_lane_frontend.v:115: u_part0.g_lane[3].u_frontend.at_marker stuck at 0 in '~at_marker', in the logic of u_part0.g_lane[3].u_frontend.marker_move
   survivor 8 (all): rtl/rbf_line_control.v:116: u_line_control.g_partition[1].step_back stuck at 0 in '~step_back', in the logic of u_line_control.g_partition[1].wrap_up
   survivor 100 (control): rtl/rbf_lane_frontend.v:82: u_part1.g_lane[12].u_frontend.started stuck at 0 in '~started', in the logic of u_part1.g_lane[12].u_frontend.since
   survivor 101 (control): rtl/rbf_lane_frontend.v:113: u_part2.g_lane[8].u_frontend.at_marker inverted in '~at_marker', in the logic of u_part2.g_lane[8].u_frontend.zero_needed
   survivor 103 (control): rtl/rbf_lane_frontend.v:184: 'word_valid & is_high' inverted, in the logic of u_part3.g_lane[6].u_frontend.high_bits
   survivor 108 (control): rtl/rbf_lane_frontend.v:99: u_part2.g_lane[15].u_frontend.started stuck at 0 in '~started', in the logic of u_part2.g_lane[15].u_frontend.waiting
   PASS  mutants      2 of 2 items passed, 321 s
   survivor 18 (all): rtl/rbf_lane_frontend.v:121: g_lane[1].u_frontend.high_pending inverted
   survivor 22 (all): rtl/rbf_lane_frontend.v:84: g_lane[6].u_frontend.take_sample stuck at 1 in 'take_sample & ~since[5]', in the logic of g_lane[6].u_frontend.since
   survivor 94 (control): rtl/rbf_lane_frontend.v:74: the value after 'if (!rst_n) begin' stuck at 1, in the logic of g_lane[10].u_frontend.seen

The first six are the top's draw, the last three the partition's (partition
0 of the block bench). Every survivor but 8 lies in the lane front end.

.. list-table:: Survivors
   :header-rows: 1

   * - survivor
     - what it changes
     - test or argument
     - after
   * - top 103
     - the absolute high's bits are loaded in every cycle except that of the
       high, so an absolute low takes the lane's data of the cycle before it
     - random lane data between words in the block bench
     - caught (``full_scale``)
   * - partition 18
     - ``high_pending`` reads inverted and toggles in every cycle without a
       word
     - an absolute high 21 cycles after the word before it in ``full_scale``
     - caught (``full_scale``)
   * - partition 22
     - the settling count takes cycles in place of sample words
     - lane front end unit bench
     - survives
   * - partition 94
     - the reset sets ``seen``, so a lane settles without a marker
     - lane front end unit bench
     - survives
   * - top 108
     - in the 32 samples after a marker a gathered word asks for a write
       again without new samples, or loses its request with two samples
     - lane front end unit bench
     - survives
   * - top 101
     - an early marker drops the gathered word in place of completing it
       with zeros
     - lane front end unit bench
     - survives
   * - top 8
     - a count that steps back across 32,768 is taken for a wrap
     - ready count unit bench
     - survives
   * - top 5
     - a correct marker also takes the early marker's move and clear
     - argued as equivalent
     - survives
   * - top 100
     - a missing marker after the start restarts the settling count
     - argued as equivalent
     - survives

Lane data between words
-----------------------

Mutants 103 and 18 hide behind two habits of the bench. It held a lane's data
from one word to the next, so the data in the cycle before an absolute low
were the absolute high's, which is what mutant 103 loads. It also sent every
lane's words an even number of cycles apart (20, 40 or 100), which brings
mutant 18's toggling flag back to its value. The lanes must ignore their data
while ``lane_valid`` is low and may send words any number of cycles apart
from 20 up.

The bench now drives random data on every lane while its ``lane_valid`` bit
is low, in every run except ``workload``, whose activity gives the power
figure. The data come from a generator of their own, so every run draws the
same lane offsets as before. In ``full_scale`` each lane's bad word now
comes 41 cycles after the word before it in place of 40, so the absolute high
that the bench sends 20 cycles before the bad word comes 21 cycles after that
word.

A first version of these changes stopped ``full_scale`` with ``bench error:
lane 1 driven twice within 20 cycles``. The lane driver took a lane's pending
high into its next wake-up only when the lane's own word was due before the
wake-up chosen so far, so a high could be sent up to 19 cycles late. It now
wakes at the earliest due word or pending high of any lane.

Settling
--------

Mutant 22 lets the settling count run on cycles, so lane 6 settles 32 cycles
after its marker in place of 32 sample words. Mutant 94 sets ``seen`` at the
reset, so lane 10 settles 32 samples after a reset without any marker. A lane
that settles early changes the block's start only when it is the last lane to
settle. The arm then comes before the other lanes have taken the marker that
this lane has passed, so they start one line before it. ``realign`` begins
with six lanes past a marker, so no single lane settles last there, and a
block test would need each lane in turn to settle last alone. With mutant 94
on every lane, ``realign`` fails at its first output. With mutant 22 on every
lane, every run still passes.

The lane front end unit bench sends 40 samples without a marker after the
reset, which must leave the lane unsettled. After a marker it sends 31 sample
words 20 to 23 cycles apart, with absolute highs (not counted), absolute
lows, bad words and a lone low, and the lane must settle at the 32nd.

Partial writes after a marker
-----------------------------

Mutant 108 leaves ``waiting`` high after the start, so ``start_now`` acts in
the 32 samples after every marker, while the lane is not settled. In every
cycle without a sample it sets ``partial_dirty`` to ``position[0]``. A word
with one or three samples then asks for a write in every free cycle, and one
with two samples loses its request until its next sample. The data always
reach the history, and only the write cycles move. A sample at position
``4k + 1`` of the first 32 of a line counts as written one lane word late,
and no frame waits for such a sample while the host keeps ``m0 >= |X| + 33``,
which puts every trigger at least 66 samples into its line. The extra writes
also move the writer's round-robin pointer. With the mutant on every lane,
the twelve runs pass and print the same figures and cycle counts as the RTL.

The unit bench checks after every sample of the first 40 after the start
marker that the lane's written count equals its position and that no request
is left, with writes granted in every cycle.

Early marker zero completion
----------------------------

Mutant 101 drops the zero completion, so an early marker at a position
``P`` with ``P[1:0]`` not 0 moves lane 40 at once and drops its gathered
word. The history then lacks the samples of that word that no partial write
has taken, and holds older data in place of its zeros. ``errors`` puts two
early markers next to the last position read on lane 40, after an even and
after an odd sample, but in both the lane's partial write had taken the last
sample before the marker. Whether it has depends on the lane's phase against
the frames' free cycles. With the mutant on every lane, ``errors`` fails on
outputs 78 and 79, through the early marker of another lane.

The unit bench withholds the writes. An early marker at 70 with sample 69
unwritten must give a complete word at word 17 with samples 68 and 69 and two
zeros, and an early marker at 197, while word 48 is complete and sample 196
waits, must wait for word 48 and then write word 49 with sample 196 and three
zeros. Both must leave the written count at the next line start.

Changes of no output
--------------------

Mutant 5 makes ``marker_move`` follow ``marker_act`` alone, so a correct
marker (``D = 0``) on lane 3 also moves the lane to ``next_marker`` and clears
``partial_dirty``. ``at_marker`` is registered, and a correct marker acts in
the cycle after it is taken. Under the rule of at most one word in 20 cycles
the position and ``next_marker`` do not change between the two, so the lane
is at ``next_marker`` already. The position is then a multiple of 4, and
``partial_dirty`` is low, because a sample that fills a word clears it and
every move to a line start clears it. The mutant therefore changes nothing
under that rule. We have no formal proof. A SymbiYosys run (``abc pdr``) of the
front end against its copy, with the partition's arm, ``N`` and word spacing
as assumptions, gave no result in 25 minutes.

Mutant 100 lets a missing marker on lane 28 restart the settling count after
the lane has started. That changes only ``settled`` and, through the
partition's AND, ``stat_settled``, since ``start_now`` needs a lane that has
not started. The top reads ``stat_settled`` only to raise ``frame_arm``, which
is high by then, because a lane starts only after the arm has reached it, and
stays high until the core reset that also clears the lanes. The partition
port does change, so the mutant is equivalent at the block's ports and not at
the partition's. There is no formal proof.

Ready count wrap
----------------

Mutant 8 takes a count that steps back across 32,768 for a wrap and adds
65,536 samples to it. Only a late marker steps a count back, and the counts
reach 32,768 only after 655,000 cycles at the full rate, more than a bench
run can spend. The ready count unit bench steps a count back 30,000 samples
across 32,768.

Tests on mutated copies
-----------------------

Each mutant was also written by hand into a copy of its RTL file in a scratch
folder, on every lane, and the tests were built against that copy. The first
result column is for the block bench of commit 21ec80e, the second for the
tests of this record. The unit bench's script takes the RTL folder as its
second argument (``sh tb/run_lane_frontend.sh OUT RTL``).

.. list-table::
   :header-rows: 1

   * - mutant
     - test
     - commit 21ec80e
     - tests of this record
   * - 103
     - block bench, ``full_scale`` and ``errors``
     - both pass
     - both fail (``output word 0 is 032525025fa203253d0324de, expected
       004e8000331b01181d01bd79``)
   * - 18
     - block bench, ``full_scale``
     - passes
     - fails (``error counter at the end: register 04 reads 68, expected
       40``)
   * - 94
     - lane front end unit bench
     - no such test
     - 238 of 247 checks pass
   * - 22
     - lane front end unit bench
     - no such test
     - 211 of 247
   * - 108
     - lane front end unit bench
     - no such test
     - 231 of 247
   * - 101
     - lane front end unit bench
     - no such test
     - 244 of 247
   * - 8
     - ready count unit bench
     - 178 of 181
     - unchanged bench, 178 of 181
   * - 5 and 100
     - lane front end unit bench
     - no such test
     - 247 of 247

On the RTL the unit bench passes 247 of 247 checks and the ready count unit
bench 181 of 181.

Results
-------

.. list-table::
   :header-rows: 1

   * - draw
     - commit 21ec80e
     - run of commit 21ec80e plus the tests of this record
   * - top, all
     - 28 of 30 (5 and 8 survive)
     - 28 of 30 (5 and 8 survive)
   * - top, control
     - 16 of 20 (100, 101, 103 and 108 survive)
     - 17 of 20 (100, 101 and 108 survive)
   * - partition, all
     - 28 of 30 (18 and 22 survive, 14 set aside)
     - 29 of 30 (22 survives, 14 set aside)
   * - partition, control
     - 19 of 20 (94 survives)
     - 19 of 20 (94 survives)

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 795 s
   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   103,control,caught,test=full_scale,"rtl/rbf_lane_frontend.v:184: 'word_valid & is_high' inverted, ..."
   PASS  mutants      2 of 2 items passed, 275 s
   all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   18,all,caught,test=full_scale,rtl/rbf_lane_frontend.v:121: g_lane[1].u_frontend.high_pending inverted

``signoff run --only lock,design,bench -j 4`` passes with the new bench at
both levels, 16 of 16 bench items at the top and 15 of 15 at the partition,
with ``bench_latency_cycles`` 123, ``bench_max_latency_cycles`` 124 and
``bench_output_interval_cycles`` 40 as before. The twelve runs took 29.1 s of
simulation at the top and 30.8 s at the partition, on a machine shared with a
flow run. Run one after another in a scratch build, they took 33.4 s with the
bench of commit 21ec80e and 32.6 s with the new one, and only ``full_scale``
printed anything different, 45,500 cycles in place of 45,492. Coverage and
gate simulation were not run with the new bench.
